Hold cell recovery
==================

Release 1.0 (commit 69d9b75) held 7,575 hold cells among its 53,680
standard cells, one cell in seven. We measured where they came from on the
release 1.0 block, and changed the scan order, the repair margins, the input
buffers, the clock rule and the ECO from those figures (commits 711d3ed and
35170cc, RTL still frozen at da2015a). The macro timing rests on the kit's
abstract, typical-only views, so the figures that involve the macros are
estimates.

Where the hold cells came from
------------------------------

``make flow-hold-measure`` (``flow/scripts/hold_measure.tcl`` and
``hold_measure.py``) reads the release 1.0 results and classes each
endpoint by its worst hold path: a scan hop (an SI pin launched by a flop),
an input port, a macro input, a crossing between the clocks, or register to
register. A hold cell counts under the worst endpoint it feeds. The run on
release 1.0 took about 5 minutes at one thread a session.

.. list-table:: Hold cells of release 1.0 by class and by the stage that
   inserted them
   :header-rows: 1

   * - class
     - after the tree
     - global routing
     - ECO
     - total
   * - scan hop
     - 4,355
     - 103
     - 0
     - 4,458
   * - input port
     - 1,252
     - 7
     - 1
     - 1,260
   * - macro input
     - 1,038
     - 13
     - 0
     - 1,051
   * - register to register
     - 630
     - 53
     - 0
     - 683
   * - crossing
     - 121
     - 2
     - 0
     - 123
   * - total
     - 7,396
     - 178
     - 1
     - 7,575

Nearly every endpoint had one cell in front of it (5,749 endpoints one,
647 two, 45 three). Input ports had 1.94 cells an endpoint and crossings
1.81, every other class about one. All the cells after the tree are HB4
delay cells, the largest delay the kit has.

The hold slack before repair was estimated by taking the 7,396 cells out of
the tree stage's database by name and timing it again on placement
estimates at the fast corner. This is an approximation, because the
resizing and setup buffering of the same repair stay in place.

.. list-table:: Fast-corner hold slack before repair, release 1.0
   :header-rows: 1

   * - class
     - endpoints
     - min (ps)
     - median (ps)
     - under 15 ps
     - delay needed to 15 ps (ps)
   * - scan hop
     - 11,560
     - -47.2
     - 16.4
     - 4,588
     - 39,242
   * - input port
     - 12,382
     - -55.5
     - 171.8
     - 644
     - 32,066
   * - macro input
     - 2,044
     - -54.7
     - 23.7
     - 942
     - 26,203
   * - register to register
     - 11,016
     - -24.3
     - 30.3
     - 902
     - 7,883
   * - crossing
     - 84
     - -36.2
     - -21.6
     - 83
     - 2,903

The scan hops were the largest class, and almost all of their cells sat on
hops between two leaf buffers. Of 11,560 hops, 5,180 joined flops on one
leaf and 6,380 flops on two. The same-leaf hops carried 64 cells, the
cross-leaf hops 4,769. The nominal skew of a cross-leaf hop is centred on
zero (5th to 95th percentile -10.6 to +10.7 ps), but the check takes a
median of 8.2 ps more, because the 0.95 and 1.05 derates apply to the two
clock paths below the cell where they part, and common-path pessimism
removal gives back only the shared part. A same-leaf hop shares all but its
last wire, and its check sees 0.2 ps.

Estimates against extraction at the fast corner, on endpoints under 40 ps
in both, came out close. Placement estimates were optimistic by 0.1 ps on
average and 3.9 ps at the 95th percentile, global-route estimates by 0.9
and 4.3 ps. The tail comes from endpoints well above the margin. On the
5,500 endpoints that the repair had left within 5 ps above its margin, the
95th percentile was 1.4 ps (placement) and 2.1 ps (global routing), and 3 of
2,800 endpoints estimated between 15 and 17 ps read under 9 ps once
extracted. The repair's 15 ps margin was therefore 4 to 6 ps more than the
error needed.

Changes
-------

