Jambi-RSEQ design plan
======================

Jambi-RSEQ is the risk sequencer of the broker gateway ASIC. It sits behind
the eight session parsers, batches their order descriptors into 256-cycle
epochs, merges every closed epoch into one deterministic sequence and checks
each order against its account in a one-cycle loop. It is one hardened block
in ASAP7 at 800 MHz, about 50,000 standard cells and 17 SRAM macros, with
full scan, clock gating and a memory BIST. The ports, registers and the
behaviour seen from outside are in the interface specification
(Jambi-RSEQ interface). This page is the plan behind them: clocks, pipeline,
units, memories, floorplan, power and test.

Clocks and resets
-----------------

``core_clk`` runs at 1.25 ns on ``clk``. ``axi_clk`` runs at 2.5 ns on
``aclk``, divided from the core clock by the chip's clock controller, with
rising edges aligned to every second core edge. Every transfer between the
two domains is therefore synchronous and is timed at 1.25 ns without an
exception. Because a one-cycle core pulse can fall between two AXI edges,
requests and answers cross as four-phase level handshakes.

The chip's clock controller must hold the skew between the ``clk`` and
``aclk`` pins of the block within 20 ps. The constraints add that skew to the
clock uncertainty of every path between the domains, in both directions, so
a crossing that closes in the block also closes in the chip.

Both resets are synchronous inputs, each registered once in its own domain
before it fans out. Only the port handshake flops also read the reset pin:
``ing_ready``, ``egr_valid`` and the AXI slave's three ready and two response
valid flops clear on the pin in their D logic, so they fall at the first edge
that samples their reset low and stay driven from flops. Each side sees the other's reset as a registered flag:
the AXI slave answers SLVERR while the core is in reset, and the core ignores
requests while the AXI side is in reset. After an AXI reset, the core finishes
a table access that it had already started without answering it, and keeps a
busy level high until it has, so the slave never takes an old answer for a
new request.

The BIST input muxes of all 17 macros are selected by one register in the
BIST controller, ``bist_active``. The ``func`` constraints hold it at 0 and
the ``mbist`` constraints at 1, so functional timing closes with the BIST
paths cut. ``shift`` holds ``scan_en`` and ``test_mode`` at 1.

Pipeline
--------

Cycle 0 is the first cycle in which ``time_base`` shows the new epoch at the
pin. The worst case for the close-to-decision latency is an order accepted
in the last cycle of the closing epoch that holds the epoch's smallest key,
because the tree must wait for it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - stage
   * - 0
     - the order enters its lane's input register
   * - 1
     - ``time_base`` register shows the new epoch; the ring write; the read
       address for that entry
   * - 2
     - epoch close register, sent to the lanes and the tree; the epoch buffer
       latches the read
   * - 3
     - read-data first flop in the lane (no logic between macro and flop)
   * - 4
     - leaf buffer
   * - 5 to 7
     - merge levels 1, 2 and the root
   * - 8
     - engine issue: bank, index and address registers beside each macro;
       first half of the notional multiply
   * - 9
     - macros latch the addresses
   * - 10
     - read-data first flops beside each macro
   * - 11
     - forwarding of distances 2 to 4, bank select and operands registered
       beside the loop; collar result; second half of the notional multiply
   * - 12
     - check-and-update loop: forwarding mux of distance 1, position,
       notional and token checks, new state
   * - 13
     - write-back to the account bank; decision word with sequence number
   * - 14
     - egress register (the egress buffer is bypassed when empty)

That is 14 cycles against the 16 allowed, and 12 when every head was
prefetched. The lanes as built register the key before the ring write, so the
ring write lands at edge 2. To make up for it, an entry whose ring is empty
and has no read in flight skips the macro and goes straight into the leaf
buffer, so the worst-case order reaches the leaf at edge 2 and the root at
edge 5. The root holds a closed epoch for 3 cycles so that its entries leave
as one burst. The workload run measures 12 cycles from the close to the
first decision at the egress. The loop at edge 12 is the only single-cycle recurrence. An
order's write-back is latched by its bank at edge 13, and the read of an
order four slots behind is latched at the same edge, so results are forwarded
at distances 1 to 4 and the engine never relies on a macro's read-during-write
behaviour.

Units
-----

