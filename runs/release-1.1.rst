Release 1.1
===========

Release 1.1 of Jambi-RSEQ is commit 86ef720: the RTL frozen at da2015a, the
hold cell recovery flow of the run record "Hold cell recovery" (scan order
from the built clock tree, hold repaired to 11 ps before routing, input
buffers made delay cells, a double-spacing rule on the tree's upper nets,
and the ECO in rounds with one view for each mode and corner), with the
setup margin of 15 ps and the AXI tree balance of 9bacef1, and the
recorded figures of 86ef720. This record gives the release run: a clean
checkout of that commit, built from an empty build folder and signed off
without any result of another build. The macro timing and power rest on
the kit's abstract, typical-only views, so those figures are estimates.

How it was run
--------------

1. ``git clone`` of the repository at 86ef720 and a build folder that was
   a new, empty cache folder.
2. ``make signoff`` at 8 threads, pinned to 8 of the machine's 15 cores,
   with its exit status captured: the flow from synthesis to GDS, then the
   whole sign-off command, then the project's own scripts. For its first
   17 minutes a CI run of the same commit (``.ci/run``, empty HOME, pinned
   to the other 7 cores) ran beside it and passed (``ci: 1 passed, 0
   failed``, 1,009 s).
3. ``signoff run signoff/rseq.toml --release -j 8 --out build/signoff/release``,
   started once the flow had finished, beside the sign-off step of
   ``make signoff``.
4. After ``make signoff`` had ended: ``make -j3 handoff flow-hold-measure
   flow-image`` on the same build.

Result
------

``make signoff`` ended with status 0 after 14,240 s (3 h 57 min). The
flow took 199 minutes: 80 of them in detailed routing and 84 in the ECO,
which mended 59 endpoints in its first round and 4 in its second, with
every route clean and no DRT-1231 stop, and found none under its 9 ps in
any of its nine views in the third. Its sign-off step read::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rseq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the release run::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rseq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``release`` true and nothing left not run in its report. The record
check compared the block with the figures of the clean build of 95f888c,
which 86ef720 holds in ``runs/signoff.csv``; every figure lay within its
2%. The commit after the release writes this block's own figures there,
and the scan chain summary ``doc/scan_chains.rst`` as ``make signoff``
regenerated it from this block (86ef720 holds the summary of an earlier
build, whose length or output inversion differs in 16 of the 40 chains; the hand-off's
``rseq_scan_chains.txt`` is always written from the build itself).

The project's own scripts passed: the four-state run, the scan shift
through all 40 chains (11,600 flops), the scan chain description, every
implementation target, among them the AXI tree's insertion delay::

    PASS AXI insertion slow: axi_clk mean 304.6 ps, core_clk mean 313.0 ps, -8.3 ps apart (within 10 ps of the core tree)
    PASS AXI insertion fast: axi_clk mean 178.3 ps, core_clk mean 187.9 ps, -9.6 ps apart (within 10 ps of the core tree)

and the ECO access case; each bad-input case failed as it must.

The tree stage estimated the AXI tree 6.4 ps behind the core tree at FF
once routed with the clock rule, and inserted 7 delay buffers at its root.
Routed and extracted, the AXI tree came out 8.3 ps (SS) and 9.6 ps (FF)
ahead of the core tree, not 0.5 ps behind and 3 to 5 ps ahead as the run
record "Hold cell recovery" predicted, since the core tree itself came out
7.3 ps later at SS (313.0 ps against 305.7 ps in the clean build of
95f888c). Both corners lie within the 10 ps target with 1.7 and 0.4 ps to
spare; the balance is not yet tight enough to rest on.

Setup at SS is +24.1 ps, from ``u_engine.g_bank[3].u_limits.rd_data[24]``
to ``u_engine.operand_bound_high[19]``, the same start point as in the
clean build of 95f888c. The repair worked to 15 ps and left +15.7 ps after
the tree and +16.0 ps at global routing.

