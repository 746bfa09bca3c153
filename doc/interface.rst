Jambi-RSEQ interface
====================

Jambi-RSEQ takes order descriptors from eight session parsers, batches them
into 256-cycle epochs of the chip time base, merges each closed epoch into one
sequence ordered by arrival time and port, checks every order against its
account and emits one 96-bit decision per order. This page defines what is
seen at the ports and the registers. It is the reference for the testbench and
for the reference model, so every number that they need is given here once.

All times are in cycles of ``clk`` unless they are named as ``aclk`` cycles.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 800 MHz
   * - ``aclk``
     - in
     -
     - AXI clock, ``clk`` divided by two outside the block, rising edges
       aligned with every second rising edge of ``clk``
   * - ``rst_n``
     - in
     - ``clk``
     - core reset, active low, synchronous
   * - ``axi_aresetn``
     - in
     - ``aclk``
     - AXI reset, active low, synchronous
   * - ``time_base[31:0]``
     - in
     - ``clk``
     - chip time base, advances by one every ``clk`` cycle
   * - ``ing_valid[7:0]``
     - in
     - ``clk``
     - descriptor valid, one bit a port
   * - ``ing_ready[7:0]``
     - out
     - ``clk``
     - descriptor accepted when valid and ready are both high; driven by a
       flop
   * - ``ing_data[511:0]``
     - in
     - ``clk``
     - descriptors, port p in bits 64p+63 to 64p
   * - ``egr_valid``
     - out
     - ``clk``
     - decision valid, from a flop
   * - ``egr_ready``
     - in
     - ``clk``
     - decision taken when valid and ready are both high
   * - ``egr_data[95:0]``
     - out
     - ``clk``
     - decision word, from flops
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     - ``aclk``
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     - ``aclk``
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     - ``aclk``
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     - ``aclk``
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     - ``aclk``
     - AXI4-Lite read data
   * - ``bist_start``
     - in
     - ``clk``
     - memory BIST start request, acted on when it is high in a cycle after
       a cycle in which it was low
   * - ``bist_done``
     - out
     - ``clk``
     - high from the end of a BIST run until the next accepted start or
       core reset
   * - ``bist_pass``
     - out
     - ``clk``
     - high with ``bist_done`` when all 17 macros passed
   * - ``scan_en``
     - in
     - ``clk``
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - ``clk``
     - scan test mode, 0 in functional use; while it is 1 no macro is read
       or written and ``bist_start`` is ignored
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - ``clk``
     - scan chains, described in the scan chain description

The AXI port has no ``AWPROT`` or ``ARPROT``. Address bits 1 and 0 are
ignored.

Order descriptor
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 63:62
     - ``stamp_epoch``
     - bits 9 and 8 of ``time_base`` when the parser stamped the order
   * - 61:54
     - ``stamp``
     - bits 7 to 0 of ``time_base`` when the parser stamped the order
   * - 53:45
     - ``account``
     - account number, 0 to 511
   * - 44:37
     - ``instrument``
     - instrument number, 0 to 255
   * - 36
     - ``side``
     - 1 buy, 0 sell
   * - 35:20
     - ``quantity``
     - order quantity, 1 to 65535; 0 is malformed
   * - 19:0
     - ``price``
     - limit price in ticks

Epochs and ordering
-------------------

Epoch n is the window of cycles in which ``time_base[31:8]`` equals n. The
close of epoch n is the first cycle in which ``time_base`` shows epoch n+1 at
the pin. A descriptor belongs to the epoch shown by ``time_base`` in the cycle
in which it is accepted.

Each port keeps a running key, the largest key that it has given in the open
epoch, which is 0 at the start of every epoch. A descriptor accepted in
epoch n gets its key and its ingress status as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - condition
     - key
     - ingress status
   * - ``quantity`` is 0
     - as the rows below
     - malformed
   * - ``stamp_epoch`` differs from ``n[1:0]``, or ``stamp`` is above
       ``time_base[7:0]`` at acceptance (held from an earlier epoch)
     - the running key
     - in order
   * - otherwise, ``stamp`` at least the running key
     - ``stamp``, which becomes the running key
     - in order
   * - otherwise (stamped in this epoch below the running key)
     - the running key
     - out of order

Malformed takes precedence over out of order in the status, and a malformed
descriptor moves the running key like any other. Because a held order takes
the running key, an order held across one, two or three closes is never
flagged. A hold of four epochs or more aliases ``stamp_epoch``, and such an
order is then treated as stamped in the open epoch.

