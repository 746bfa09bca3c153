Release 1.3
===========

Release 1.3 of Jambi-RSEQ is commit 55876ea: the RTL repair of the port
handshakes at a reset, with the flow, constraints and sign-off configuration
of release 1.2 unchanged. This record gives the failing test that moved the
RTL freeze, the repair, and the release run: a clean checkout of that
commit, laid out again from synthesis in an empty build folder and signed
off without any result of another build. The macro timing and power rest on
the kit's abstract, typical-only views, so those figures are estimates.

The failing test
----------------

Both resets are synchronous, and each is registered once in its own domain
before it fans out. On the RTL of release 1.2 (da2015a) the port handshake
flops were cleared only from those registered copies: the ingress ready
flops, ``egr_valid``, and the AXI slave's ``AWREADY``, ``WREADY``,
``ARREADY``, ``BVALID`` and ``RVALID``. Each stayed high for one cycle after
the edge that first sampled its reset low. With every port offering, edge
k+2 (the second that samples ``rst_n`` low) took one more descriptor from
every port and one more decision at the egress; the descriptors never got a
decision, and ``ORDERS`` restarted at 0. A response held by a low
``BREADY`` or ``RREADY`` stayed valid through the whole ``aclk`` cycle after
the edge that sampled ``axi_aresetn`` low. The testbench did not see it,
because it treated the first two cycles of a core reset as a window whose
handshakes were booked as lost orders, and judged the AXI outputs only from
the third low sample.

The reset runs now hold ``ing_ready`` and ``egr_valid`` low from the second
low sample of ``rst_n`` (the cycle after the first sampling edge), and the
AXI ready and response valid outputs low from the second low sample of
``axi_aresetn``; only a handshake at the first sampling edge still counts,
and the order or access it moves is lost with the rest. ``resets_axi`` adds
a write and a read whose response is held by a low ``BREADY`` or ``RREADY``
when the AXI reset comes, and both runs fail unless some reset met each of
these outputs high. With that bench, ``signoff run --only bench`` on the
RTL of da2015a failed in both runs::

    fail run/test=resets_core: ... ERROR cycle 2774: egr_valid high after the edge that sampled rst_n low, or in the first cycle after its release
    fail run/test=resets_axi: ... ERROR cycle 6413: AXI ready or response valid high after the edge that sampled axi_aresetn low (2 low samples)

and ``resets_core`` also reported ready high on every port.

The repair
----------

``rseq.sv`` passes the reset pins to the lanes, the sequencer and the AXI
slave, and those eight ready flops, ``egr_valid`` and the slave's five
handshake flops also clear on the pin in their D logic. They stay driven
from flops and fall at the first edge that samples their reset low;
everything else still resets from the registered copies. On the new RTL the
bench passed 16 of 16 items: 43 core resets met ``ing_ready`` high and 44
met ``egr_valid`` high, and the AXI resets met ``AWREADY``, ``WREADY`` and
``ARREADY`` high once each, ``BVALID`` 7 times and ``RVALID`` 3 times. The
function checks (lock, design, bench, mutants, coverage) passed: 29 of 30
mutants and 20 of 20 control mutants caught, 99.589% of lines and 99.531%
of branches covered. The four-state run and its bad-input case behaved as
before.

The surviving mutant (number 18) is the registered AXI reset stuck at 1 on
``ARREADY``'s flop. The pin now clears that flop at the first sampling edge,
so the mutant can act only in the one cycle where the registered copy is
still low after the pin has risen. ``ARREADY`` is 0 then, and only ``IDLE``
can raise it, on an ``ARVALID`` that AXI keeps low until an edge that
samples the reset high. No input sequence that keeps
AXI's reset rules shows it, so no test was written for it; this rests on
reasoning over the RTL, and the README lists it.

How it was run
--------------

1. ``git clone`` of the repository at 55876ea and a build folder that was a
   new, empty cache folder.
2. ``make signoff`` at 8 threads, pinned to 8 of the machine's 15 cores,
   with its exit status captured: the flow from synthesis to GDS, then the
   whole sign-off command, then the project's own scripts, which include
   ``make handoff`` and the two view checks. For its first 13 minutes a CI
   run of the same commit (``.ci/run``, empty HOME) ran beside it on the
   other 7 cores and passed (``ci: 1 passed, 0 failed``, 807 s).