Scan order from the clock tree. ``scan_reorder.tcl`` runs in the tree
stage before the repair. The chains of each min-cut region keep their
lengths and share the region's flops out again, so ``scan_regions.py`` now
also writes the flops of each region. Inside a region, one path visits the
flops of each leaf buffer or clock gate in a run, nearest flop first. The
next leaf group is the one whose nearest flop costs least, at 1 um for each
um of wire and 1 um for each ps of hold that the hop loses (the skew plus
10.5% of the capture clock below the common cell). The path is then cut
into the region's chains. On the release 1.0 placement::

    scan order as stitched: 6380 hops across leaves, 43643 ps of hold lost on them, 36441 um of scan path
    scan order from the tree: 2383 hops across leaves, 12063 ps of hold lost on them, 33862 um of scan path

Leaf groups split between two regions cannot be joined, so 2,383 hops
still cross leaves. Ordering each chain on its own gave 2,771. Since commit
ad86b1f the stage also compares the driver of every functional load before
and after the new order and fails on any change (see the last section).

Repair margins from the measurement. The ECO's views now read the same
slacks as sign-off (below), so its margin is the block's hold target of 8 ps
and 1 ps more, 9 ps. The repair after the tree and at global routing works
to that margin plus the 95th percentile of the estimates' error near the
margin, 9 + 2.1, so ``HOLD_SLACK_MARGIN`` went from 15 to 11 ps.

Input buffers as delay cells. An input port that misses hold needed about
two cells behind its port buffer. Where the buffer's path misses the repair
margin and its setup slack exceeds 100 ps, the buffer becomes an HB4 delay
cell with the same pins, which gives the first of them without a new cell.

Trials of the tree stage alone on the release 1.0 placement, each with its
hold cells counted in the stage's database:

.. list-table::
   :header-rows: 1

   * - trial
     - endpoints under the margin
     - hold cells after the tree
   * - release 1.0 (margin 15 ps)
     - 7,178
     - 7,396
   * - chains ordered one by one on skew alone, margin 15 ps
     - 4,564
     - 5,181
   * - derate in the hop cost, input buffers as delay cells, margin 13 ps
     - 3,551
     - 3,713
   * - the same, regions shared out, margin 11 ps
     - 2,947
     - 3,105

ECO views for every mode and corner. ``eco_extract.tcl`` extracts the
routed block once a round, and ``eco_hold_view.tcl`` times it in nine
sessions, ``func``, ``mbist`` and ``shift`` at the slow, typical and fast
corners, one corner loaded each, with each mode's own constraints. An
endpoint takes its worst slack over the nine. The earlier view read the
flow's constraints with both corners loaded, and it missed the path from
``scan_in[6]`` to the SI pin of ``g_lane[1].u_ingress.pin_data_q[31]``
that sign-off read at +8.195 ps at SS. That path's data and capture clock
are the same in every view. Its input delay refers to the register nearest
the mean clock arrival, and the flow's constraints keep the register chosen
at the tree stage, which read the path at +10.27 ps (slow) and +10.03 ps
(fast), just above the old 10 ps margin. Sign-off chooses again on the
routed block, a register clocked 2.07 ps earlier. In shift mode the choice
also depends on the gated registers: OpenSTA passes no clock edge through an
ICG whose test enable is held at 1, so with ``scan_en`` held at the port the
gated registers had no clock, the mean moved, and the path read +20.9 ps.
Sign-off's own libraries time them. The shift view therefore holds the scan
flops' SE pins at 1 and leaves the clock gates' test enable free (the knob
``::scan_enable_at_flops`` in the constraints, which sign-off does not set).
On the hold-ECO block of commit 31a0722 the new views read the path at
+8.195 ps at SS in ``func`` and ``mbist`` and +9.34 and +9.77 ps at TT and
FF, as sign-off does. The ``shift`` view at SS read +8.19 ps with the SE
pins held, against +20.9 ps with the port held. The ``shift`` views at TT
and FF were not run again with the SE pins held.

