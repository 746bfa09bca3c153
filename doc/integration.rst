Jambi-RSEQ integration notes
============================

Jambi-RSEQ is delivered as one hardened block: GDS, LEF, Liberty at the slow,
typical and fast corners, the final netlist, SPEF and the SDC of each mode.
This page lists what the chip must provide around it and what it can rely
on.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - requirement
   * - ``clk``
     - 800 MHz core clock from the chip's clock controller
   * - ``aclk``
     - ``clk`` divided by two, delivered on its own pin, rising edges aligned
       with every second rising edge of ``clk``
   * - skew between the ``clk`` and ``aclk`` pins
     - at most 20 ps, early or late. The block's constraints add 20 ps to
       the uncertainty of every path between the two clocks, so a larger
       skew can break hold or setup on the crossings.
   * - shift mode
     - both pins driven from one 100 MHz tester clock

Every transfer between the two clocks is synchronous. The block has no
asynchronous input, no synchronizer and no clock generator of its own.

Resets
------

``rst_n`` is sampled by ``clk`` and ``axi_aresetn`` by ``aclk``. Both are
ordinary synchronous inputs with input delays on their clocks, so the chip's
reset controller must release them synchronously. The least lengths are 8
``clk`` cycles for ``rst_n`` and 4 ``aclk`` cycles for ``axi_aresetn``.
Either can be asserted alone.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 25 12 18 45

   * - interface
     - edge
     - budget outside
     - note
   * - ``ing_*``
     - west
     - 810 ps in and out
     - every data bit lands in a flop near the pin, and ``ing_ready`` comes
       from a flop
   * - ``egr_*``
     - east
     - 450 ps in and out
     - outputs from flops
   * - ``time_base``
     - south
     - 500 ps in
     - must advance by one every ``clk`` cycle
   * - ``axi_*``
     - south
     - 1.0 ns in and out, on ``aclk``
     -
   * - ``clk``, ``aclk``, ``rst_n``, ``axi_aresetn``
     - south, middle
     -
     -
   * - ``scan_*``, ``test_mode``, ``bist_*``
     - north
     -
     - test pins, 0 in functional use except ``bist_start``

Budgets count from the mean clock arrival at the block's registers. The
block's Liberty views carry the remaining arcs.

Power
-----

The block's supply pins are its M9 straps, which are 1.4 um wide and stand
every 5 um, a fifth of the chip's pitch of 25 um and in phase with it, so the
chip's M9 straps land on them. A chip strap over the block must be at most
1.4 um wide and centred on a pin, because the next strap of the other rail is
1.1 um away and long M9 shapes need 1 um. The pins end 2.15 um inside the north
and south edges. The abstract covers the whole block on
M8, so the chip runs no M8 over it. The static drop inside the block is
judged with the chip's bumps as the feed, placed as in the table below. Each
bump's 16 um pad joins the block's M9 straps of its rail under it (three of
them) and feeds each at points 2 um apart. The positions count from the
block's origin. A wider bump pitch, a smaller pad or a pad that joins fewer
straps raises the drop and must be checked again. The macro power in that
analysis is the kit's Liberty figure for each SRAM with the specification's
1.5 mW added. The drop limit of 2.5% per rail is shared between the chip's
grid and the block, because the two drops add. The block takes 2.0% from the
bumps, which sign-off holds as a goal, and the bumps, their pads and the
chip's grid over the block must stay within the other 0.5% (3.5 mV).

.. list-table::
   :header-rows: 1

   * - rail
     - bump columns (um)
     - bump rows (um)
     - pitch
   * - VDD
     - 20.9, 70.9, 120.9
     - 37.5, 87.5, 137.5
     - 50 um
   * - VSS
     - 8.4, 58.4, 108.4
     - 12.5, 62.5, 112.5, 162.5
     - 50 um

Test
----

Scan has 40 chains on ``scan_in[39:0]`` and ``scan_out[39:0]``, none longer
than 400 flops, each in one clock domain. ``scan_en`` and ``test_mode`` are
held at 1 during shift. The chains, their lengths and their order are in the
scan chain description. While ``test_mode`` is 1, no macro is read or
written.

The memory BIST is started by ``bist_start`` (a low-to-high change sampled
by ``clk``) or over AXI, and reports on ``bist_done`` and ``bist_pass``. A
start is refused while the engine is enabled or orders are inside the block.
The BIST registers are in the interface specification, Register map.