Before and after, release 1.0's clean build against release 1.1's, both
measured with the sign-off command and ``make flow-hold-measure``. The
macro timing and power are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (69d9b75)
     - release 1.1 (86ef720)
   * - hold cells: scan hop, input port, macro input, register to
       register, crossing
     - 4,458; 1,260; 1,051; 683; 123
     - 700; 636; 1,059; 808; 126
   * - hold cells: after the tree, global routing, ECO; total
     - 7,396; 178; 1; 7,575
     - 3,065; 201; 63; 3,329
   * - input buffers made HB4 delay cells (not counted above)
     - 0
     - 639
   * - scan hops across leaves; hold lost on them; scan wire
     - 6,380; 43,643 ps; 36.4 mm
     - 2,200; 10,663 ps; 33.9 mm
   * - chain lengths, ``core_clk``; ``axi_clk``
     - 292 to 297; 94
     - 293 to 297; 94
   * - hold WNS at SS, TT, FF, ``func``
     - +8.22, +9.02, +3.50 ps
     - +20.44, +14.94, +9.01 ps
   * - hold WNS at SS, TT, FF, ``mbist``; ``shift``
     - as ``func``
     - +20.44, +14.94, +9.07 ps; as ``func``
   * - setup WNS at SS, TT, FF, ``func`` and ``mbist``
     - +20.62, +186.90, +247.94 ps
     - +24.11, +185.24, +246.28 ps
   * - setup WNS at SS, TT, FF, ``shift``
     - +5.666, +5.745, +5.787 ns
     - +5.655, +5.740, +5.786 ns
   * - cells after synthesis; placed and routed cells
     - 44,145; 53,680
     - 44,145; 49,548
   * - cell area; utilization; die
     - 8,408 um2; 57.8%; 24,466 um2
     - 8,004 um2; 56.0%; 24,466 um2
   * - wire length; vias
     - 339,207 um; 520,335
     - 344,751 um; 514,238
   * - power at the workload (estimate); leakage; clock
     - 102.42; 2.27; 5.75 mW
     - 102.30; 2.27; 5.68 mW
   * - static IR drop from the bumps
     - 1.724%
     - 1.725%
   * - clock insertion delay; skew; clock-pin slew at TT; port skew at SS
     - 331.1 ps; 72.8 ps; 48.8 ps; 35.0 ps
     - 313.0 ps; 73.6 ps; 50.5 ps; 30.7 ps
   * - AXI tree against the core tree, SS; FF (own target 10 ps)
     - +9.2; +1.8 ps
     - -8.3; -9.6 ps
   * - flow run time; of it detailed routing; ECO
     - 104 min; 41 min; 16 min (one round)
     - 199 min; 80 min; 84 min (three rounds)

Against the targets of release 1.1: hold cells 3,329 (at most 3,787, half
of release 1.0's); hold +9.01 ps or more in every mode and corner (at
least +8); setup at SS in ``func`` and ``mbist`` +24.1 ps (at least +15);
power 102.30 mW (under 102.4, an estimate); the same outline and floorplan
(the own floorplan checks pass); DRC and LVS clean; static IR drop 1.725%
(within 2.0%). Every target is met on the release block.

Where the hold cells went: the scan hops, which held 4,458 cells in release
1.0, hold 700, because 9,360 of the 11,560 hops now join flops on the same
leaf buffer (nominal skew -3.7 to +4.5 ps) and none of those needed a cell.
The repair after the tree works to 11 ps, the ECO's 9 ps plus the
estimates' error, and the ECO mended what extraction found. The macro
inputs and the crossings keep about their release 1.0 counts, since their
hold slack before repair (median 26.9 ps for macro inputs, 801 of them
negative) is set by the logic and the tree, which this release does not
change. The register-to-register paths gained 125 cells (693 after the
tree, 105 at global routing, 10 in the ECO); the cause of that rise has
not been measured. The fast-corner estimate after
the tree read within -3.2 to +2.6 ps of extraction on 90% of the endpoints
under 40 ps (``make flow-hold-measure``).

Hand-off set
------------

``make handoff`` on the release build wrote the GDS, the LEF abstract, the
Liberty views at the slow, typical and fast corners (each in a session of
its own), the final netlist, the SPEF, the SDC of ``func``, ``mbist`` and
``shift``, and the scan chain description, as the integration notes list
them, and ended with status 0 (run as ``make -j3 handoff flow-hold-measure flow-image``). The set is built from the release commit and is not
committed. Sizes and the first 16 hex digits of each file's SHA-256, as
written by that run (the GDS and the SPEF carry dates, so their hashes
change from one build to the next):

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256, first digits
   * - ``rseq.gds``
     - 70,173,952
     - 86c0aae74a6ac2d4
   * - ``rseq.lef``
     - 133,039
     - 4a057d9b84732b90
   * - ``rseq_slow.lib``
     - 580,354
     - 1597179187efa5e0
   * - ``rseq_typical.lib``
     - 579,693
     - c3cfbf85041e0d5d
   * - ``rseq_fast.lib``
     - 578,926
     - 89e249cb0bc6c457
   * - ``rseq.v``
     - 6,351,060
     - 13cb3431a65eb71e
   * - ``rseq.spef``
     - 80,240,188
     - fc5fe410a479b683
   * - ``rseq_func.sdc``
     - 391,055
     - 0f44d97fd8283f09
   * - ``rseq_mbist.sdc``
     - 391,055
     - 95a9abcc163fe010
   * - ``rseq_shift.sdc``
     - 404,462
     - 05ba82908ad7a0e9
   * - ``rseq_scan_chains.txt``
     - 597,429
     - 0419080077aec21c

Not checked, and weak points
----------------------------

- No flat timing of a chip with this block has been run, and nothing at a
  higher level has read the hand-off views.
- The clock rule doubles the detailed router's CPU time against the same
  block routed without it (run record "Hold cell recovery"), and each ECO
  round pays part of it again: the flow took 199 minutes here against 104
  for release 1.0. A rule on fewer layers has not been tried.
- The AXI tree's balance allows for the clock rule by a fixed 9 ps measured
  on one block, and missed its own prediction by about 9 ps here; it meets
  its target with 0.4 ps to spare at FF.
- The ECO's router has stopped on scan-enable pins without an access point
  (DRT-1231) in one earlier clean build, not in this one. The cause is not
  known; the stage routes such a net again and fails unless that route is
  clean.
- The GDS and SPEF hashes differ from build to build by their date lines;
  this record has no second build of 86ef720 to compare the other files
  with.