The ECO cannot leave shorts. Before, a pin without an access point
(DRT-1231) made the ECO destroy the wires of that pin's net and route again,
which once left 8 shorts. A second ``detailed_route`` in the same session
also routes moved cells at their old place, and crashed once a cell had been
removed. Now a blocked route writes the block and its blocked cells, and the
run fails unless ``eco_mend.tcl`` mends them in a new session. Each router
stop on a pin, and each violation left beside a new cell, is laid on the new
cell that owns or adjoins it. Since commit 35170cc a stop on a pin that no
new cell explains sends that pin's net to be routed again, and a violation
that no new cell explains ends the run. The first two mends move the cell to another site
away from the spot, and the third removes it, which is allowed only where
its endpoint keeps a positive hold slack without it. Otherwise the run stops
with the endpoint named. Only the moved or removed cell's nets and the
blocked pins' nets lose their wires, and the same session routes them again.
The run fails unless that route ends with 0 violations and every net
routed.

The case ``make eco-access-case`` (``tests/cases/eco_access.tcl``, in the
own checks and in CI) builds four flops in one session from the kit's files
and puts a delay cell under an M2 strap. The kit's cells always found an
access point in our trials (an obstruction or a strap over the pin, nine
placements and two orientations), and the router routed into the strap and
ended with shorts it could not clear, so the strap case stands in for a
blocked pin. A stand-in router that raises DRT-1231 covers the stop itself::

    PASS eco_access block: 1 blocked cell for 2 spots
    PASS eco_access mend: eco_hold_01 moved to (2.322, 0.81), 2 nets routed again, 0 violations, every net routed
    PASS eco_access stuck: ECO routing: cannot mend endpoint r2/D (eco_hold_01 can't be moved, and the endpoint has -4.0 ps of hold without it)
    PASS eco_access access: a stop on eco_hold_01/A blamed on eco_hold_01, a stop on r3/D gives "net n2 r3/D"

With the router's stops ignored (a copy of ``eco_route.tcl`` whose check
returns nothing), the case fails as it must::

    FAIL eco_access block: the delay cell under the strap routed clean, so the case shows nothing

Clock rule. The tree was built without its non-default rule since the
repair after the tree once stopped with ODB-0445 while the rule was on. That
error did not come back on this OpenROAD build, neither with the tree
builder's own rule (263 nets) through both repairs and global routing, nor
with a rule of our own. ``clock_ndr.tcl`` runs before global routing and
puts double spacing on M4 to M7 on every clock net whose loads are all tree
cells, 395 nets on release 1.0's tree. The width stays at the minimum,
because the kit's width tables allow nothing between the minimum and five
times it on M4 to M7 (0.024 then 0.12 um on M4 and M5). On global-route
estimates of release 1.0's tree, the rule raised the mean flop insertion
delay by 7 ps at SS and 4.5 ps at FF, changed the spread of flop latencies
from 68.9 to 69.8 ps (SS) and 49.0 to 46.1 ps (FF), left the clock-pin slew
within 3 ps and added 3.2% of routing demand.


The new ECO stage on an earlier block
-------------------------------------

The ECO stage of 711d3ed was first run on a copy of the routed block of
commit 31a0722 before its ECO (its ``5_3_fillcell.odb``), at 6 threads
beside other runs. It mended 22 endpoints in the first round and 3 in the
second, both routes ended with 0 violations, and the third round found
nothing under 9 ps. It took 74 minutes.

A blocked route in the release build
------------------------------------

The first ``make signoff`` of a clean checkout of 711d3ed reached the ECO
with 40 endpoints under 9 ps (the worst -18.4 ps, at the D pin of
``g_lane[1].u_ingress.pin_valid_q``, an input port path whose estimate was
far off). The router then stopped on the scan-enable pin of
``g_lane[7].u_ingress.u_ring.rd_data[4]`` without an access point::

    [ERROR DRT-1231] Pin g_lane\[7\].u_ingress.u_ring.rd_data\[4\]$_DFF_P_/SE does not have access point
    Error: eco_hold.tcl, 150 ECO routing: no new cell on or beside pin g_lane\[7\].u_ingress.u_ring.rd_data\[4\]$_DFF_P_/SE without access point, which stays unmended

Placing the 40 cells again in a separate session showed no new cell within
5 um of that flop, so the cause is not a neighbouring delay cell. The stop
in an earlier attempt of the previous ECO was on scan-enable pins as well.
Commit 35170cc therefore routes the net of such a pin again in the mend
session, and the run still fails unless that route ends clean with every
net routed. A DRT-1231 spot is now the blocked pin's whole cell, so that a
new cell beside the flop is blamed and not only one beside the pin.

