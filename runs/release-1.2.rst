Release 1.2
===========

Release 1.2 of Jambi-RSEQ is commit c7a43fb: the RTL frozen at da2015a and
the flow of release 1.1 with three additions. Groups of spare cells go into
the block after global placement, for a late change made on metal alone.
Each round of the ECO on the routed block reads both clock trees' mean
register arrival on its own extraction at the slow and fast corners, and
resizes the AXI tree's root delay stages until both corners lie within 7 ps
of each other. The hand-off views are written true to the routed block and
are read against it by two own checks. This record gives the release run:
a clean checkout of that commit, built from an empty build folder and
signed off without any result of another build. The macro timing and power
rest on the kit's abstract, typical-only views, so those figures are
estimates.

How it was run
--------------

A clean build of a7a7d81 on an earlier machine stopped in detailed
routing when that machine was restarted; its tree stage had read the same
figures as the build below (2,603 hold cells, setup +15.03 ps and hold
+6.79 ps on estimates). The first complete release build was a clean
checkout of a7a7d81 on a new machine. Its sign-off step
and its ``--release`` run both read SIGNOFF PASS, but ``make signoff``
ended with status 2: the bad-input case of the implementation targets
stopped with ODB-0368 when its damage script tried to swap a spare inverter,
which the flow keeps ``dont_touch``, to its SLVT twin, so none of the
damaged targets failed on its own line. c7a43fb mends the damage script
alone (it skips ``dont_touch`` cells in the SLVT swap, and drops and puts
back the attribute around its own spare edits); run on the routed block of
that build, every damaged target failed on its own line. No file that the
flow or the sign-off reads changed, and release 1.2 was built again:

1. ``git clone`` of the repository at c7a43fb and a build folder that was
   a new, empty cache folder.
2. ``make signoff`` at 8 threads, pinned to 8 of the machine's 15 cores,
   with its exit status captured: the flow from synthesis to GDS, then the
   whole sign-off command, then the project's own scripts, which include
   ``make handoff`` and the two view checks.
3. ``signoff run signoff/rseq.toml --release -j 8 --out build/signoff/release``,
   pinned to the other 7 cores, started once the flow had finished, beside
   the sign-off step of ``make signoff``.
4. After ``make signoff`` had ended: ``make -j3 flow-hold-measure
   flow-image`` on the same build.

A CI run of a7a7d81 (``.ci/run``, empty HOME, pinned to 7 cores) ran beside
the first build and passed (``ci: 1 passed, 0 failed``, 915 s); c7a43fb
changes only a file that CI does not read.

Result
------