Every unit is in the core domain except the AXI slave. All core registers use
the registered core reset, which is synchronous and active low inside the
block (``rst_n`` on every unit below is that registered copy); the port
handshake flops read the pin as well.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - module
     - job
     - memories
   * - ``rseq_timebase``
     - registers ``time_base``, raises the close when bits 31:8 change
     -
   * - ``rseq_ingress`` (x8)
     - input register, ready, key and status, ring writes and reads, leaf
       buffer of 4 entries
     - one ``rseq_sram_2p64x64``
   * - ``rseq_merge_tree``
     - three levels of ``rseq_merge_node`` (7 nodes), epoch tracking,
       admission, closed-epoch gate at the root
     -
   * - ``rseq_merge_node``
     - two-input merge with an output buffer of ``MERGE_DEPTH`` entries
     -
   * - ``rseq_admission``
     - orders per epoch, slot schedule and lag, free slots of the running
       window, port cap of each epoch
     -
   * - ``rseq_risk_engine``
     - slot grant and insertion, notional, bank reads, collar,
       check-and-update loop with forwarding, write-back
     - four ``rseq_sram_2p128x64``, four ``rseq_sram_1p128x64``, one
       ``rseq_sram_1p256x32``
   * - ``rseq_sequencer``
     - sequence number, decision word, egress buffer of 16 entries, egress
       register, issue credit
     -
   * - ``rseq_axi_slave``
     - AXI4-Lite protocol in the ``aclk`` domain
     -
   * - ``rseq_csr``
     - registers, counters, table access requests, BIST start checks
     -
   * - ``rseq_mbist_ctrl``
     - March C- sequence, broadcast to every wrapper, results
     -
   * - ``rseq_sram_*``
     - wrapper of one macro: BIST input mux, read-data first flop, comparator
     - one macro

Shared types are in ``rseq_pkg``. A ring word (``ring_word_t``, 64 bits) is
the descriptor with ``stamp_epoch`` replaced by the 2-bit ingress status and
``stamp`` replaced by the key. A merge entry (``merge_entry_t``, 68 bits) adds
the port number and the epoch parity. The BIST command (``bist_cmd_t``) is the
controller's broadcast to the wrappers.

Unit connections
~~~~~~~~~~~~~~~~

The time base feeds every lane and the tree with ``tb_epoch[23:0]``,
``tb_stamp[7:0]`` (the pin value of the previous cycle), ``tb_valid`` and a
one-cycle ``epoch_close``.

Each lane hands its leaf buffer's head to the tree as a valid/ready stream of
merge entries, with ``leaf_done[1:0]``, one bit per epoch parity, high when
that parity's epoch is closed and the lane holds none of its entries. Nodes
pass the same stream and done bits upwards. The tree returns ``admit`` to the
lanes, low while an epoch two before the open one is still in the block.

