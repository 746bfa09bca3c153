Release 1.0
===========

Release 1.0 of Jambi-RSEQ is commit 69d9b75: the RTL frozen at da2015a,
the flow, constraints and scripts of 28d0f9f, and the documents of 69d9b75.
This record gives the release run: a clean checkout of that commit, built
from an empty build folder and signed off without any result of the working
build. The macro timing and power rest on the kit's abstract, typical-only
views, so those figures are estimates.

How it was run
--------------

1. ``git clone`` of the repository, ``git checkout 69d9b75``, and a build
   folder that was a new, empty cache folder.
2. ``make signoff``: the flow from synthesis to GDS at 8 threads, then the
   whole sign-off command, then the project's own scripts. The flow took
   104 minutes, 41 of them in detailed routing, with a 6-thread experiment
   running beside it on the same machine.
3. ``signoff run signoff/rseq.toml --release -j 8 --out build/signoff/release``,
   started once the flow had finished, beside the sign-off step of
   ``make signoff``.
4. ``make own-checks`` once more, to capture its exit status, and then
   ``make handoff``.

Result
------

The sign-off step of ``make signoff`` read::

    SIGNOFF PASS rseq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the release run::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rseq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``release`` true and nothing left not run in its report. The project's
own scripts passed: the four-state run, the scan shift through all 40 chains
(11,600 flops), the scan chain description and every implementation target,
and each bad-input case failed as it must (an unknown control output, a
damaged chains file, and a damaged copy of the routed block failing each of
its 7 damaged targets on its own line).

The clean build reproduces the working build: the synthesised netlist, the
final netlist, the final DEF and the SPEF (apart from its date line) are the
same bytes as those of the working build of the run record "Admission at 32
orders an epoch". The databases themselves are not byte-identical, so the
generated scan chain summary names another database hash. All 111 figures of
the two sign-off runs of the release and of the working build's recorded
run are equal, apart from the simulator's run time.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
   * - setup WNS at SS, ``func`` and ``mbist``; ``shift``
     - +20.6 ps; +5.67 ns
   * - hold WNS at FF, every mode
     - +3.50 ps
   * - pin slew at FF (limit 320 ps)
     - 304.2 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 48.8 ps
   * - port-register skew at SS (limit 62.5 ps)
     - 35.0 ps
   * - static IR drop from the bumps
     - 1.724%
   * - cells after synthesis; placed and routed
     - 44,145; 53,680
   * - die (goal at most 24,600 um2)
     - 149.04 x 164.16 um, 24,466 um2, 57.8% utilization
   * - power at the workload (estimate)
     - 102.4 mW
   * - decisions per 1,000 cycles over whole saturated epochs; close to
       first decision
     - 1000; 12 cycles
   * - full MBIST run
     - 11,146 cycles at the pins

Hand-off set
------------

``make handoff`` on the release build wrote the GDS, the LEF abstract, the
Liberty views at the slow, typical and fast corners (each in a session of
its own), the final netlist, the SPEF, the SDC of ``func``, ``mbist`` and
``shift``, and the scan chain description, as the integration notes list
them, and ended with status 0. The set is built from the release commit
and is not committed. Sizes and the first 16 hex digits of each file's
SHA-256, as written by that run (the GDS and the SPEF carry dates, so their
hashes change from one build to the next):

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256, first digits
   * - ``rseq.gds``
     - 70,794,950
     - bce9c7b76efddef9
   * - ``rseq.lef``
     - 133,041
     - 191b9931186e0d22
   * - ``rseq_slow.lib``
     - 580,446
     - f553a5c6f6123e45
   * - ``rseq_typical.lib``
     - 579,825
     - 757fb49c76835d99
   * - ``rseq_fast.lib``
     - 579,145
     - f06179c1fc2dcb56
   * - ``rseq.v``
     - 6,678,404
     - b23a884e648e756d
   * - ``rseq.spef``
     - 80,171,963
     - 609545b3304316f2
   * - ``rseq_func.sdc``
     - 404,447
     - 3b86fd1f00a1566c
   * - ``rseq_mbist.sdc``
     - 404,447
     - 919c5bf882dd00f3
   * - ``rseq_shift.sdc``
     - 380,644
     - 1d534f7d557d874c
   * - ``rseq_scan_chains.txt``
     - 597,429
     - d559a1bd0f0bde1e

Not checked, and weak points
----------------------------

- The exit status of ``make signoff`` itself was not captured. Its log
  shows the sign-off verdict above and every own script's pass line, and
  ``make own-checks`` was run again on the same build with its exit status
  captured (0).
- Hold at FF is +3.50 ps. No flat timing of a chip with this block has
  been run.
- Nothing at a higher level has read the hand-off views.
