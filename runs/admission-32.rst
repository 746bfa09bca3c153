Admission at 32 orders an epoch
===============================

Rebuild and whole sign-off of the block after the admission change, from
synthesis, on the RTL of commit da2015a (the new RTL freeze) and the flow of
commit 28d0f9f. The macro timing and power rest on the kit's abstract,
typical-only views, so those figures are estimates.

Why the RTL changed
-------------------

With a fixed cap of 31 orders per port and epoch, eight saturated ports gave
248 orders in every 256 cycles, so over whole epochs the block issued 968.75
decisions per 1,000 cycles (review case S2). The bench had measured the rate
over each epoch's burst, which leaves the 8 idle cycles out. Each port now
takes 32 orders an epoch, and a new unit, ``rseq_admission``, caps an epoch
at 31 or 30 only when a waiting table access or the lag of the decision
stream needs more slots than are already reserved. The rule, the lag and
the slot grant are in the interface specification, section "Engine slots
and the port cap".

The first version of the rule counted the lag at the engine's issue. A
review of the change by a reader who had no part in it showed that an
egress stall of up to 9 cycles never stopped the engine, so the lag stayed
at -3 while the held decisions never drained (case A5), and that a grant in
a window's first cycle moved every later first decision by one cycle (A6).
The slot schedule model then found that an access granted on an empty root
could cap a second epoch (M1), and that a grant in a window's last cycles
did the same as A6 at the other end (M2). The lag is now counted at the
egress, the reserve adds the running window's free slots still ahead, the
slot of an access that displaces an order is scheduled, and free-slot
grants stop in a window's first cycle and its last 8. The bench then found
that the specification counted the decision's window one cycle later than
the RTL (B1), and the text was corrected.

Bench figures at saturation, from the testbench runs of commit 79dc3bd (see
the review table for every case):

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - 8 whole saturated epochs, no table access
     - 2,048 decisions in 2,048 cycles, 1000 a kcycle, first decisions 12
       cycles after each close
   * - one table access at 5 points of an epoch
     - answered at most 532 cycles after an idle engine would, one epoch at
       31
   * - table accesses back to back
     - caps 31 and 32 in turn, 8 accesses in each capped window
   * - egress stall of 3, 20 and 40 cycles
     - lag 0, 17 and 37; first decisions 15 for good, 32 32 16 12, and
       52 52 36 20 12 cycles after the closes
   * - table write during a 3,000-cycle egress stall
     - answered in 16 cycles

First sign-off run
------------------

The flow ran from synthesis to GDS on commit da2015a's RTL with the
balanced scan chains, with no overflow at global routing and 0 router
violations. Sign-off read::

    FAIL  electrical   16 of 19 items passed, 698 s
            fail slew/func/FF: 7 pins over; worst _57276_/B 0.3224 ns (at most 0.32), _57277_/A2 0.3223 ns (at most 0.32)
    SIGNOFF FAIL rseq (not signed off): 27 passed; failed: electrical

The seven pins hang on one net of 78 loads in the merge root
(``net5306``), driven by an SLVT BUFx10 that placement repair had put in.
Global routing had estimated its slew under the flow's margin of 10%, and
detailed routing added up to 13%. The ECO stage swaps a slew driver to its
SLVT twin, but this one was SLVT already, so the stage left it.

The fix is a hook before detailed routing (``flow/scripts/route_prepare.tcl``)
that repairs slews and caps once more against global-route parasitics, at a
margin of 20%, legalizes the new buffers and reroutes their nets globally.
It put 7 buffers into 5 nets, and only routing and the stages after it ran
again.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - before (b33fac0, cap 31)
     - first run (da2015a)
     - final (28d0f9f)
   * - decisions per 1,000 cycles over whole saturated epochs
     - 968.75 (1000 over each burst)
     - 1000
     - 1000
   * - close to first decision (cycles)
     - 12
     - 12
     - 12
   * - setup WNS at SS (ps)
     - +27.4
     - +17.2
     - +20.6
   * - hold WNS at FF (ps)
     - +2.52
     - +5.06
     - +3.50
   * - pin slew at FF (ps, limit 320)
     - 279.4
     - 322.4
     - 304.2
   * - cells after synthesis, placed and routed
     - 42,900 and 52,150
     - 44,145 and 53,673
     - 44,145 and 53,680
   * - die area (um2, goal 24,600)
     - 24,324.6
     - 24,466.4
     - 24,466.4
   * - core-clock scan chains (flops)
     - 218 to 384, mean 292.5
     - 292 to 297, mean 295.0
     - 292 to 297, mean 295.0
   * - static IR drop, VDD and VSS
     - 1.72%, 1.72%
     - 1.72%
     - 1.72%, 1.72%
   * - power at the workload
     - 101.3 mW
     - 102.4 mW
     - 102.4 mW

The die grew by 0.6% with the admission unit and the wider lane counters.
The scan chains are within 1% of their mean after the regions were given
their chains before bisection. The database after the tree holds 7,396 HB
hold cells; the repair's printed count restarts whenever it backs out a
buffer, as the run record "Sign-off with the new power grid" explains.

The second run read::

    PASS  electrical   19 of 19 items passed, 613 s
    PASS  ir           2 of 2 items passed, 1614 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS rseq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the figures written to ``runs/signoff.csv`` (``--record``). The worst
pin slew is 304.2 ps at FF, the worst drop 1.724% on VDD at the lane 0 ring
and 1.722% on VSS, the clock-pin slew 48.8 ps and the port-register skew
35.0 ps. The project's own scripts passed on the same block: the four-state
run, the scan shift through all 40 chains (11,600 flops), and every
implementation target, among them the macro read paths (1,056 pins, each
through buffers and inverters to one flop) and the chain balance (+0.7% and
-1.0% of the mean), each with its bad-input case failing.

Not checked, and weak points
----------------------------

- Hold at FF is +3.50 ps. No flat timing of a chip with this block has
  been run.
- The hardware's start-of-epoch hold is checked by the bench's assertion at
  every saturated opening and not by the epoch model, which holds the
  engine too and did not finish with the hardware's hold.
- The grant blackouts at a window's first and last cycles are checked by
  the slot schedule model only, because the cycle in which an access reaches
  the engine is not seen at the ports.
- The drop analysis counts each macro at the kit's Liberty power with the
  specification's 1.5 mW added.
