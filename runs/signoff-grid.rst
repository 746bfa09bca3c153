Sign-off with the new power grid
================================

Run of the flow from the floorplan and of the whole sign-off on the block of
commit b33fac0 (RTL unchanged since e79faf4), with the empty pending list of
commit 37b7770. The verdict was SIGNOFF PASS. The macro timing and power
rest on the kit's abstract, typical-only views, so those figures are
estimates.

What changed since the full sign-off pass
-----------------------------------------

The full sign-off pass left two checks open, the static drop from the bumps
(VDD 6.15%, VSS 3.94%) and the slew of 18 scan-enable pins at FF (333.8 ps
against 320 ps).

We first looked for the drop on the routed block of that pass, outside the
flow. Its grid was built again with other settings in a scratch copy and the
drop solved from the same bump points and instance powers. With the
resistance of chosen layers set near zero, the VDD drop read:

.. list-table::
   :header-rows: 1

   * - layers taken as ideal
     - VDD drop
   * - none
     - 6.15%
   * - M8, M9
     - 1.89%
   * - M7 to M9
     - 1.10%
   * - M6 to M9
     - 0.61%

So 4.3 of the 6.15 points lay in the M8 and M9 straps, one 1.6 um strap per
rail every 25 um on layers of 0.4 ohm per square, and not in the macro grid,
as the pass had guessed. In the same scratch copy, M8 and M9 straps of 1.4 um
every 5 um gave 1.71% on VDD and 1.70% on VSS, and 1.5 um every 5 um with M7
at twice its density gave 1.26%. The M7 change takes signal tracks and was
left out. The drop is also sensitive to the feed model. Moving the feed
boxes by 10 nm past the strap edges took the old grid from 6.15% to 4.60%,
so the new grid was read both with boxes on its 1.4 um straps and with the
1.6 um boxes that sign-off makes, which overhang them (VDD 1.71% and 1.66%).

The changes of commit b33fac0:

- M8 and M9 straps of 1.4 um every 5 um, a fifth of the chip's pitch and in
  phase with it. The space between rails is 1.1 um, against the 1 um that
  long M8 and M9 shapes need.
- Each bump's 16 um pad feeds the three straps of its rail under it, at
  points 2 um apart. The bump positions are unchanged.
- The block's share of the drop is 2.0%, held as a sign-off goal, and 0.5%
  is left to the chip (review case P1).