The root gives the engine ``mrg_valid``, ``mrg_entry`` and ``mrg_epoch[7:0]``
(the low bits of the entry's epoch number), only for entries of closed
epochs, and takes ``mrg_ready`` from the engine, which is driven by a flop.

The admission unit counts the orders that the lanes accept in each epoch,
the decisions that the sequencer hands to the egress (its registered
``decision`` pulse) and the table accesses granted free slots. It gives the
lanes ``port_cap[5:0]``, the cap of the open epoch, and the engine
``room_free``, high while the running window has a free slot left for a table
access. The engine returns ``room_grant`` (an access granted a free slot) and
``table_waiting``. The cap rule, the lag and the slot grant are specified in
the interface specification.

The engine takes table requests from the registers as a level ``tbl_req``
with ``tbl_write``, ``tbl_table[1:0]``, ``tbl_index[8:0]``,
``tbl_wdata[63:0]`` and ``tbl_fields[2:0]``, held until the engine answers
with a one-cycle ``tbl_ack`` and ``tbl_rdata[63:0]``. It passes each result
to the sequencer with the reject code and the entry, and the sequencer returns
the credit that lets the engine issue only while the egress buffer has room
for every order in flight. The loop itself never stalls.

The AXI slave passes each access to the registers as a four-phase handshake:
``req`` with ``req_write``, ``req_addr``, ``req_wdata`` and ``req_wstrb``,
answered by ``ack`` with ``ack_error`` and ``ack_rdata``. It also takes the
core reset flag and the core's busy level, and gives its own reset flag.

The BIST controller drives ``bist_active`` and one registered copy of the
command for each group of wrappers (the eight lanes, and the engine's nine
macros), and collects 17 fail bits.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 24 8 20 30

   * - use
     - macro
     - count
     - size (um)
     - pins
   * - epoch buffer
     - ``fakeregfile_64x64``
     - 8
     - 8.36 x 28.0
     - read and write ports on one edge, M4
   * - account state
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - one edge, M4
   * - limits
     - ``fakeram7_128x64``
     - 4
     - 16.72 x 21.6
     - one edge, M4
   * - reference price
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - one edge, M4

The kit's views of these macros are abstract and typical only. Their timing
carries a 10% derate, and every figure that rests on them is an estimate.
The kit ships no usable simulation model, so the project has its own in
``rtl/models``: reads are registered in the macro (data after the read clock
edge), a read and a write of one address at one edge return the old word,
and the register files honour ``wmask_in`` bit by bit. The engine never reads
an address at the edge where it writes it, so the design does not depend on
that choice.

Accounts are spread over the banks by ``account[1:0]``, the row is
``account[8:2]``, and the limit banks are indexed alike.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - unit
     - flops (estimate)
     - cells (estimate)
   * - ingress lanes with 4-entry leaf buffers
     - 4,300
     - 11,000
   * - merge nodes at ``MERGE_DEPTH`` = 4
     - 1,900
     - 6,000
   * - risk engine
     - 1,500
     - 12,000
   * - sequencer and egress buffer
     - 1,700
     - 5,000
   * - registers, AXI, time base
     - 700
     - 4,000
   * - BIST controller and wrappers
     - 300
     - 5,000
   * - total at ``MERGE_DEPTH`` = 4
     - 10,400
     - 43,000

Each step of ``MERGE_DEPTH`` moves about 480 flops and 1,200 cells. It is set
within 2 to 8 after the first synthesis to come nearest 50,000 cells; the
depths tried and their cell counts are in the run records.

Floorplan
---------

The block is a rectangle with the west edge as its long side. At 52%
starting utilization, about 8,000 um2 of cells and 4,800 um2 of macros give a
core of about 25,000 um2. The first synthesis sets the outline.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - region
     - contents
   * - west strip, about 12 um
     - the input registers and ready flops of the 8 lanes, each lane on its
       own eighth of the west edge
   * - west third
     - the 8 epoch buffers in two staggered columns of four, each beside its
       lane with its pins towards the lane's logic; level-1 nodes between
       lane pairs
   * - middle
     - merge level 2 and the root, then the check loop at the centre
   * - around the loop
     - the 4 account and 4 limit banks in two facing columns, MY west of the
       loop and R0 east of it, so the farthest pins are about 65 to 70 um from
       the loop; the price memory beside the collar logic
   * - east strip
     - sequencer, egress buffer and egress register
   * - south
     - time base register, AXI slave and registers; clock and reset pins in
       the middle
   * - north
     - scan and BIST pins, BIST controller

Macros are placed by a script that finds them by query, in R0 or MY only, on
the placement grid, with halos for the BIST muxes and first flops at their
pins, and with rows under short gaps blocked.

Power and clock
---------------

Routing uses M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps over the
logic, M5 straps across each macro's M4 supply pins, M7 straps, and M8 and M9
straps. The block's supply pins are its M9 straps, and the chip's M9 grid
lands on them. The M8 and M9 straps are 1.4 um wide and stand every 5 um, a
fifth of the chip's pitch and in phase with it, so every chip strap lands on
one of ours. Over the block the chip has no M8 of its own. The
kit's M8 and M9 are as resistive as M7 (0.4 ohm per square), and with one
1.6 um strap per rail at the chip's pitch the drop from the bumps was 6.2%,
almost all of it in those two layers.

The specification's drop limit of 2.5% on each rail is shared with the chip,
because the two drops add. The block takes 2.0%, judged from the chip's bumps,
and leaves 0.5% to the bumps, their pads and the chip's grid. At the 16 mA
that each VDD bump carries, that share allows about 200 mOhm a bump.
The analysis takes each macro's power from the kit's typical Liberty (2.3 to
4.4 mW at the workload) and adds the specification's estimate of 1.5 mW, so
it counts 3.8 to 5.9 mW a macro and the block at about 4 W/mm2, which is
pessimistic against the 1.5 mW that the specification assumes. Each bump's
pad joins every strap of its rail under it, and is fed as points over the
pad's footprint on those M9 straps. The bump pitch that this assumes, 50 um
per rail at most, is in the integration notes.

The core clock enters at the south middle and is built as one tree with its
wire on M5. The tree's nets above the leaf level are routed at double
spacing on M4 to M7. The macros' clock pins are hung on the register tree after it is
built, each macro on a leaf buffer of its own, driven from the net that feeds
the nearest register leaf. Registers on port paths sit within 5% of the period of the mean
arrival. The AXI tree is small, and its insertion delay is matched to the
core tree's so that the crossings need little hold repair. SLVT cells stay
under 35% of all cells, and LVT is the default.

Test
----

Scan is inserted after synthesis. Every flop becomes a scan flop, and the
clock gates that synthesis infers use the ICG cell with its test enable on
``scan_en``. There are 40 chains of at most 400 flops, stitched by placement
and split by clock domain, so no lockup latch is needed. Min-cut partitioning
of the placed flops and macros (Dutt and Deng, "A Probability-Based Approach
to VLSI Circuit Partitioning") forms the regions. Its bisections balance only
to 45-55%, so chains are allotted to regions by flop count and each region is
cut into equal chains along placement order. Once the clock tree is built,
the chains of each region share its flops out again at the same lengths.
The flops that hang on one leaf buffer or clock gate follow each other, so
that most hops see no skew, and the hops between leaves are chosen by wire
length and by the hold that the clock paths below their common cell take
away.

The BIST controller runs March C- with four data backgrounds on all 17
macros at once and a write-mask test on the register files. The price memory
of 256 words bounds the run at 2,560 cycles a background.

Protocol models
---------------

Three Murphi models are checked by rumur under ``make model`` (outside CI).
Each check must finish within five minutes on 4 threads. The epoch model's
drain check, a liveness property, takes most of its run, so ``make model``
cuts the model in two: the safety checks at full size without it, and the
drain check with an engine of one entry. The figures below are from one
``make model`` run beside the main flow, in which every model passed.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time
   * - ``epoch_merge``, safety checks
     - 2 ports, keys 0 and 1, cap 2, ring 4, one merge node of 2, engine of 2
     - 6,903,564
     - 83 s
   * - ``epoch_merge``, drain check
     - the same with an engine of 1
     - 4,750,552
     - 176 s
   * - ``engine_pipeline``
     - 2 accounts, every edge of the pipeline table
     - 6,378,702
     - 222 s
   * - ``slot_schedule``
     - 2 ports, cap 3, epoch of 6 cycles, egress buffer of 4
     - 232,679
     - 3 s

Epoch and merge
~~~~~~~~~~~~~~~

``model/epoch_merge.m`` covers the epoch and merge protocol at the smallest
size at which requests collide. A ring of 4 holds two full epochs of 2, as
64 holds two of 32. Time advances with closes, descriptors are held across
closes, and every entry carries one parity bit. It checks order (epoch, key,
port, arrival), that no entry is lost, doubled or given another epoch, that
no parity aliases, and that the block can always drain.

The cap is fixed at its full value. A lower cap adds nothing to safety,
because a port may always offer fewer orders than its cap, so the model
already covers it. The start-of-epoch hold in the model also waits for the
engine, is decided at the close, and ready keeps a ring-full term. The
hardware holds only the lanes and the tree, decides the hold ahead of the
close and has no ring-full term. A model with the hardware's hold did not
finish within the time-out, even with time stopped while the engine holds an
entry two closes old or one epoch older than the tree, so the hardware's
hold is covered by the bench assertion at every opening and not by the
model. The drain check is made only with an engine of one entry. The model also leaves out
the inner tree levels, cycle timing and the latency budget, the registered
ring read, the ingress status bits, the alias of ``stamp_epoch`` after four
closes, table slots, resets and BIST, and it stops time while an entry is
three closes old.

Engine pipeline
~~~~~~~~~~~~~~~

``model/engine_pipeline.m`` follows the pipeline table edge by edge with 2
accounts, forwarding at distances 1 to 4, account-state slots with field
masks through the loop and limit writes at the slot's read edge. A read of a
word written at the same edge returns undefined data, and using it is an
error. Each slot checks at the loop that it sees exactly the state and limits
that the sequence gives. Refill, notional, the collar, reject codes, banks,
the egress credit and resets are left out, and the account state is a small
counter with a version bit. Removing any one bypass, merging the field mask
before the loop or moving the limit write to write-back each fails it.

Slots, lag and cap
~~~~~~~~~~~~~~~~~~

``model/slot_schedule.m`` runs the admission rule cycle by cycle. The closed
epoch reaches the root in cycle 1 or 2, an issued order can leave the egress
in the next cycle, and a slot granted in cycle t reaches the egress in cycle
t + 2, so the window starts in cycle 4 and the grant blackout covers the
window's first cycle and its last 2. The credit lets the engine issue only
while the egress register and buffer (4 places) have room for every order in
flight, with the registered ``issue_ok`` and ``mrg_ready`` of the hardware.
The egress stall and the arrival of table accesses, one at a time, are free
choices in every cycle. The lag is counted at the egress, the reserve adds the
free slots of the running window still ahead, slots still due at a window's
start come off its free slots, and an access granted on an empty root that
then displaces an order is booked as a scheduled slot.

.. list-table::
   :header-rows: 1

   * - check
     - bound
   * - egress buffer never overflows
     - 4 decisions
   * - wait of an access that arrives while the lag is not above 0 and sees no stall
     - 17 cycles (2 epochs and 5 cycles)
   * - lag
     - at most 16 slots (2 epochs and the buffer)
   * - lead of the stream over its schedule
     - at most 3 slots
   * - lag after the last stall
     - gone within 5 closes
   * - capped epochs with no access and no stall
     - none
   * - capped epochs for one access
     - one

Every bound fails when it is lowered by one, and the credit overflows the
buffer when it allows one more order in flight. The wait bound does not
apply under a stall,
where the root is idle and an access is granted at once, or while the
stream is behind, where accesses get only half of the free slots. The model
leaves out the merge tree (an epoch's orders reach the root together), the
lanes' hold (an epoch takes orders only when the one two before has left the
root) and the orders' contents.

Choices made for the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A limit or price write happens at the slot's read edge without a read, and a
same-edge read is never used, because forwarding at distance 4 always
overrides it. In ``engine_pipeline`` an account-state read slot writes back
the word it read and so is a forwarding source. In the RTL a read slot
neither writes back nor forwards, and the forwarding match skips it. The
model has not been run with the RTL's choice. In ``slot_schedule`` the window
starts one cycle after the latest first decision of an undisturbed epoch, as
cycle 15 does in the hardware, and the observers that judge a capped epoch
restart only at an opening with no lag, no stall in its last cycle, the
credit free and no access waiting or granted.

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - fix
   * - A lane's done bit for a parity falls at the close that opens epoch n
       while epoch n-2 of that parity still drains, and the tree deadlocks.
     - The tree judges a parity closed from its own epoch tracking, never
       from the close pulse alone.
   * - Ready for the first cycles of an epoch was computed for the old
       epoch, so an order of epoch n could enter while n-2 was inside.
     - Ready and the hold are decided for the epoch of the cycle in which
       they apply, ahead of the close.
   * - Epoch tracking in a few bits aliases after a long stall.
     - The tree tracks its oldest epoch with the full 24-bit epoch number.
   * - An access granted while the root is empty makes the order that
       reaches the root in the slot's cycle wait, which read as lag and
       capped a second epoch at 30.
     - Such a slot is booked as a scheduled slot, and the lag is counted at
       the egress.
   * - A free-slot grant in a window's last cycles passes in the next
       window, and every later full window slips by one slot. With the lag
       at the egress and no blackout at the end of the window, an access
       arriving at the cap decision after such a grant waited past its bound.
     - No free-slot grant in the last 8 cycles of a window, and slots still
       due at a window's start come off its free slots.
   * - A grant in a window's first cycle is lost to the counter restart, so
       the window serves one access more than its free slots and an epoch is
       capped with no access and no stall behind it.
     - No free-slot grant in the window's first cycle.

With the model at its present size, removing the displaced-order booking,
the carry of due slots or the free slots ahead from the reserve fails no
check. The window's one cycle of margin absorbs one displaced order, and the
decision comes early in the running window, so these parts are covered by
the bench and not by the model. Removing the half share of free slots while
the stream is behind leaves the lag unrecovered after 5 closes.
