Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who read only the requirements and the plan. Each worked concrete cases
and reported faults with a failing case. A second reading of the plan and
the requirements added cases S1 to S6. The table keeps each case, its
severity, the fix or the reason for none, and the bench run or flow run that
covers it. Run names are the testbench's ``+test=`` names. The power grid
was changed after the full sign-off pass. That change was reviewed by a
reader who had no part in it, from the requirements, the plan, the grid and
bump scripts and the kit's rules, with the same aim (cases P1 to P3).

Case S2 was reopened, and the admission was changed so that each port takes
32 orders an epoch. The plan's reading of that change gave cases A1 to A4. A
reader with no part in the change then worked cases through the
specification and the RTL, with runs of a bench of its own, and found cases
A5 to A8. The slot schedule model found M1 and M2, and the testbench B1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - row
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - All 8 ports send 32 orders an epoch. Five table writes or five cycles
       of egress stall in one epoch push every later first decision to
       close + 17, and the lag never drains.
     - serious
     - First fixed with a cap of 31 and at most 8 table slots an epoch. That
       cap was replaced under S2 by a cap of 32 that drops to 31 or 30 only
       when table accesses or the lag need slots, and a latency bound of 14
       cycles in the worst case.
     - ``slots``
   * - R2
     - A port at its cap holds an order stamped 0xD0 across a close. It is
       accepted at cycle 2 of the next epoch with key 0xD0, and every later
       order of that port in the epoch is flagged and rejected.
     - serious
     - A held order takes the port's running key without a flag, and the
       running key restarts at every close.
     - ``held``
   * - R3
     - An egress stall leaves epoch E in the tree while the first order of
       E+2 arrives with the same parity, and it is merged ahead of the rest
       of E.
     - serious
     - ``ing_ready`` stays low while an epoch two before the open one is
       still inside, so the block holds at most two epochs.
     - ``two_epochs``
   * - R4
     - Leaf buffers sized by ``MERGE_DEPTH`` starve at depth 2 when one port
       holds the smallest keys, and the next first decision comes at close +
       28 or later.
     - serious
     - Leaf buffers have a fixed depth of 4, and ``MERGE_DEPTH`` sizes only
       the 7 node buffers.
     - ``workload``
   * - R5
     - A limit write at write-back misses the order right behind it, and the
       order four behind reads the single-port bank at the edge of the
       write.
     - serious
     - A limit or price access uses its macro at the slot's own read edge.
       Only account state goes through write-back and forwarding.
     - ``tables``
   * - R6
     - Toggle handshakes misfire when only one domain is reset, and repeat a
       stale table write or complete a request before it has run.
     - serious
     - Four-phase level handshakes. The AXI side answers SLVERR while the
       core is in reset, and the core ignores requests while the AXI reset is
       asserted.
     - ``resets_core``, ``resets_axi``
   * - R7
     - A BIST start with traffic present corrupts orders and sends March
       data out as decisions.
     - serious
     - A start is accepted only while the engine is disabled and the
       datapath is empty. The end of a run clears the rings, the tree and
       the pipeline.
     - ``mbist``
   * - R8
     - With one feed point per bump the static drop at about 2 W/mm2 is
       about 3.4%, against 2.5%.
     - serious
     - Each bump is fed over its pad's footprint on the M9 straps, the grid
       is sized for about 2%, and the bump pitch goes into the integration
       notes.
     - sign-off ``ir``
   * - R9
     - The first ``time_base`` value after reset raises a false close in
       mid-epoch.
     - minor
     - The first value after a core reset sets the epoch without a close, and
       ready rises only after it.
     - ``resets_core``, ``resets_axi``
   * - R10
     - The out-of-order flag has no room in the 64-bit ring word.
     - minor
     - The ring word replaces the descriptor's stamp epoch bits with the
       2-bit ingress status.
     - ``held``
   * - R11
     - The single-port macros have no write mask.
     - minor
     - The mask test runs on the twelve register files only.
     - ``mbist``, ``mbist_faults``
   * - R12
     - A region of 736 flops cut 45-55% can give a chain of 405.
     - minor
     - Chains are allotted to regions by flop count and cut into equal
       lengths along placement order.
     - scan chain check and shift simulation
   * - R13
     - A ring of banks cannot face the loop, because every macro has its
       pins on one edge.
     - minor
     - Two facing columns of banks, MY west of the loop and R0 east, with
       the farthest pins 65 to 70 um from the loop.
     - placed timing of the bank paths
   * - R14
     - ``MERGE_DEPTH`` chosen to come near a cell count is padding.
     - not changed
     - The requirements plan the depth at 4 and accept 2 to 8. Deeper node
       buffers let the tree run ahead of a slow subtree and prefetch more of
       the next epoch.
     - run records of the depths tried
   * - S1
     - Port 0 reaches its cap by cycle 40 of epoch N, so order X stamped 41
       waits. An egress stall holds ready low until cycle 80 of N+1. X is
       taken for an order of N+1 (41 is not above 80), sets the running key
       to 41, and the next order Y, stamped 5 in N+1, is rejected.
     - serious
     - The descriptor carries bits 9 and 8 of the time base at stamping
       (``stamp_epoch``). A stamp from another epoch takes the running key
       without a flag. A hold of four epochs or more aliases and is listed
       in the specification.
     - ``held``
   * - S2
     - With the cap of 31, eight saturated ports give at most 968.75
       decisions per 1,000 cycles, against one decision per cycle. A figure
       taken over each epoch's burst hides the 8 idle cycles.
     - serious
     - First recorded as not changed, then reopened. Each port takes 32
       orders an epoch, and the cap drops to 31 or 30 only when a waiting
       table access or the lag needs more slots than are already reserved.
       The rate is measured over 8 whole saturated epochs.
     - ``workload``; the block of the new RTL signed off from a clean
       checkout (run record "Release 1.0")
   * - S3
     - A table access waits for a slot. An AXI reset alone clears the
       request, the master issues read B, and the old access's answer is
       returned as B's data.
     - serious
     - The core finishes an access that it has started without answering it
       when it sees the AXI reset, and keeps a busy level high until then.
       The AXI side takes no new access while busy is high.
     - ``resets_axi``
   * - S4
     - After an accepted BIST start, software sets ``ENABLE`` and writes
       tables. The writes are lost, and orders read March data from the
       rings.
     - serious
     - From an accepted start until the clear at its end, ``ENABLE`` reads 0
       and cannot be set, table accesses and writes of 1 to ``ENABLE`` are
       answered SLVERR, and ``ing_ready`` stays low.
     - ``mbist``
   * - S5
     - Rate tokens have no refill, and a software write of the whole account
       word to add tokens erases a position update made in between.
     - serious
     - Tokens refill once per epoch in the loop, from the limits, with the
       epoch of the last refill in the account word. Account writes carry a
       field mask that the loop merges.
     - ``tables``
   * - S6
     - The skew between the ``clk`` and ``aclk`` pins is in no constraint, so
       a crossing that closes in the block can fail hold in the chip.
     - serious
     - The integration notes bound the pin skew at 20 ps, and the
       constraints add it to the uncertainty of every path between the
       clocks in both directions.
     - sign-off ``timing`` in every mode
   * - P1
     - The block is judged against the whole 2.5% drop from ideal bumps.
       At 2.4% it would pass and leave 0.7 mV for the bumps, pads and the
       chip's grid, 44 mOhm at the 16 mA of each VDD bump.
     - serious
     - The block takes 2.0% from the bumps and leaves 0.5% to the chip.
       Sign-off holds the block's share as a goal on its drop figure.
     - sign-off ``ir`` and ``goals``
   * - P2
     - The plan puts supply pins on M8, but the grid has pins on M9 only and
       the abstract blocks M8 over the whole block, so a chip M8 strap would
       reach no pin.
     - minor
     - The plan and the integration notes say that the pins are the M9
       straps and that the chip runs no M8 over the block.
     - integration notes, Power
   * - P3
     - A chip M9 strap of 1.6 um over a 1.4 um pin leaves exactly the 1 um
       that long M9 shapes need to the next strap of the other rail, and a
       wider or shifted strap breaks M9.S.8.
     - minor
     - The integration notes limit chip straps over the block to 1.4 um,
       centred on the pins.
     - integration notes, Power
   * - A1
     - At saturation the epoch two before is still in the tree at every
       opening. A lane that lowers ready only after it sees the close takes
       an order in cycles 0 to 2 whose parity matches the draining epoch.
     - serious
     - The hold is decided ahead of the boundary with the rest of ready, for
       the epoch that the next cycle shows. At saturation it holds every
       port for the first 8 cycles of each epoch.
     - assertion at every opening in ``workload``, ``slots`` and
       ``admission``
   * - A2
     - After a 20-cycle stall at saturation, 8 table accesses a window fill
       every capped window, and the lag stays for as long as they go on.
     - serious
     - While the stream is behind, the cap is 30 and table accesses take at
       most half of a window's free slots.
     - ``slots`` (30-cycle stall under table traffic)
   * - A3
     - An access arriving in epoch E caps E+1, still waits at E+2's opening
       and caps E+2 too, so one access costs 16 orders.
     - serious
     - An epoch is capped only when the need exceeds the reserve, which
       counts the free slots of capped epochs whose windows are still to
       come.
     - ``admission`` (one access at five points of an epoch)
   * - A4
     - A price write during a 3,000-cycle egress stall at saturation finds
       no room in any full window and waits for about 3,400 cycles.
     - serious
     - An access is also granted in any cycle in which the root issues no
       order, egress stalls included.
     - ``admission`` (answered in 16 cycles during a 3,000-cycle stall)
   * - A5
     - An egress stall of 1 to 9 cycles at saturation never stops the engine,
       so the lag counted at the issue stays at -3 while the decisions held
       in the egress buffer never drain, and every later first decision comes
       up to 9 cycles late.
     - serious
     - The lag is counted at the egress, against the decisions taken there,
       with the window from cycle 15 after the close.
     - ``slots`` (stalls of 3, 20 and 40 cycles)
   * - A6
     - An access granted in a window's first cycle is judged against the old
       window and counted in the new full one, and every later first
       decision comes one cycle late.
     - minor
     - No free-slot grant in a window's first cycle, and slots still due at
       a window's start come off its free slots.
     - slot schedule model (the grant's cycle is not seen at the ports)
   * - A7
     - The specification started the window in cycle 7, and the RTL counted
       its first slot in cycle 8.
     - minor
     - The window is defined at the egress from cycle 15, and the RTL counts
       its first slot in cycle 16, where the registered decision pulse shows
       the handshake of cycle 15.
     - ``slots``, ``admission``
   * - A8
     - The specification's examples gave a start-of-epoch hold of 3 to 6
       cycles and a lag of about 17 after a 20-cycle stall, and the runs
       gave 8 cycles and 11 with the issue-side lag.
     - minor
     - The examples were rewritten from runs of the final rule (a 20-cycle
       stall leaves a lag of 17 and two epochs at 30).
     - ``slots``
   * - M1
     - An access granted on an empty root delays the order that reaches the
       root in the slot's cycle. That reads as lag and caps a second epoch at
       30.
     - moderate
     - The engine reports the displaced order, and the slot is scheduled
       like a free-slot grant.
     - slot schedule model, ``resets_core`` (an access one cycle before the
       first order, on seeds whose clock phase lets it land there)
   * - M2
     - A free-slot grant in a window's last cycles passes at the egress in
       the next window and moves every later full window by one slot.
     - moderate
     - No free-slot grant in the last 8 cycles of a window, the distance from
       grant to egress.
     - slot schedule model (the grant's cycle is not seen at the ports)
   * - B1
     - With the egress stalled from cycle 221 to 256, the bench expected a
       cap of 30 and the RTL gave 32, because the RTL takes the lag after
       egress cycle 249 and the window from 250, and the specification said
       251.
     - minor
     - The specification now states the RTL's accounting, in which the lag
       and the window meet at the same cycle.
     - ``admission`` (directed decision case)