All decisions of epoch n leave the block before any decision of epoch n+1.
Within an epoch, decisions are ordered by key, and orders with equal keys by
port number, the smaller first. The order in which descriptors of different
ports arrive within an epoch never changes the sequence. The orders of one
port keep their arrival order, because their keys never fall.

Admission
---------

Each port accepts at most 32 descriptors per epoch, so eight saturated ports
fill all 256 engine slots of an epoch and the engine issues one decision in
every cycle, epoch after epoch. The cap of an epoch drops to 31, or to 30,
only when table accesses or a delayed decision stream need slots (see
`Engine slots and the port cap`_ below). ``ing_ready[p]`` is low in a cycle
when any of the following holds:

- the core is in reset, or ``CTRL.ENABLE`` is 0, or a memory BIST run or the
  clear after it is in progress;
- no ``time_base`` value has been loaded since the core reset ended (the first
  cycle after the reset);
- port p has accepted as many descriptors as the cap of the epoch of that
  cycle, or one fewer and was ready in the cycle before, whose acceptance is
  not yet counted;
- the epoch of that cycle is n and entries of epoch n-2 or older are still
  in the lanes or the merge tree (at most two epochs are ever held there; once an
  entry has left the tree it carries the low 8 bits of its epoch number, so it
  cannot be mistaken for another epoch's).

At saturation the last entries of epoch n-2 are still in the tree when epoch
n opens, so the last condition holds every port low for the first 8 cycles
of every epoch. Ready for the first 2 cycles of epoch n is decided in the last
2 cycles of epoch n-1 for epoch n, so the hold applies from the first cycle of
epoch n. The 32 descriptors of a port still fit easily in the rest of the epoch.
A lane never holds more than two epochs of 32 entries, so its ring of
64 entries cannot overflow. Ready rises at most 3 cycles after each of these
conditions ends, and at the earliest 2 cycles after the first ``time_base``
value following a core reset. A descriptor offered while ready is low waits,
as valid/ready requires.

Engine slots and the port cap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine takes one order or one table access in each cycle, and each order
gives one decision at the egress. The schedule of epoch n is its window: 256
consecutive cycles at the egress from cycle 15 after its close (cycle 0 is
the close, as below), with one slot for each order accepted in epoch n and
then one for each table access that takes a free slot of the window. The
rest of the 256 cycles are the window's free slots. A window starts in
cycle 15 because the first decision of an undisturbed epoch comes 12 to 14
cycles after its close.

The lag is the number of scheduled slots that have passed, less the
decisions taken at the egress (``egr_valid`` and ``egr_ready`` high) and the
table accesses that took free slots. It is 0 when the egress keeps to the
schedule and below 0 while it runs ahead, which is normal (by 3 slots at
saturation). It goes above 0 through egress backpressure and through table
accesses made while ``CTRL.ENABLE`` is 0, and a decision that waits in the egress buffer counts as late. The lag counts
slots, not the decisions still due, because at saturation the last decisions
of epoch n-1 are always still due about 12 cycles into epoch n+1.
``ADMISSION.LAG`` shows the lag while it is above 0, and stays at 2,047 for
a larger lag.

The cap of epoch n+1 is fixed in cycle 251 of epoch n (``time_base[7:0]``
at 251). The block sees the egress one cycle late, so the decision takes the
lag as it stands after the egress cycle 249 and counts the running window's
cycles from 250 on as still to come. It rests on two figures:

- the need, which is the lag when it is above 0, plus 1 if a table access is
  waiting for a slot in cycle 251;
- the reserve, which is the free slots still to come: 8 for each step of the
  cap of epoch n below 32 (its window has not started yet), and the free
  slots of the running window that lie ahead of its remaining scheduled
  slots (the window's cycles from 250 to its end, 270 at the latest, less
  the slots still scheduled in them).

If the need is at most the reserve, the cap is 32. Otherwise it is 30 while
the lag is above 0, and 31 when it is not. ``ADMISSION.CAP`` shows the cap of
the open epoch.

A table access is granted a slot when either of these holds:

- the running window has a free slot left for it. While the lag is above 0,
  table accesses take at most half of the window's free slots, rounded down,
  so the rest serve the recovery. A slot reaches the egress 8 cycles after
  its grant, so no access is granted this way in the first cycle or the last
  8 cycles of a window, and slots of the window before that are still due
  when a window starts come off its free slots;
- the merge root issues no order in the slot's cycle, because it is empty or
  egress backpressure holds it. Such a slot costs no order. A root that is
  empty when the slot is granted can fill in the slot's cycle. Its first
  order then waits one cycle, and the slot is added to the schedule like one
  granted from the free slots.

While ``CTRL.ENABLE`` is 0, an access takes the next cycle. A table access
that reaches the engine while every port is saturated and the lag is not
above 0 waits at most 2 x 256 + 20 = 532 cycles for its slot. The worst case
is an access that arrives just after the cap decision in cycle 251 of epoch
n: the cap of epoch n+1 stays 32, the cap of epoch n+2 drops to 31, and the
access takes the first free slot of that epoch's window, in cycle 15 after
its close. The access costs 8 orders, one capped epoch, and in cycle 251 of
epoch n+2 the reserve of 8 already covers it, so epoch n+3 is at 32 again.

Examples at saturation, with every port offering all the time:

- With no table access and no backpressure, every cap is 32 and the egress
  gives 1,000 decisions in every 1,000 cycles, the first of each epoch 12
  cycles after its close.
- With table accesses back to back, one always waits, and the caps go 31,
  32, 31, 32. Every capped window serves 8 accesses, 4 an epoch on average.
- Without table traffic, an egress stall of L cycles leaves a lag of L - 3.
  Up to 3 cycles it leaves no lag, and the first decisions stay up to 3
  cycles later, at most at cycle 15, for as long as the ports stay
  saturated. A 20-cycle stall
  leaves a lag of 17, so the next two epochs are capped at 30. The first
  decisions of the epochs after the stall come 32, 32, 16 and then 12 cycles
  after their closes. Every window of an epoch at 30 gives 16 slots to the
  recovery, or 8 under continuous table traffic, so a lag of L - 3 is gone
  after (L - 3) / 16 capped epochs, rounded up, after which the caps are 32
  again, or after at most (L - 3) / 8 under table traffic.
- During a long egress stall the tree fills and ready stays low. Table
  accesses are granted at once, because the root issues no order, and each
  is answered while the engine is otherwise idle.

Decision word
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 95:64
     - ``sequence``
     - decision number, 0 for the first decision after a core reset, then
       one more for every decision, wrapping at 2^32
   * - 63:60
     - ``code``
     - 0 accepted, else the reject code below
   * - 59:57
     - ``port``
     - ingress port of the order
   * - 56:48
     - ``account``
     - from the descriptor
   * - 47:40
     - ``instrument``
     - from the descriptor
   * - 39
     - ``side``
     - from the descriptor
   * - 38:23
     - ``quantity``
     - from the descriptor
   * - 22:3
     - ``price``
     - from the descriptor
   * - 2:0
     - ``epoch``
     - bits 2 to 0 of the epoch number in which the order was accepted

Tables
------

Three tables hold the risk state. Account state and limits are indexed by the
account number, and reference prices by the instrument number.

Account state, 64 bits an account:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 63:40
     - ``position``
     - signed net position in units of quantity
   * - 39:16
     - ``headroom``
     - notional still allowed, unsigned
   * - 15:8
     - ``tokens``
     - order tokens left
   * - 7:0
     - ``refill_epoch``
     - bits 7 to 0 of the epoch of the last refill

Limits, 64 bits an account:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 63:48
     - ``max_quantity``
     - largest quantity of one order
   * - 47:24
     - ``position_limit``
     - largest absolute position, unsigned; keep it below 2^23
   * - 23:16
     - ``refill``
     - tokens added once per epoch
   * - 15:8
     - ``token_cap``
     - most tokens an account can hold
   * - 7:1
     - reserved
     - written as 0
   * - 0
     - ``enabled``
     - 0 rejects every order of the account

Reference price, 32 bits an instrument:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 31:12
     - ``reference``
     - reference price in ticks
   * - 11:0
     - ``collar``
     - largest distance in ticks between an order's price and the reference

Table contents are undefined after power-up and after a memory BIST run, so
software writes every entry that it uses before it sets ``CTRL.ENABLE``. A
core reset keeps the contents, except that an order or a table write in
flight at the reset may or may not have written its entry.

Risk check
----------

Each order reads its account's state, limits and its instrument's reference
price, and writes the account state back. Orders are checked strictly in
decision order, and each sees the state left by every order before it, so
back-to-back orders on one account behave as if run one at a time. Let e be
bits 7 to 0 of the epoch in which the order was accepted. In this order:

1. Refill. If ``refill_epoch`` differs from e, ``tokens`` becomes the smaller
   of ``token_cap`` and ``tokens + refill``, and ``refill_epoch`` becomes e.
   This happens once however many epochs have passed.
2. Notional. ``notional = (quantity * price) >> 12``, which always fits 24
   bits.
3. New position. ``position + quantity`` for a buy and ``position -
   quantity`` for a sell, in 25-bit signed arithmetic.
4. The first failing check gives the reject code:

   .. list-table::
      :header-rows: 1
      :widths: 10 20 70

      * - code
        - name
        - fails when
      * - 1
        - malformed
        - the ingress status is malformed
      * - 2
        - out of order
        - the ingress status is out of order
      * - 3
        - disabled
        - ``enabled`` is 0
      * - 4
        - quantity
        - ``quantity`` is above ``max_quantity``
      * - 5
        - collar
        - the distance between ``price`` and ``reference`` is above
          ``collar``
      * - 6
        - position
        - the new position is above ``position_limit``, below minus
          ``position_limit``, or outside the 24-bit signed range
      * - 7
        - notional
        - ``notional`` is above ``headroom``
      * - 8
        - tokens
        - ``tokens`` (after the refill) is 0

5. An accepted order sets ``position`` to the new position, takes
   ``notional`` from ``headroom`` and one token from ``tokens``. A rejected
   order leaves ``position`` and ``headroom`` alone. In both cases the state
   is written back with the result of step 1.

Example. Account 5 holds position 100, headroom 1000, 1 token and refill
epoch 7, with limits ``max_quantity`` 500, ``position_limit`` 400, refill 2
and cap 3. In epoch 8, a buy of 50 at price 4096 refills to 3 tokens, has
notional 50, and is accepted: position 150, headroom 950, 2 tokens, refill
epoch 8. A second buy of 300 in the same epoch gives a new position of 450 and
is rejected with code 6, leaving position 150 and 2 tokens.

Throughput and latency
----------------------

The engine issues one order a cycle, and a run of orders on one account takes
one cycle an order like any other. While ``egr_ready`` is high, the decisions
of an epoch leave as one burst of one decision a cycle, interrupted only by
table accesses that take engine slots, and at saturation the burst of epoch
n+1 follows that of epoch n with no idle cycle.

With ``egr_ready`` high and every table access granted a free slot of a
window, the first decision of epoch n appears at ``egr_valid`` at most 16
cycles after the close of epoch n. Cycle 0 is the close, the first cycle in
which ``time_base`` shows epoch n+1 at the pin. At saturation it appears 12
cycles after the close. When ``egr_ready`` is low, decisions wait in the
block and the following epochs are delayed, and the capped epochs drain the
lag as described under `Engine slots and the port cap`_.

Register map
------------

Registers are 32 bits wide, at word addresses. Reads of undefined bits return
0. An address that the table does not list answers SLVERR. Writes honour
``WSTRB`` byte by byte on read-write registers. A command register acts on any
write whose ``WSTRB[0]`` is set, and ignores other writes. Writes to RO
registers and command writes without ``WSTRB[0]`` are answered OKAY and change
nothing, and a read of ``TBL_CMD`` returns 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52534551
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE``: 1 opens the ingress ports
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``ENABLED``, bit 1 ``TIME_VALID`` (a ``time_base`` value has
       been loaded), bit 2 ``IDLE`` (no order is inside the block), bit 3
       ``BIST_BUSY`` (a run or its clear is in progress)
   * - 0x010
     - ``EPOCH``
     - RO
     - bits 23:0, the epoch shown by ``time_base``
   * - 0x014
     - ``SEQUENCE``
     - RO
     - the sequence number of the next decision taken at the egress
   * - 0x020
     - ``ORDERS``
     - RO
     - descriptors accepted since the core reset
   * - 0x024
     - ``DECISIONS``
     - RO
     - decisions taken at the egress since the core reset
   * - 0x028
     - ``REJECTS``
     - RO
     - decisions with a non-zero code taken at the egress since the core
       reset
   * - 0x02C
     - ``CLOSES``
     - RO
     - epoch closes since the core reset
   * - 0x030
     - ``TABLE_ACCESSES``
     - RO
     - table accesses done since the core reset
   * - 0x034
     - ``EGRESS_STALLS``
     - RO
     - cycles with ``egr_valid`` high and ``egr_ready`` low
   * - 0x038
     - ``ADMISSION``
     - RO
     - bits 5:0 ``CAP``, the port cap of the open epoch (32, 31 or 30), bits
       26:16 ``LAG``, the lag in slots while it is above 0, else 0
   * - 0x040
     - ``TBL_INDEX``
     - RW
     - bits 8:0 entry index, bits 17:16 table (0 account state, 1 limits, 2
       reference price); table 3 is refused (a ``TBL_CMD`` write naming it
       answers SLVERR and does nothing); reference price accesses ignore
       bit 8 of the index
   * - 0x044
     - ``TBL_WDATA_LO``
     - RW
     - bits 31:0 of the word to write
   * - 0x048
     - ``TBL_WDATA_HI``
     - RW
     - bits 63:32 of the word to write
   * - 0x04C
     - ``TBL_CMD``
     - WO
     - bit 0 ``WRITE`` (0 read), bits 6:4 ``FIELDS`` for account state
       writes: bit 4 ``position``, bit 5 ``headroom``, bit 6 ``tokens`` and
       ``refill_epoch``
   * - 0x050
     - ``TBL_RDATA_LO``
     - RO
     - bits 31:0 of the word of the last table read
   * - 0x054
     - ``TBL_RDATA_HI``
     - RO
     - bits 63:32 of the word of the last table read
   * - 0x060
     - ``BIST_CTRL``
     - WO
     - bit 0 ``START``: 1 requests a memory BIST run
   * - 0x064
     - ``BIST_STATUS``
     - RO
     - bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``PASS``, bit 3 ``REFUSED``
       (the last start request was refused), all 0 after a core reset
   * - 0x068
     - ``BIST_FAIL``
     - RO
     - bits 16:0, one bit a macro: bits 7:0 the epoch buffers of ports 0 to
       7, bits 11:8 account state banks 0 to 3, bits 15:12 limit banks 0 to
       3, bit 16 the reference price memory
   * - 0x06C
     - ``BIST_CYCLES``
     - RO
     - bits 13:0, cycles taken by the last run, from the accepted start to
       ``DONE``

Table access
------------

A write to ``TBL_CMD`` runs one access on the table and entry named by
``TBL_INDEX``. The write's response is held until the access is done, so a
following read of ``TBL_RDATA_LO`` and ``TBL_RDATA_HI`` returns the word of a
table read. A reference price read returns its 32 bits in ``TBL_RDATA_LO``
and 0 in ``TBL_RDATA_HI``, and a reference price write takes
``TBL_WDATA_LO``.

An account state write replaces only the fields that ``FIELDS`` selects, and
the other fields keep the value that the state has at that point of the
sequence. An account state read returns the word without a refill. Limits and
reference price writes replace the whole word.

The access takes one engine slot, inserted between two orders of the merged
sequence. Orders decided before the slot see the old value, and orders decided
after it see the new one, including an order on the same account right behind
it. While ``CTRL.ENABLE`` is 1, an access is granted a slot as described under
`Engine slots and the port cap`_, and waits with its AXI response held until
then. While ``CTRL.ENABLE`` is 0 an access takes the next cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two orders on one account, back to back or up to four apart
     - each sees the state written by the one before it
   * - table access and order on one entry
     - ordered by the slot, as above
   * - table access while every port is saturated
     - granted in the first free slot of the next capped window, at most 532
       cycles after it reaches the engine, and the cap drops to 31 for one
       epoch (see `Engine slots and the port cap`_)
   * - an AXI read and an AXI write offered together
     - the slave serves one access at a time; the read goes first
   * - a write to ``CTRL`` and an order arriving in the same cycle
     - the order is accepted only if ready was already high; clearing
       ``ENABLE`` stops new acceptances within 4 cycles of the write's
       response and lets orders inside the block drain to the egress
   * - BIST start while ``CTRL.ENABLE`` is 1 or an order is inside the block
     - refused: ``BIST_STATUS.REFUSED`` is set, an AXI start answers
       SLVERR, and nothing else changes
   * - a write of 1 to ``CTRL.ENABLE`` or to ``TBL_CMD`` during a BIST run or
       its clear
     - answered SLVERR with no effect; other register accesses work
   * - ``bist_start`` and an AXI start together
     - one run starts
   * - ``CLOSES``, ``ORDERS`` and the other counters
     - each counts its events at the cycle they happen; a read returns the
       count at some cycle during the access

Memory BIST
-----------

The BIST controller tests all 17 macros at once. Each macro's wrapper holds
a BIST input mux, and while a run is in progress the controller drives every
macro through it. A run is started from the ``bist_start`` pin or from
``BIST_CTRL``, and its result is read from ``BIST_STATUS``, ``BIST_FAIL`` and
``BIST_CYCLES`` or seen on the ``bist_done`` and ``bist_pass`` pins.

A start is accepted only when all of the following hold:

- ``CTRL.ENABLE`` is 0 and has been 0 for at least 3 cycles, because an order
  can still be accepted in the 2 cycles after it falls. A start acted on from
  the first cycle of the response of the ``CTRL`` write that cleared
  ``ENABLE`` is not refused for ``ENABLE``;
- no order is inside the block (``STATUS.IDLE`` is 1);
- no table access is in progress and no write to ``CTRL`` or ``TBL_CMD`` is
  being acted on in the same cycle;
- no run is in progress.

The pin start is a rise of ``bist_start``. The block samples the pin on
``clk`` and acts on a rise one cycle after it first samples it high, and it
ignores the pin while ``test_mode`` is 1. The AXI start is a write of 1 to
``BIST_CTRL.START`` with ``WSTRB[0]`` set. Its response is OKAY when the start
is accepted and SLVERR when it is refused.

Run
~~~

From the accepted start, ``ing_ready`` is low, ``ENABLE`` reads 0 and cannot
be set, and table accesses are refused. The controller switches the inputs of
all 17 macros to itself and waits 3 cycles for the muxes to settle. It then
issues one operation a cycle to every macro at once. Each of the four data
backgrounds (all zeros, 0x5555..., 0x3333..., 0x0F0F...) gets March C-: a
write of the background, then read and inverted write going up the
addresses, read and restoring write going up, the same two pairs going down,
and a final read. Addresses run from 0 to 255, and a macro takes only the
addresses below its own depth. After the four backgrounds, a write-mask test
runs on the twelve register files over addresses 0 to 127. It writes zeros,
then ones into the even bits alone, then zeros and ones into the odd bits
alone, and reads the word after each change.

Each read is compared at the wrapper's read-data first flop two cycles after
the read, and any mismatch sets that macro's fail bit until the end of the
run. Four cycles after the last read, the controller takes the fail bits,
releases the macros and clears the ring pointers, the merge tree and the
engine pipeline for one cycle. In the next cycle ``BUSY`` falls and ``DONE``,
``PASS`` and the two pins are set.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - phase
     - cycles
   * - mux settling
     - 3
   * - March C-, 4 backgrounds of 10 operations on 256 addresses
     - 10,240
   * - write-mask test, 7 operations on 128 addresses
     - 896
   * - compare of the last reads
     - 4
   * - result and clear
     - 1
   * - full run, as ``BIST_CYCLES`` reads it
     - 11,144

The price memory, with 256 words, sets the length of the March sweeps. At
the pins, a block that samples the outputs on ``clk`` sees ``bist_done`` high
11,146 edges after the edge at which the block first samples ``bist_start``
high: one edge to act on the rise, the 11,144 cycles of the run and one edge
to sample the output. The testbench run ``mbist`` measures this figure.

The run destroys the ring and table contents, so software rewrites the
tables before it sets ``ENABLE`` again. A failing run has the same length
as a passing one.

BIST registers
~~~~~~~~~~~~~~

Every BIST register is cleared by a core reset and left alone by an AXI
reset. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 16 8 11 8 7 50

   * - register
     - bits
     - field
     - access
     - reset
     - meaning
   * - ``BIST_CTRL`` (0x060)
     - 0
     - ``START``
     - WO
     - 0
     - 1 with ``WSTRB[0]`` set requests a run. A write of 0 has no effect.
       Reads return 0.
   * - ``BIST_STATUS`` (0x064)
     - 0
     - ``BUSY``
     - RO
     - 0
     - 1 from the accepted start until ``DONE`` is set, the same as
       ``STATUS.BIST_BUSY``
   * -
     - 1
     - ``DONE``
     - RO
     - 0
     - 1 from the end of a run until the next accepted start, as the pin
       ``bist_done``
   * -
     - 2
     - ``PASS``
     - RO
     - 0
     - 1 with ``DONE`` when no fail bit is set, as the pin ``bist_pass``
   * -
     - 3
     - ``REFUSED``
     - RO
     - 0
     - 1 when the last start request, from the pin or over AXI, was refused,
       and 0 when it was accepted
   * - ``BIST_FAIL`` (0x068)
     - 16:0
     - ``FAIL``
     - RO
     - 0
     - one bit a macro, as in the table below. Cleared at an accepted start,
       so it reads 0 during a run, and loaded at the end of the run.
   * - ``BIST_CYCLES`` (0x06C)
     - 13:0
     - ``CYCLES``
     - RO
     - 0
     - cycles from the accepted start to ``DONE``, 11,144 for a full run.
       Cleared at an accepted start, and it counts up during a run.

Macros and their fail bits
~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit p of ``BIST_FAIL`` stands for one macro, named below by its wrapper
instance in the netlist (the macro itself is ``u_macro`` inside it). The
floorplan script places every macro by these names, so the places hold for
every run of the flow. The eight epoch buffers are placed in R0 in two
columns in the west third, even lanes with their west side 8.64 um from the
core's west edge and odd lanes 25.65 um from it. Each is centred on its
lane's eighth of the core height, counted from the south, and kept at least
one row (2.16 um) inside the core. The engine's account state and limit banks
stand in two columns on either side of a 19.44 um channel at the core's
vertical centre line, MY to the west and R0 to the east. In each column, the
two state banks sit next to the core's horizontal centre line, one above and
one below it, and each limit bank sits beyond its state bank with at least
2.16 um between them. The price memory is placed in R0, 10.8 um east of the
east state banks and centred on the core's horizontal centre line.

.. list-table::
   :header-rows: 1
   :widths: 6 36 20 38

   * - bit
     - wrapper instance
     - macro
     - place
   * - 0
     - ``g_lane[0].u_ingress.u_ring``
     - ``fakeregfile_64x64``
     - west column, eighth 0 (southmost)
   * - 1
     - ``g_lane[1].u_ingress.u_ring``
     - ``fakeregfile_64x64``
     - second column, eighth 1
   * - 2
     - ``g_lane[2].u_ingress.u_ring``
     - ``fakeregfile_64x64``
     - west column, eighth 2
   * - 3
     - ``g_lane[3].u_ingress.u_ring``
     - ``fakeregfile_64x64``
     - second column, eighth 3
   * - 4
     - ``g_lane[4].u_ingress.u_ring``
     - ``fakeregfile_64x64``
     - west column, eighth 4
   * - 5
     - ``g_lane[5].u_ingress.u_ring``
     - ``fakeregfile_64x64``
     - second column, eighth 5
   * - 6
     - ``g_lane[6].u_ingress.u_ring``
     - ``fakeregfile_64x64``
     - west column, eighth 6
   * - 7
     - ``g_lane[7].u_ingress.u_ring``
     - ``fakeregfile_64x64``
     - second column, eighth 7 (northmost)
   * - 8
     - ``u_engine.g_bank[0].u_state``
     - ``fakeregfile_128x64``
     - west bank column, above the centre line
   * - 9
     - ``u_engine.g_bank[1].u_state``
     - ``fakeregfile_128x64``
     - west bank column, below the centre line
   * - 10
     - ``u_engine.g_bank[2].u_state``
     - ``fakeregfile_128x64``
     - east bank column, above the centre line
   * - 11
     - ``u_engine.g_bank[3].u_state``
     - ``fakeregfile_128x64``
     - east bank column, below the centre line
   * - 12
     - ``u_engine.g_bank[0].u_limits``
     - ``fakeram7_128x64``
     - west bank column, north of state bank 0
   * - 13
     - ``u_engine.g_bank[1].u_limits``
     - ``fakeram7_128x64``
     - west bank column, south of state bank 1
   * - 14
     - ``u_engine.g_bank[2].u_limits``
     - ``fakeram7_128x64``
     - east bank column, north of state bank 2
   * - 15
     - ``u_engine.g_bank[3].u_limits``
     - ``fakeram7_128x64``
     - east bank column, south of state bank 3
   * - 16
     - ``u_engine.u_price``
     - ``fakeram7_256x32``
     - east of the east state banks, on the centre line

Account state bank b and limit bank b hold the accounts whose
``account[1:0]`` is b. The write-mask test covers bits 0 to 11, because the
single-port macros have no write mask.

Starts that meet other activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A start under traffic is refused as listed under `Where requests meet`_.
The other cases are these.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a start within 3 cycles after ``ENABLE`` falls
     - refused, as a start under traffic
   * - a start during a run, from the pin or over AXI
     - refused: ``REFUSED`` is set and an AXI start answers SLVERR. The run
       goes on unchanged and ends with ``REFUSED`` still 1.
   * - a refused start after a finished run
     - ``DONE``, ``PASS``, ``BIST_FAIL``, ``BIST_CYCLES`` and the pins keep
       the result of that run
   * - ``bist_start`` and an AXI start acted on in the same cycle
     - one run starts, and the AXI start answers OKAY
   * - descriptors offered during a run or its clear
     - not accepted, because ``ing_ready`` stays low
   * - a core reset during a run
     - the run stops and the macros go back to the functional paths.
       ``BIST_STATUS``, ``BIST_FAIL``, ``BIST_CYCLES`` and both pins read 0.
       Ring and table contents are undefined.
   * - a rise of ``bist_start`` sampled while ``rst_n`` is sampled low
     - lost. The pin must fall and rise again after the reset.
   * - a start right after a core reset
     - accepted, because the block is then disabled and empty
   * - an AXI reset during a run
     - no effect on the run or on the BIST registers
   * - a rise of ``bist_start`` while ``test_mode`` is 1
     - ignored, and the tables keep their contents
   * - an AXI start while ``test_mode`` is 1
     - not blocked, but the macros are neither read nor written in test mode,
       so the run reports failures. Software must not start one.

The testbench run ``mbist`` covers the refusals under traffic (over AXI
and from the pin, with ``ENABLE`` set and with orders inside), a passing run
from the pin with descriptors offered against it, the refused ``CTRL`` and
``TBL_CMD`` writes during it, traffic on rewritten tables afterwards, a
refused start after a finished run, the pin and AXI starts together with a
further start during the run, a core reset during a run, and the pin in test
mode. The run ``mbist_faults`` holds one bit of each macro stuck in turn,
four macros a run, and checks that ``BIST_FAIL`` shows exactly those macros,
that ``PASS`` and ``bist_pass`` are low, and that a clean run afterwards reads
0.

Example
~~~~~~~

Software stops the traffic and tests the memories:

1. Write 0 to ``CTRL``, then read ``STATUS`` until ``IDLE`` (bit 2) is 1.
2. Write 1 to ``BIST_CTRL``. An OKAY response means the run has started, and
   ``BIST_STATUS`` reads 0x1. SLVERR means the start was refused,
   ``BIST_STATUS.REFUSED`` reads 1, and software waits for ``IDLE`` again.
3. Read ``BIST_STATUS`` until ``DONE`` is 1, which takes about 14 us at
   800 MHz. It then reads 0x6 after a pass and 0x2 after a failure.
4. Read ``BIST_CYCLES``, which gives 11,144 (0x2B88), and ``BIST_FAIL``. A
   value of 0x00000108, for example, reports the epoch buffer of port 3 (bit
   3) and account state bank 0 (bit 8), which holds the accounts whose
   ``account[1:0]`` is 0.
5. Rewrite every table entry in use and write 1 to ``CTRL``.

The same run from the chip's test controller: with ``ENABLE`` at 0 and the
block empty, it drives ``bist_start`` from 0 to 1 and holds it. The block
first samples it high at some edge, and ``bist_done`` is seen high 11,146
edges later, with ``bist_pass`` high after a pass. Both pins stay high until
the next accepted start or a core reset, and ``bist_start`` may return to 0 at
any time, since only a rise starts a run.

Resets
------

Both resets are synchronous and active low. A reset of one domain leaves the
other domain running.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - reset
     - least length
     - effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - clears every core register: ``CTRL`` (the engine is disabled), the
       counters, the time base, the rings, the merge tree, the engine, the
       sequence number and the egress. ``ing_ready`` and ``egr_valid`` fall
       at the first ``clk`` edge that samples ``rst_n`` low and stay low
       while it is asserted; a descriptor taken at that edge belongs to the
       orders inside the block and is lost with them. Decisions inside the
       block are lost. A BIST run
       stops, and ``bist_done`` and ``bist_pass`` fall. An AXI access in
       progress is answered SLVERR.
   * - ``axi_aresetn``
     - 4 ``aclk`` cycles
     - clears the AXI slave: no response is pending afterwards, and
       ``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID`` and ``RVALID`` fall at
       the first ``aclk`` edge that samples ``axi_aresetn`` low and stay low
       while it is asserted; an access whose handshake comes at that edge is
       cut with the rest. Order traffic and every setting are untouched. A
       table access already passed to the core finishes in the engine, but
       its answer is dropped, and the slave takes no new access until it has
       finished.
   * - both together
     - 8 ``clk`` cycles
     - as both of the above

The first cycle after each reset:

- After ``rst_n``: ``ing_ready`` is low. The ``time_base`` value of the
  second cycle with ``rst_n`` high is the first one sampled, and it sets the
  open epoch without a close. Ready can rise only after that and after
  software sets ``ENABLE``. An AXI access whose address
  handshake comes within 4 ``clk`` cycles after ``rst_n`` rises is answered
  either SLVERR with no effect or OKAY with its effect; later accesses are
  served normally. An AXI access that reaches the slave while ``rst_n`` is low
  is answered SLVERR with no effect.
- After ``axi_aresetn``: the slave may hold ``AWREADY`` and ``ARREADY`` low
  until an old table access has finished in the engine, which takes as long
  as that access waits for its slot (see `Engine slots and the port cap`_),
  then serves the access normally. No access is ever answered with another
  access's data. A register write whose address and data were taken before
  ``axi_aresetn`` fell may or may not take effect.

A descriptor offered in the first cycle after either reset is not accepted
if ready is low, and waits.

BIST status pins after a core reset are low. After an AXI reset they are
unchanged.

RTL freeze
----------

The RTL is frozen at commit 55876ea, the RTL of release 1.3. A later RTL
change needs a reason from a report, a review or a failing test, named in its
commit.