3. ``signoff run signoff/rseq.toml --release -j 8 --out build/signoff/release``,
   pinned to the other 7 cores, started when ``make signoff`` reached its
   sign-off step.
4. After ``make signoff`` had ended: ``make -j3 flow-hold-measure
   flow-image``, and ``signoff run signoff/rseq.toml --record`` with its own
   ``--out``, on the same build.

Result
------

``make signoff`` ended with status 0 after 9,737 s (2 h 42 min). The flow
took 131 minutes: 22 to global routing (no overflow), 42 in detailed
routing and 64 in the ECO, which ran four rounds (29, 3, 1 and 0 changes)
with every route clean. In its first round the router stopped once on a
scan-enable pin without an access point (DRT-1231 on
``u_engine.history1_state[10]``'s ``SE``, with no new cell near it); the
stage routed that net again in a session of its own, and that route was
clean. Its sign-off step read::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rseq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the release run (1,211 s)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rseq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``release`` true and nothing left not run. The record check compared
the block with release 1.2's figures, which 55876ea holds in
``runs/signoff.csv``; every figure lay within its 2% (setup slack moved by
15.2 ps, against 25 ps allowed). The commit after the release writes this
block's own figures there, from the ``--record`` run on this build (994 s,
SIGNOFF PASS with the record check not applicable while recording, and the
same 16 figures as the release run), and the scan chain summary
``doc/scan_chains.rst`` as ``make signoff`` regenerated it.

The project's own scripts passed: the four-state run, the scan shift
through all 40 chains (11,600 flops; the 142 spare flops are in no chain),
the scan chain description, every implementation target, the ECO access
case, and both hand-off view checks. Each bad-input case failed as it must.

The outline
-----------

The flow sizes the core from the synthesised cell and macro area at 52%
utilization, in steps of 0.432 um in width and 2.16 um in height. Synthesis
of the new RTL gave 44,456 cells against 44,145 (ABC's mapping moved beyond
the few gates that the repair adds), and the area grew by one width step:
the core is 145.152 x 159.840 um and the die 149.472 x 164.16 um
(24,537 um2), against 149.04 x 164.16 um (24,466 um2) in release 1.2, within
the specification's 24,600 um2. The pins keep their edges and groups, and
the bump feed points that ``scripts/bump_sources.tcl`` writes from the
routed block are the same as those committed. A chip that placed release
1.2 must take the new LEF abstract.

Figures
-------

Release 1.2's clean build against release 1.3's, both measured with the
sign-off command, the targets check and ``make flow-hold-measure``. The
macro timing and power are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (c7a43fb)
     - release 1.3 (55876ea)
   * - setup WNS at SS, TT, FF, ``func`` and ``mbist``
     - +41.38, +227.50, +274.77 ps
     - +26.19, +226.56, +274.68 ps
   * - setup WNS at SS, TT, FF, ``shift``
     - +5.677, +5.755, +5.797 ns
     - +5.703, +5.786, +5.815 ns
   * - hold WNS at SS, TT, FF, every mode
     - +10.00, +12.45, +9.00 ps
     - +14.75, +12.79, +9.07 ps
   * - hold cells: scan hop, input port, macro input, register to
       register, crossing
     - 724; 560; 991; 465; 129
     - 688; 556; 1,059; 643; 130
   * - hold cells: after the tree, global routing, ECO; total
     - 2,603; 222; 44; 2,869
     - 2,808; 236; 32; 3,076
   * - cells after synthesis; standard cells placed and routed
     - 44,145; 49,974
     - 44,456; 50,372
   * - spare groups; spare and tie cells; spare area
     - 70; 770 and 70; 111.2 um2 (1.38%)
     - 71; 781 and 71; 112.8 um2 (1.39%)
   * - spare groups in ingress, merge, engine, sequencer, registers, BIST
     - 21, 9, 11, 18, 7, 4
     - 21, 10, 10, 19, 6, 5
   * - cell area; utilization; die
     - 8,076 um2; 56.4%; 24,466 um2
     - 8,117 um2; 56.4%; 24,537 um2
   * - wire length; vias
     - 345,101 um; 516,779
     - 341,740 um; 516,355
   * - power at the workload (estimate); leakage
     - 102.63; 2.27 mW
     - 102.58; 2.27 mW
   * - static IR drop from the bumps, VDD; VSS
     - 1.727%; 1.722%
     - 1.724%; 1.719%
   * - mean insertion of ``core_clk``, SS; FF
     - 315.3; 190.0 ps
     - 307.2; 185.0 ps
   * - mean insertion of ``axi_clk``, SS; FF
     - 317.5; 186.4 ps
     - 311.3; 180.7 ps
   * - AXI tree against the core tree before the ECO's correction; after
     - -9.7 and -11.0 ps; +2.2 and -3.6 ps (SS and FF)
     - -3.7 and -7.5 ps; +4.1 and -4.3 ps (SS and FF)
   * - clock-pin slew at TT; port skew at SS
     - 56.3 ps; 29.1 ps
     - 47.2 ps; 28.2 ps
   * - SLVT cells
     - 1.4%
     - 1.1% (557 of 50,372)
   * - flow run time; of it detailed routing; ECO
     - 103 min; 35 min; 48 min (three rounds)
     - 131 min; 42 min; 64 min (four rounds)