``make signoff`` ended with status 0 after 8,094 s (2 h 15 min). The flow
took 103 minutes: 35 of them in detailed routing and 48 in the ECO, which
mended 38 endpoints in its first round and 6 in its second, with every
route clean and no DRT-1231 stop, and found none under its 9 ps in any of
its nine views in the third. Its sign-off step read::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rseq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the release run (1,198 s)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rseq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``release`` true and nothing left not run in its report. The record
check compared the block with release 1.1's figures, which c7a43fb holds in
``runs/signoff.csv``; every figure lay within its 2% (a slack within 2% of
the period). The commit after the release writes this block's own figures
there: ``signoff run --record`` wrote them on the first build of a7a7d81,
whose final netlist equals this build's and whose 16 recorded figures the
release run here read again, equal. It also writes the scan chain summary
``doc/scan_chains.rst`` as ``make signoff`` regenerated it from this block
(only its line naming the database's hash changed).

The first build of a7a7d81 gave the same figures at every stage (the same
2,603 hold cells after the tree and 222 at global routing, the same ECO
rounds and AXI swap, the same sign-off figures) in 112 minutes of flow and
8,313 s of ``make signoff``; its release run took 1,026 s.

The project's own scripts passed: the four-state run, the scan shift
through all 40 chains (11,600 flops; the 140 spare flops are in no chain),
the scan chain description, every implementation target, the ECO access
case, and the two new checks of the hand-off views. Each bad-input case
failed as it must. The targets read::

    PASS AXI insertion slow: axi_clk mean 317.5 ps, core_clk mean 315.3 ps, +2.2 ps apart (within 10 ps of the core tree, with 3 ps to spare)
    PASS AXI insertion fast: axi_clk mean 186.4 ps, core_clk mean 190.0 ps, -3.6 ps apart (within 10 ps of the core tree, with 3 ps to spare)
    PASS spare area: 70 groups, 70 complete, 111.2 um2 of spares, 1.38% of 8076.3 um2 (1% to 3% of the standard-cell area)
    PASS spare connections: 0 faults (dont_touch, inputs on the group's tie cell, flop clocks on leaf nets, outputs unloaded)
    PASS spare reach: 0 registers beyond 20 um, farthest 15.9 um (u_tree.g_level2\[1\].u_node.slot\[224\]$_DFFE_PP_) (every register within 20 um of a complete group)

Spare cells
-----------

The post-placement hook ``flow/scripts/spare_cells.tcl`` put 70 groups into
the block after global placement. It finds each register's unit by its
instance name and each macro by query, and covers the registers of each
unit greedily with groups within 16 um of them (11 um in the sequencer, the
registers and the BIST controller, where the control logic sits), never
within 5 um of a macro. Each group is two scan flops of the block's own
type and nine logic cells, with a tie-low cell that holds every input; every
output is open. The flops go onto their clock port's net as they are placed,
so the tree takes them in as sinks; after the tree, ``cts_repair.tcl``
checks that each sits on a leaf net and keeps it ``dont_touch``, as every
other spare is from its insertion.

.. list-table:: Spare cells by type and region (``make handoff``'s
   ``rseq_spares.txt`` and the targets check of this build)
   :header-rows: 1

   * - cell
     - ingress
     - merge
     - engine
     - sequencer
     - registers
     - BIST
     - total
   * - groups
     - 21
     - 9
     - 11
     - 18
     - 7
     - 4
     - 70
   * - ``SDFHx1_ASAP7_75t_L`` (flop)
     - 42
     - 18
     - 22
     - 36
     - 14
     - 8
     - 140
   * - ``INVx1_ASAP7_75t_L``
     - 42
     - 18
     - 22
     - 36
     - 14
     - 8
     - 140
   * - ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AO21x1``, ``OA21x2``,
       ``XOR2x2``, ``AO22x1`` (the mux), each
     - 21
     - 9
     - 11
     - 18
     - 7
     - 4
     - 70
   * - ``TIELOx1_ASAP7_75t_L``
     - 21
     - 9
     - 11
     - 18
     - 7
     - 4
     - 70

That is 770 spare cells and 70 tie cells, 840 in all, listed with their
location and region in ``rseq_spares.txt``. The kit has no two-input
multiplexer, so each group's AO22 stands in for one, with one of the
group's inverters on the select.

What the sign-off command read of the spares: the spares are cells of the
netlist and the layout like any other, and LVS, DRC, equivalence, structure,
the electrical limits and the power grid read them so. Their inputs are
constants and their outputs drive nothing, so they add no timing path: the
sign-off timed 75,836 endpoints, as for release 1.1, although the block has
140 more flops, and every check of constrained endpoints passed. The spare
flops' clock pins are on the leaf nets, so the clock checks (slew, skew,
insertion) count them as sinks. No check was waived or left out for them.

The AXI tree on the routed block
--------------------------------

The tree stage still starts from the placement estimate with the 9 ps
allowance for the clock rule: it put 7 delay buffers at the AXI root and
estimated the AXI tree 5.8 ps behind the core tree once routed. Routed and
extracted, the ECO's first round read the AXI tree ahead of the core tree
by 9.7 ps at SS and 11.0 ps at FF, outside the 10 ps target at FF. The
round swapped one root stage, ``axi_delay7095``, from ``BUFx4`` to
``HB3xp67_ASAP7_75t_SL`` (predicted +4.0 ps at SS and -4.1 ps at FF), and
the next round's own extraction read +2.2 ps and -3.6 ps, with no further
swap in the second and third rounds. The targets check and the sign-off
command read the same means on the final block.

.. list-table:: Mean register arrival of both trees (extracted)
   :header-rows: 1

   * - when
     - ``core_clk`` SS; FF
     - ``axi_clk`` SS; FF
     - AXI against core, SS; FF
   * - release 1.1, final block
     - 313.0; 187.9 ps
     - 304.6; 178.3 ps
     - -8.3; -9.6 ps
   * - release 1.2, before the correction (ECO round 1)
     - 315.0; 189.8 ps
     - 305.4; 178.8 ps
     - -9.7; -11.0 ps
   * - release 1.2, after the correction (ECO round 2)
     - 315.3; 190.0 ps
     - 317.5; 186.4 ps
     - +2.2; -3.6 ps
   * - release 1.2, final block (targets check and sign-off)
     - 315.3; 190.0 ps
     - 317.5; 186.4 ps
     - +2.2; -3.6 ps

Hand-off views against the block
--------------------------------

``make own-checks`` read each Liberty view in a one-cell top and the routed
netlist with its SPEF under the same constraints, at the slow, typical and
fast corners, one corner a session: 34 figures a corner (worst setup and
hold slack of the ``ing_``, ``egr_``, ``axi_``, ``time_base``, ``rst_n``,
``scan_`` and ``bist_`` port groups, and the earliest and latest
clock-to-output of each output group), all within 0.001 ps. The agreement is
exact only at the 4 fF that the constraints put on each output, where the
view's output arcs were set to the routed arrival and slew, and without
on-chip variation, which the views leave to the chip. The LEF check read the
abstract's size (149.04 by 164.16 um) and its 855 pins and 911 pin shapes
against the routed block, all equal. Each check's bad-input case failed
(``egr_out`` shifted by 20 ps in the slow view; ``aclk`` moved to M7 and
``bist_done`` renamed in the abstract).

Register-to-register hold cells
-------------------------------

The run record "Register-to-register hold cells in release 1.1" measured
why release 1.1 held 808 of them against 683: another placement after the
setup margin changed, with more register pairs whose capture clock comes
late, not longer data paths. That record left the margin as it was. Release
1.2 holds 465 (351 after the tree, 111 at global routing, 3 in the ECO),
with the same settings and a placement that the spare groups changed: 135
register-to-register endpoints under 0 ps and 350 under 11 ps before
repair, against 179 and 710 on the release 1.1 tree. The count follows the
placement and its tree, as that record found.

Before and after
----------------

Release 1.1's clean build against release 1.2's, both measured with the
sign-off command, the targets check and ``make flow-hold-measure``. The
macro timing and power are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (86ef720)
     - release 1.2 (c7a43fb)
   * - spare groups; spare and tie cells; spare area
     - none
     - 70; 770 and 70; 111.2 um2 (1.38%)
   * - spare groups in ingress, merge, engine, sequencer, registers, BIST
     - none
     - 21, 9, 11, 18, 7, 4
   * - hold cells: scan hop, input port, macro input, register to
       register, crossing
     - 700; 636; 1,059; 808; 126
     - 724; 560; 991; 465; 129
   * - hold cells: after the tree, global routing, ECO; total
     - 3,065; 201; 63; 3,329
     - 2,603; 222; 44; 2,869
   * - input buffers made HB4 delay cells (not counted above)
     - 639
     - 636
   * - scan hops across leaves; hold lost on them; scan wire
     - 2,200; 10,663 ps; 33.9 mm
     - 2,234; 10,380 ps; 33.8 mm
   * - hold WNS at SS, TT, FF, ``func``
     - +20.44, +14.94, +9.01 ps
     - +10.00, +12.45, +9.00 ps
   * - hold WNS at SS, TT, FF, ``mbist``; ``shift``
     - +20.44, +14.94, +9.07 ps; as ``func``
     - as ``func``; as ``func``
   * - setup WNS at SS, TT, FF, ``func`` and ``mbist``
     - +24.11, +185.24, +246.28 ps
     - +41.38, +227.50, +274.77 ps
   * - setup WNS at SS, TT, FF, ``shift``
     - +5.655, +5.740, +5.786 ns
     - +5.677, +5.755, +5.797 ns
   * - cells after synthesis; placed and routed cells
     - 44,145; 49,548
     - 44,145; 49,974 (840 of them spare and tie cells)
   * - cell area; utilization; die
     - 8,004 um2; 56.0%; 24,466 um2
     - 8,076 um2; 56.4%; 24,466 um2
   * - wire length; vias
     - 344,751 um; 514,238
     - 345,101 um; 516,779
   * - power at the workload (estimate); leakage; clock
     - 102.30; 2.27; 5.68 mW
     - 102.63; 2.27; 5.87 mW
   * - static IR drop from the bumps
     - 1.725%
     - 1.727%
   * - mean insertion of ``core_clk``, SS; FF
     - 313.0; 187.9 ps
     - 315.3; 190.0 ps
   * - mean insertion of ``axi_clk``, SS; FF
     - 304.6; 178.3 ps
     - 317.5; 186.4 ps
   * - AXI tree against the core tree, SS; FF (own target 10 ps)
     - -8.3; -9.6 ps
     - +2.2; -3.6 ps
   * - clock skew; clock-pin slew at TT; port skew at SS
     - 73.6 ps; 50.5 ps; 30.7 ps
     - 63.4 ps; 56.3 ps; 29.1 ps
   * - flow run time; of it detailed routing; ECO
     - 199 min; 80 min; 84 min (three rounds)
     - 103 min; 35 min; 48 min (three rounds)

Run times are from two different machines of the same kind and are not a
measure of the change: release 1.1 was built on one machine, release 1.2
on another, where the first build of a7a7d81 took 112 minutes of flow for
the same block.

Against the targets of release 1.2: spares 1.38% of the standard-cell area
(1% to 3%), every register within 20 um of a complete group (farthest
15.9 um); the AXI tree +2.2 and -3.6 ps from the core tree (within 10 ps with
3 ps to spare); hold +9.00 ps or more in every mode and corner (at least
+8); setup at SS in ``func`` and ``mbist`` +41.4 ps (at least +15); hold
cells 2,869 (at most 3,787); power 102.63 mW, 0.32% above release 1.1's
102.30 mW (within 0.5%, an estimate); the same outline (die 24,466 um2)
and floorplan (the own floorplan checks pass); DRC and LVS clean; static IR
drop 1.727% (within 2.0%). Every target is met on the release block.

Setup at SS is +41.4 ps, from ``u_tree.u_root.out_entry[11]`` to
``u_engine.issue_product_high[24]``. The repair still works to 15 ps (it
left +15.0 ps after the tree); the rest came with this build's placement
and routing, and it is not a margin that the flow aims for.

Hand-off set
------------

``make handoff``, run inside ``make signoff``'s own scripts on the release
build, wrote the GDS, the LEF abstract, the Liberty views at the slow,
typical and fast corners (each in a session of its own), the final netlist,
the SPEF, the SDC of ``func``, ``mbist`` and ``shift``, the scan chain
description and the spare list, as the integration notes list them. The
set is built from the release commit and is not committed. Sizes and the
first 16 hex digits of each file's SHA-256:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256, first digits
   * - ``rseq.gds``
     - 70,520,920
     - 74e49f332708010d
   * - ``rseq.lef``
     - 133,039
     - 4a057d9b84732b90
   * - ``rseq_slow.lib``
     - 763,523
     - 9b3e5013bfa401db
   * - ``rseq_typical.lib``
     - 762,891
     - f73fef1483dda7a5
   * - ``rseq_fast.lib``
     - 762,107
     - 47d0731844c81b82
   * - ``rseq.v``
     - 6,416,961
     - a027ea59cf5d668d
   * - ``rseq.spef``
     - 80,763,998
     - aeb1ce5efb2ef3cf
   * - ``rseq_func.sdc``
     - 386,591
     - b32e0c5e10f03f6b
   * - ``rseq_mbist.sdc``
     - 386,591
     - f5b2637732fbf713
   * - ``rseq_shift.sdc``
     - 406,582
     - c7c38e1b21918e09
   * - ``rseq_scan_chains.txt``
     - 597,429
     - adbc59e2f6d3b2e2
   * - ``rseq_spares.txt``
     - 54,931
     - d3fd108d02e1c757

The first build of a7a7d81 wrote the same bytes in every file but four:
the GDS and the SPEF, which carry their dates (the SPEF differs from that
build's only in its ``*DATE`` line; the GDS was not compared beyond its
hash), and the scan chain description, whose first line names the hash of
the routed database, which differs in the same way. The final netlists of
the two builds are equal. The LEF abstract is byte for byte release 1.1's,
as the outline and the pins did not change. The Liberty views are larger
than release 1.1's because each output now has a second, early
clock-to-output arc.

Not checked, and weak points
----------------------------

- No flat timing of a chip with this block has been run, and nothing at a
  higher level has read the hand-off views. The view check compares the
  views with the block only at the constraints' 4 fF output load and without
  on-chip variation; away from 4 fF, the output arcs follow the buffer's
  lumped-load slope.
- The tree stage still starts from the 9 ps allowance for the clock rule,
  and on this block its estimate missed by 16.8 ps at FF (5.8 ps behind
  the core tree estimated, 11.0 ps ahead read); the ECO's correction on the
  routed block mends that, one root stage at a time (the swap here moved
  the balance by 11.9 ps at SS and 7.4 ps at FF).
- No metal-only change has been made with the spares; the integration notes
  say how one would be. A spare flop taken into use stays out of scan.
- The clock-pin slew at TT rose from 50.5 to 56.3 ps (limit 60 ps). Its
  cause, whether the spare flops on the leaf nets or the new placement, has
  not been measured.
- The clock rule's cost in routing time, and the ECO router's DRT-1231
  stops, stand as in release 1.1 (run record "Release 1.1"); no stop was
  met in this build.