- Timing repair to a setup margin of 10 ps and slews to 10% under the limit.
  The scan-enable branch that missed had its far end hung on M2 and M3,
  where the slew rose from 53 ps at the driver to 311 ps at the pin at SS.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - other
   * - placement repair
     -
     -
     - 4 slew misses mended with 5 buffers (none without the margin)
   * - clock tree
     - +13.1
     - +11.1
     - 7,014 hold buffers (the log's counter reads 3,066, see below)
   * - global route
     - +11.0
     -
     - no overflow, M2 30% and M3 34% used, 311 hold buffers, 1 slew buffer
   * - detailed route
     -
     -
     - 0 violations after 28 minutes
   * - ECO, extracted
     -
     - +2.52
     - no endpoint under the margin, no slew miss, nothing changed
   * - final, extracted
     - +23.7
     - +2.52
     - 52,150 cells, 8,218 um2

A run of the same flow without the two margins (only the grid changed) was
started beside it. Up to global routing it gave the figures of the full
sign-off pass (6,884 or more hold buffers after the tree, reported as 946,
266 and +1.5 ps at global route), as expected from a grid change above the routing layers,
and it was stopped in detailed routing once the run with the margins had
passed global routing at +11 ps.

Sign-off
--------

A first run on this block failed only on the three pending rows, under which
nothing failed any more, and on the record check, because setup had moved
by 26.7 ps from the recorded figure::

    FAIL  ir           2 of 4 items passed, 814 s
            fail pending/drop/VDD: nothing fails under the pending row rseq:ir:drop/VDD: remove the row
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.027352, recorded as 0.000649 (within 0.025)

With the rows removed, the run with ``--record`` read::

    PASS  electrical   19 of 19 items passed, 433 s
    PASS  slack        54 of 54 items passed, 439 s
    PASS  ir           2 of 2 items passed, 1017 s
    PASS  clocks       24 of 24 items passed, 1432 s
    PASS  drc          3 of 3 items passed, 1513 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rseq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - full sign-off pass
     - this run
   * - setup WNS, SS
     - +0.65 ps
     - +27.4 ps
   * - hold WNS, FF
     - +1.70 ps
     - +2.52 ps
   * - IR drop, VDD / VSS
     - 6.15% / 3.94%
     - 1.72% / 1.72%
   * - worst pin slew, FF
     - 333.8 ps (18 pins over)
     - 279.4 ps
   * - clock-pin slew, TT
     - 44.4 ps
     - 55.1 ps
   * - port-register skew, SS
     - 46.3 ps
     - 38.4 ps
   * - core tree insertion, SS / FF
     - 310.5 / 186.1 ps
     - 327.2 / 195.3 ps
   * - power at the workload
     - 101.4 mW
     - 101.3 mW
   * - cells, cell area
     - 51,921, 8,207 um2
     - 52,150, 8,218 um2
   * - SLVT share of cells
     - 1.2%
     - 1.1%
   * - scan chains
     - 94 to 361 flops
     - 94 to 384 flops

The worst setup path at SS runs from the read-data first flop of the limits
bank 2 macro (``rd_data[47]``) to the engine's bound operand register
(``operand_bound_high[21]``). The worst hold endpoint at FF is the engine's
issue register behind the tree root (``issue_entry[62]``).

From a clean checkout
---------------------

``make signoff`` was run in one go in a fresh clone of commit b33fac0 with
an empty build folder, on 8 threads. While its flow ran, the clone was
brought to commit c5de62e, which changes no flow input and adds the empty
pending list and the recorded figures that its sign-off step read. It
took 1 hour 51 minutes: 68 minutes to GDS, 27 for the sign-off command
and 17 for the own scripts. Synthesis and the routed database came out
byte-identical to the staged build (``6_final.odb`` sha256 b4f03479), and
the command read::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rseq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own scripts
-----------

``make -k own-checks`` on the routed block, each with its bad-input case:

.. list-table::
   :header-rows: 1

   * - script
     - result
     - bad-input case
   * - four-state run (Icarus, RTL)
     - PASS four_state
     - fails with ``axi_arready`` forced unknown
   * - scan shift (Icarus, routed netlist)
     - PASS scan_shift: 40 chains, 11502 flops
     - fails on 2 of 40 chains
   * - implementation targets
     - PASS, implementation targets met
     - fails 7 items on a damaged copy
   * - scan chain description
     - written, 40 chains
     -

Hold buffers
------------

The log of the repair after the tree reports 3,066 hold buffers with the
setup margin and 946 without it, which looked like a tripling. It is not.
The repair's counter is reset to zero each time a buffer that broke the setup
margin is backed out (``RepairHold`` in OpenROAD's resizer sets
``inserted_buffer_count_`` to 0 there), and the printed figure counts only
the buffers after the last reset. In the log with the margin the count falls
from 3,943 to 5 between iterations 3350 and 3360 and ends at 3,066, and
without the margin it falls twice (5,525 to 3, 413 to 5) and ends at 946.
The database after the tree holds 7,014 hold cells (HB4xp67), which is
3,948 + 3,066. Without the margin there were at least 6,884, so the margin
cost about 130 cells (2%), not a factor of three. Global routing added 311
more (BUFx2, named ``hold*``). That run's database was not opened again.

We counted the 7,325 hold cells of the routed block by the endpoint with the
worst hold slack at FF that each feeds, in one session per corner with the
routed SPEF and the ``func`` constraints. Scan hops into SI pins take more
than half, because a QN-to-SI hop has no logic and the flow times it with
``scan_en`` free. The macro inputs and the ingress port paths follow.

.. list-table::
   :header-rows: 1

   * - endpoint unit
     - hold cells
   * - ``g_lane[*].u_ingress``
     - 3,297
   * - ``u_tree``
     - 1,435
   * - ``u_engine``
     - 1,078
   * - ``u_sequencer``
     - 944
   * - ``u_csr``
     - 379
   * - ``u_axi``
     - 130
   * - ``u_timebase``, ``u_mbist``, top-level flops
     - 62

.. list-table::
   :header-rows: 1

   * - path class
     - hold cells
   * - scan hop into an SI pin
     - 4,097
   * - input port to register (``ing_data`` 948)
     - 1,091
   * - register to macro input (``wdata_in`` 814)
     - 1,088
   * - register to register in ``core_clk``
     - 943
   * - AXI to core and core to AXI
     - 105
   * - register to register in ``axi_clk``
     - 1

None of these cells sits on a setup-critical path. The least setup slack at
SS through any of them is 29 ps, and only 6 of the 7,325 have less than
100 ps. Only 6 of their worst FF hold paths hold an SLVT cell, and the setup
repair after the tree resized one instance and removed one buffer. That the
installed binary has the same counter code as the source read is inferred
from the log figures, which match it exactly.

Not checked, and weak points
----------------------------

- Hold at FF is +2.52 ps. No flat timing of a chip with this block has been
  run, so how much of that slack a chip-level analysis keeps is not known.
  The flow's hold margin (15 ps) is taken back by extraction, and the ECO
  stage's own margin stays at 0. A trial with a
  flow hold margin of 22 ps put 12,046 hold buffers in after the tree (+9.9%
  of area, against 7,014 and +5.8%; the log's counter read 7,815 and 3,066),
  and setup after the tree fell from
  +13.1 to +5.1 ps. It was stopped at global routing, because that price is
  out of proportion to about 7 ps of hold. A margin only on the port paths
  was not tried.
- Clock-pin slew rose from 44.4 to 55.1 ps at TT, against 60 ps, with the
  extra hold buffers. It was not traced further.
- The drop rests on the kit's Liberty power of each macro with the
  specification's 1.5 mW added, so it counts 3.8 to 5.9 mW a macro where the
  specification estimates 1.5 mW. Nothing about the chip's grid or bumps
  beyond the feed points was analysed.