The second clean build and its sign-off
---------------------------------------

The clone was moved to 35170cc and ``make signoff`` went on in the same
build folder. The content stamps of synthesis, floorplan, placement, tree
and routing matched, so only the ECO stage and the stages after it ran
again. Synthesis, floorplan and placement had given the same netlist and
scan stitch as release 1.0, and the tree stage the same 3,105 hold cells as
the trial. Global routing had no overflow, with 121 more hold cells.
Detailed routing took 71 minutes (41 for release 1.0), partly beside the
ECO trial above, and ended with 0 violations.

The ECO's first round hit the same stop on ``rd_data[4]/SE``. The mend
session routed that flop's scan-enable net again with the 40 new cells and
ended with 0 violations (144 after the first pass). The second round mended
2 endpoints and the third 1, each route clean. The third round is the last
one the stage allows, so no round checked the block after it.

Sign-off then failed::

    FAIL  equiv        5 of 6 items passed, 312 s
            fail registers: 32 of 11600 registers' next states differ from the synthesised netlist: g_lane[1].u_ingress.run_key_q[0], ...

The new scan order had moved the input of the buffer in front of each
chain's scan output port to the chain's new last flop. On four chains that
buffer also drove functional logic (``place6604`` ahead of ``scan_out[8]``,
driven by ``g_lane[1].u_ingress.run_key_q[7]``), which then took another
flop's data. Commit ad86b1f stops the tail at the first buffer that has
another load, and the stage now compares the driver of every functional
load before and after the new order and fails on any change. On release
1.0's tree the fixed stage passes that comparison, and the old tail fails
it::

    [WARNING FLW-0957] functional load place6604/A changed its driver from g_lane\[1\].u_ingress.run_key_q\[7\]$_SDFF_PP0_
    [ERROR FLW-0958] the new scan order changed the drivers of 4 functional loads

Every other check that had finished by then passed, among them LVS, slack
(54 of 54 items, hold and setup in every mode and corner), electrical
limits, crossings, bench, coverage and routing. Because the block is not
equivalent to the RTL, its figures are not a result: they describe a block
that differs from a correct one only in those four buffer inputs, and they
were not measured on a correct one. ``make flow-hold-measure`` on it read:

.. list-table:: Hold cells by class, release 1.0 and the failed build of
   35170cc
   :header-rows: 1

   * - class
     - release 1.0
     - build of 35170cc
   * - scan hop
     - 4,458
     - 857
   * - input port
     - 1,260
     - 676
   * - macro input
     - 1,051
     - 993
   * - register to register
     - 683
     - 607
   * - crossing
     - 123
     - 146
   * - total
     - 7,575
     - 3,279

Of the 3,279, 3,105 came from the repair after the tree, 131 from global
routing and 43 from the ECO. 628 input buffers were HB4 delay cells, which
are not counted because they replace the port buffers. Release 1.1 needs a
new clean build of ad86b1f or later.

The clean build of 95f888c
--------------------------

