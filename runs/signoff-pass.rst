Full sign-off pass
==================

Run of the whole flow and ``make signoff`` on the block of commit 757f22d
(flow, constraints and scripts; RTL unchanged since e79faf4), with the
pending list of commit 5491fd8 for the rerun of the checks that judge it.
The macro timing and power rest on the kit's abstract, typical-only views,
so those figures are estimates.

What changed since the first whole sign-off
-------------------------------------------

- Scan chains are cut by probability-based min-cut bisection of the flop
  and macro hypergraph, after Dutt and Deng. On this placement the first
  cut fell from 1,045 hyperedges (geometric bisection) to 413. Chains hold
  94 to 361 flops. The estimated scan wire grew from 13.3 mm to 18.5 mm,
  because min-cut regions are less compact than geometric halves.
- Each SRAM's clock pins get a leaf buffer of their own. The register
  leaves that had carried them were the ones over the clock slew limit.
  Worst clock-pin slew at TT after the tree fell from 60.3 to 42.5 ps on
  placement parasitics, and the routed block reads 44.4 ps in sign-off.
- A scripted ECO stage on the routed block, and the drop analysis fed at
  bump points over 16 um pads.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - other
   * - placement repair
     - 0.0
     -
     - from -13.1 ps, 248 buffers
   * - clock tree
     - -0.45
     - +11.2
     - 946 hold buffers, AXI tree 9.4 ps behind the core tree at FF
   * - global route
     - +1.5
     -
     - no overflow, M2 30% and M3 34% used, 266 hold buffers
   * - detailed route
     -
     -
     - 0 violations after 35 minutes
   * - ECO, extracted
     -
     - +1.70
     - 0 hold endpoints under the margin, 1 driver on its SLVT twin
   * - final, extracted
     - +0.65
     - +1.70
     - 51,921 cells, 57% utilization

The flow was built stage by stage in one cache, not by one ``make signoff``
from a clean checkout. An edit of the constraints for the hand-off views
(a guard around the driving cell that the flow never sets) started
synthesis to placement again. Those stages gave databases with the same
hashes as before (3_1 and 3_3 sha1 675c4ce9 and f9d55c2e), so the run was
stopped and the stage stamps were set by hand to go on from the routed
block.

The ECO was first run with an 8 ps hold margin. It put 11 HB1 delay cells
into the routed block. The incremental router stopped twice on two
scan-enable pins with no access point (DRT-1231), and once those two nets
had lost their wires it rerouted and ended with 8 shorts (M2, M3, M4 and M6)::

    [INFO DRT-0199]   Number of violations = 8.
    Viol/Layer          M2     M3     M4     M6
    Short                2      1      3      2

Setup on that block also fell to -0.24 ps. Without the delay cells hold is
+1.70 ps, which sign-off reads the same, so the margin was set to 0 and the
stage now mends only real misses. A routing ECO that ends clean is still to
be found.

Sign-off
--------

The run's verdict line::

    SIGNOFF FAIL rseq (not signed off): 25 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Slack and clocks failed only on their old pending rows, because hold
(+1.70 ps at FF) and clock-pin slew (44.4 ps at TT) now pass. Those rows
were removed, the two misses below were listed, and a rerun of those checks
with the new list (``--only slack,clocks,electrical``) read::

    OPEN  electrical   16 of 19 items passed, 310 s
    PASS  slack        54 of 54 items passed, 312 s
    PASS  clocks       24 of 24 items passed, 1872 s

The whole command was then run again on the same block with the new list
and ``--record``, which wrote runs/signoff.csv. Its verdict::

    SIGNOFF OPEN rseq (not signed off): 26 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two open checks, with the same figures in both runs::

    FAIL  electrical   16 of 19 items passed, 455 s
            fail slew/func/FF: 18 pins over; worst g_lane[6].u_ingress.pin_data_q[1]$_DFF_P_/SE 0.3338 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed, 1589 s
            fail drop/VSS: 3.9413 % (at most 2.5), 27.6 mV at g_lane[3].u_ingress.u_ring.u_macro (31.99, 72.24)
            fail drop/VDD: 6.1523 % (at most 2.5), 43.1 mV at g_lane[0].u_ingress.u_ring.u_macro (14.98, 18.24)

.. list-table::
   :header-rows: 1

   * - figure
     - first whole sign-off
     - this pass
   * - setup WNS, SS
     - +19.6 ps
     - +0.65 ps
   * - hold WNS, FF
     - -0.18 ps
     - +1.70 ps
   * - clock-pin slew, TT
     - 72.7 ps
     - 44.4 ps
   * - clock latency, SS / register skew
     - 335 / 100 ps
     - 310 / 94.5 ps
   * - port-register skew
     -
     - 46.3 ps
   * - IR drop, VDD / VSS
     - 2.58% / pass, at block pins
     - 6.15% / 3.94%, at bumps
   * - scan-enable slew, FF
     - pass
     - 333.8 ps at 18 pins
   * - power at the workload
     - 101 mW
     - 101.4 mW, 90.1 mW of it in the macros
   * - cells, utilization
     - 52,303, 57%
     - 51,921, 57.3%

Diagnosis
---------

- The scan-enable slew miss sits at the far end of one branch net of the
  ``scan_en`` buffer tree in lane 6. It passed in the first run, whose
  placement was different. The ECO put the branch driver (a BUFx10) on its
  SLVT twin, which took SS from 327.7 to under 320 ps and TT from 324.1 to
  under 320 ps, but FF only from 336.4 to 333.8 ps, because the wire
  dominates. The net needs a split, which is a routing ECO.
- The drop is mostly inside the block's own grid. Fed over the whole M9
  straps in the first run, VDD dropped 2.58%. With bumps at 50 um per rail
  the worst points are next to the west-edge epoch buffers. The kit's
  Liberty gives each macro about 5 mW, so the block draws about 4 W/mm2,
  twice the plan's estimate. The first bump arrangement (VSS rows at 50,
  100 and 150 um) gave 8.98% on VSS and 3.78% on VDD, and moving the rows
  only shifted the worst point. The macro grid's 0.12 um M5 straps and the
  M9 straps need widening, which means a new floorplan and a full run.
- Setup margin fell from +19.6 to +0.65 ps. The worst paths were not read
  in this pass.

Own scripts
-----------

``make own-checks`` on the routed block, each with its bad-input case:

.. list-table::
   :header-rows: 1

   * - script
     - result
     - bad-input case
   * - four-state run (Icarus, RTL)
     - PASS four_state, 1.0 s
     - fails with ``axi_arready`` forced unknown
   * - scan shift (Icarus, routed netlist)
     - PASS scan_shift: 40 chains, 11502 flops
     - fails with two flops swapped and one dropped
   * - implementation targets
     - PASS, 25 items; flat timing not applicable (one level)
     - fails 9 items on a damaged copy
   * - scan chain description
     - written, 40 chains
     -

``make handoff`` then wrote the LEF abstract, a Liberty view at the slow and
at the fast corner (clock to ``egr_valid`` rises in 430 ps and 261 ps), the
netlist, SPEF, GDS and the constraints of each mode. Nothing at a higher
level has read these views yet.