The ECO's first round read the AXI tree 3.7 ps (SS) and 7.5 ps (FF) ahead
of the core tree on its own extraction, inside the 10 ps target but not
within the 7 ps window that the round aims for, and swapped one root stage,
``axi_delay6575``, to ``HB2xp67_ASAP7_75t_L``; the next round read +4.1 and
-4.3 ps, with no further swap. The targets check read the same means on the
final block.

Setup at SS is +26.2 ps, from ``u_engine.fetch_bank[0]`` to
``u_engine.operand_bound_high[17]``. The repair works to 15 ps; the rest
came with this build's placement and routing. The register-to-register hold
cells rose from 465 to 643 with the new placement and its tree, as the run
record "Register-to-register hold cells in release 1.1" found such counts
do. Both run times are from this kind of machine, but the first 13 minutes
of this one shared it with the CI run.

Hand-off set
------------

``make handoff``, run inside ``make signoff``'s own scripts on the release
build, wrote the GDS, the LEF abstract, the Liberty views at the slow,
typical and fast corners (each in a session of its own), the final netlist,
the SPEF, the SDC of ``func``, ``mbist`` and ``shift``, the scan chain
description and the spare list. The view check read 34 figures a corner,
all within 0.001 ps of the routed block; the LEF check read the abstract's
size (149.472 by 164.16 um), its 855 pins and 911 pin shapes against the
routed block, all equal. The set is built from the release commit and is
not committed. Sizes and the first 16 hex digits of each file's SHA-256:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256, first digits
   * - ``rseq.gds``
     - 70,276,980
     - 2619ab41613d9196
   * - ``rseq.lef``
     - 133,238
     - 8101a8f2ffc43b48
   * - ``rseq_slow.lib``
     - 763,376
     - 113e95e694e85bb4
   * - ``rseq_typical.lib``
     - 762,604
     - 342867ec7cee7324
   * - ``rseq_fast.lib``
     - 761,635
     - 9c453e24f8db9e84
   * - ``rseq.v``
     - 6,440,626
     - 072a4c6808ff1c30
   * - ``rseq.spef``
     - 80,578,141
     - ecde2056ced87735
   * - ``rseq_func.sdc``
     - 407,209
     - 8c85260ef530b9ec
   * - ``rseq_mbist.sdc``
     - 407,209
     - 347ce47ebdc0533d
   * - ``rseq_shift.sdc``
     - 402,964
     - caf2a4a7d1d47c20
   * - ``rseq_scan_chains.txt``
     - 597,451
     - 2d04ef1653f5760c
   * - ``rseq_spares.txt``
     - 55,681
     - 6027bbd72131aa9c

ECO scripts of earlier layouts
------------------------------

No ECO script or metal-change patch in the tree is tied to release 1.2's
layout: the hold and AXI corrections are stages of the flow, which ran them
again on this block, and no metal-only change has been made with the
spares. Nothing was therefore set aside.

Weak points
-----------

- The survivor above is argued, not proved under AXI's input rules.
- The outline follows the synthesised area, so an RTL repair can move it
  by a step, as here.
- The DRT-1231 stop on a scan-enable pin with no new cell near it has now
  been met in a release build; its cause is still not known.
- No flat chip timing has been run, and the view check is exact only at
  the constraints' 4 fF output load and without on-chip variation.