Commit 95f888c (ad86b1f's scan order and a fourth ECO round) was cloned
beside a new, empty build folder, and ``make signoff`` ran at 8 threads
with its exit status captured. For its first 20 minutes a CI run of the
same commit (``.ci/run``, empty HOME, pinned to 7 of the 15 cores) ran
beside it and passed (``ci: 1 passed, 0 failed``, 1,190 s). A routing trial
at 6 threads (below) ran beside its detailed routing and first ECO round.

``make signoff`` ended with status 2 after 13,496 s (3 h 45 min): the flow
took 190 minutes, sign-off 25 and the own scripts 10. Synthesis, floorplan
and placement gave the same results as before, and the tree stage 2,383
hops across leaves and 3,103 hold cells, with 7 loadless scan buffers
removed and no functional load changing its driver. Global routing had no
overflow and added 104 hold cells. Detailed routing ended with 0
violations. The ECO mended 33, 3 and 1 endpoints in its first three
rounds, every route clean and no DRT-1231 stop, and the fourth round found
no endpoint under 9 ps in any of its nine views. ``make flow-image`` drew
the routed block as ``runs/routed-95f888c.png``; the floorplan and the
placement of the units are those of release 1.0.

The sign-off step read::

    FAIL  record       17 of 18 items passed, 0 s
            fail cell_area_um2: 7994.7, recorded as 8410 (within 168)
    SIGNOFF FAIL rseq (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, among them equivalence, LVS, DRC, slack (54 of
54 items), electrical limits, clocks, crossings, IR drop, power, gate
simulation, bench, coverage and mutants. The record check compares the
run's figures with ``runs/signoff.csv``, which still holds the figures of
the hold-ECO block of 31a0722, and the cell area fell by 5%. The figures of
a new block can only be recorded after it is built, so a release takes a
build that records them and a clean build of the commit that holds them.

The own scripts passed the four-state run, the scan shift through all 40
chains (11,600 flops), the scan chain description, the ECO access case and
each bad-input case, and the implementation targets failed on one line::

    FAIL AXI insertion slow: axi_clk mean 329.0 ps, core_clk mean 305.7 ps, +23.2 ps apart (within 10 ps of the core tree)
    PASS AXI insertion fast: axi_clk mean 192.5 ps, core_clk mean 184.5 ps, +8.0 ps apart (within 10 ps of the core tree)

Before and after, release 1.0's clean build against this one, both
measured with the sign-off command and ``make flow-hold-measure``. The
macro timing and power rest on the abstract, typical-only views, so those
figures are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (69d9b75)
     - 95f888c
   * - hold cells: scan hop, input port, macro input, register to
       register, crossing
     - 4,458; 1,260; 1,051; 683; 123
     - 851; 672; 995; 601; 145
   * - hold cells: after the tree, global routing, ECO; total
     - 7,396; 178; 1; 7,575
     - 3,103; 124; 37; 3,264
   * - input buffers made HB4 delay cells (not counted above)
     - 0
     - 633
   * - scan hops across leaves; hold lost on them; scan wire
     - 6,380; 43,643 ps; 36.4 mm
     - 2,383; 12,063 ps; 33.9 mm
   * - chain lengths, ``core_clk``; ``axi_clk``
     - 292 to 297; 94
     - 292 to 297; 94
   * - hold WNS at SS, TT, FF (``func``, ``mbist`` and ``shift`` alike)
     - +8.22, +9.02, +3.50 ps
     - +12.65, +12.10, +9.06 ps
   * - setup WNS at SS, TT, FF, ``func`` and ``mbist``
     - +20.62, +186.90, +247.94 ps
     - +13.25, +200.47, +256.53 ps
   * - setup WNS at SS, TT, FF, ``shift``
     - +5.666, +5.745, +5.787 ns
     - +5.660, +5.745, +5.790 ns
   * - placed and routed cells; cell area; utilization
     - 53,680; 8,408 um2; 57.8%
     - 49,432; 7,995 um2; 56.0%
   * - wire length; vias
     - 339,207 um; 520,335
     - 344,291 um; 511,726
   * - power at the workload (estimate); leakage; clock
     - 102.42; 2.27; 5.75 mW
     - 102.29; 2.27; 5.67 mW
   * - static IR drop from the bumps
     - 1.724%
     - 1.724%
   * - clock insertion delay; skew; clock-pin slew at TT; port skew at SS
     - 331.1 ps; 72.8 ps; 48.8 ps; 35.0 ps
     - 329.0 ps; 68.1 ps; 47.2 ps; 30.5 ps
   * - AXI tree against the core tree, SS; FF (own target 10 ps)
     - +9.2; +1.8 ps
     - +23.2; +8.0 ps
   * - flow run time; of it detailed routing; ECO
     - 104 min; 41 min; 16 min (one round)
     - 190 min; 71 min; 79 min (four rounds)

Against the targets of release 1.1: the hold cells (3,264, at most 3,787),
hold (+9.06 ps or more in every mode and corner, at least +8), power
(102.29 mW, under 102.4), the outline (24,466 um2), DRC, LVS and IR drop
(1.724%, within 2.0%) are met on this block. Setup at SS in ``func`` and
``mbist`` is +13.25 ps, under the +15 ps target, and the own target on the
AXI tree is missed at SS. The block is not signed off, because its figures
were not recorded before the run.

Route time and the clock rule
-----------------------------

Detailed routing took 62 minutes of router time (71 with the slew repair
ahead of it) and 30,437 s of CPU time, against 41 minutes and 16,785 s for
release 1.0. Its first iteration ran alone on the machine and took 21.0
minutes, against 12.6, so the runs beside it do not explain the
difference. To separate the clock rule, the global-route database of this
build was copied, the rule taken off its 395 clock nets (guides kept), and
the same route stage run from it at 6 threads. It ended with 0 violations
after the same seven iterations in 39 minutes of router time and 16,357 s
of CPU time, with 16,729 violations after the first iteration against
18,446 with the rule. The double spacing thus doubles the router's work,
and every ECO round's route pays part of it again (about 20 minutes a
round here).

The same trial explains the AXI miss. Each routed block was extracted and
timed at the slow and the fast corner (mean register arrival, sign-off's
measure of it):

.. list-table::
   :header-rows: 1

   * - routed block of 95f888c
     - ``core_clk`` SS
     - ``axi_clk`` SS
     - ``core_clk`` FF
     - ``axi_clk`` FF
   * - with the clock rule
     - 305.7 ps
     - 329.0 ps
     - 178.6 ps
     - 189.0 ps
   * - rule taken off before detailed routing
     - 323.6 ps
     - 331.8 ps
     - 189.0 ps
     - 190.5 ps

Double spacing lowers the coupling capacitance of the core tree's long
upper nets, which makes its registers 17.9 ps (SS) and 10.4 ps (FF) earlier,
while the AXI tree, whose delay is mostly its 8 delay buffers at the root,
moves by 2.8 and 1.5 ps. The tree stage balances the AXI tree on placement
estimates, which do not see the rule, so the AXI tree came out 15 ps later
against the core tree at SS than in release 1.0.

Setup
-----

The worst setup path at SS runs from ``u_engine.g_bank[3].u_limits.rd_data[24]``
to ``u_engine.operand_bound_high[21]`` (+13.25 ps). In release 1.0 the same
endpoint had +133 ps, and its cone was built mostly of SLVT cells; here the
same cells are LVT. The setup repair works to a margin of 10 ps and stops
there, and which paths get SLVT cells along the way depends on the hold
buffering around them, which changed. The worst path read +10.4 ps on the
global-route estimate in both builds, and +20.6 (release 1.0) and +13.25 ps
at sign-off. The margin of 10 ps therefore never aimed at the +15 ps
target; release 1.0 met it by the routed block's gain alone.

Changes for the next build
--------------------------

Two changes follow from these reports, for a build that has not been run
to the end:

- ``SETUP_SLACK_MARGIN`` from 10 to 15 ps, the setup target, since the
  worst path read 2.8 to 10.2 ps better at sign-off than on the global-route
  estimate in the two clean builds.
- ``AXI_TREE_ROUTED_OFFSET`` of 9 ps: the tree stage stops inserting delay
  buffers at the AXI root once the estimated lag at FF, less the clock
  rule's measured effect there (10.4 - 1.5 ps), is under 10 ps. On this
  block that gives 7 buffers in place of 8. Each buffer takes 22.7 ps at
  SS and 13.2 ps at FF on the routed block, so by the figures above the
  AXI tree should come out about 0.5 ps later than the core tree at SS and
  3 to 5 ps earlier at FF once routed.

``runs/signoff.csv`` now holds this build's figures (cell area 7,994.7
um2, hold +9.06 ps, setup +13.25 ps, power 102.29 mW, wire length 344,291
um, as sign-off and ``make flow-hold-measure`` reported them to the
precision written above; the others are unchanged), so that the record
check of the next build compares it with the last block built.

Both changes were built in release 1.1, which met the setup target with
+24.1 ps at SS and the own AXI insertion target with the AXI tree 8.3 ps
(SS) and 9.6 ps (FF) ahead of the core tree (run record "Release 1.1").
