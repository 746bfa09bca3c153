Jambi-RSEQ integration notes
============================

Jambi-RSEQ is delivered as one hardened block of 149.472 x 164.16 um;
these notes describe release 1.3 (commit 55876ea), whose views are handed
over. Chip integration receives its GDS, a LEF abstract, Liberty timing
views at the slow, typical and fast corners, the final netlist, its SPEF,
the SDC of each mode, the scan chain description and the spare list. This
page gives what the chip must provide around the block and what it can
rely on. Ports, registers and
behaviour are defined in the interface specification (Jambi-RSEQ interface).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - requirement
   * - ``clk``
     - 800 MHz core clock (``core_clk``, 1.25 ns) from the chip's clock
       controller
   * - ``aclk``
     - ``clk`` divided by two (``axi_clk``, 2.5 ns), delivered on its own pin,
       with rising edges aligned with every second rising edge of ``clk``
   * - skew between the ``clk`` and ``aclk`` pins
     - at most 20 ps, early or late
   * - shift mode
     - both pins driven from one 100 MHz tester clock

Every transfer between the two clocks is synchronous and is timed at 1.25 ns
without an exception. The block has no asynchronous input, no synchronizer
and no clock generator of its own. The block's constraints add the 20 ps pin
skew to the uncertainty of every path between the two clocks (50 ps for
setup and 28 ps for hold instead of 30 ps and 8 ps), so a crossing that
closes in the block also closes in the chip as long as the chip keeps the
skew within that bound. A larger skew can break hold or setup on the
crossings.

Both clocks have a tree of their own inside the block, and the AXI tree's
insertion delay is matched to the core tree's on the routed block. The tree
step balances the two on placement estimates, and each round of the ECO on
the routed block reads both trees' mean register arrival on its own
extraction at the slow and fast corners and resizes the delay stages at the
AXI root until both corners lie within 7 ps. The chip sees that insertion
delay in two ways. In the Liberty views it is part of every clock-to-output
arc and every setup and hold arc. In the SDC of each mode, the clocks are
propagated and the port budgets refer to a register of the block, so the
delay comes from the netlist and SPEF. Each SDC ends with the mean arrival
of both clocks at the registers, at the slow and at the fast corner, as
comments. The figures of the released block are in the list at the end of
this page.

The tree's nets above the leaf buffers carry a non-default rule of double
spacing on M4 to M7 at the minimum width; the leaf nets route at the
default rule. The rule is put on after the tree has been built and
repaired, because the repair after the tree stopped with ODB-0445 while a
rule was on the clock nets at the tree's build. Routed and extracted, the
rule made the core tree's mean register arrival 17.9 ps (slow) and 10.4 ps
(fast) earlier than the same block routed without it (run record "Hold
cell recovery"). The scan chains are ordered after the tree is built, so
that most scan hops join flops on one leaf buffer (9,328 of 11,560 in
release 1.3).

Resets
------

``rst_n`` is sampled by ``clk`` and ``axi_aresetn`` by ``aclk``. Both are
ordinary synchronous inputs with input delays on their own clocks, so the
chip's reset controller must assert and release each of them synchronously to
its clock. Either can be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - reset
     - least length
     - effect of this reset alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - clears the core: registers, counters, time base, rings, merge tree,
       engine, sequence number and egress. ``ing_ready`` and ``egr_valid``
       fall at the first ``clk`` edge that samples ``rst_n`` low and stay low
       while it is asserted. A descriptor taken at that edge is lost with the
       orders inside the block, and the decisions inside are lost. The tables keep their contents. A BIST run stops. The AXI side
       keeps running and answers SLVERR to every access while the core is in
       reset.
   * - ``axi_aresetn``
     - 4 ``aclk`` cycles
     - clears the AXI slave alone. ``AWREADY``, ``WREADY``, ``ARREADY``,
       ``BVALID`` and ``RVALID`` fall at the first ``aclk`` edge that samples
       ``axi_aresetn`` low and stay low while it is asserted. Order traffic
       and every setting are untouched, and a table access already passed to
       the core finishes without an answer.
   * - both
     - 8 ``clk`` cycles
     - as both of the above

After a core reset, ``ing_ready`` rises only after the first ``time_base``
value has been sampled and software has set ``CTRL.ENABLE``. The outcome of
an access in the first cycles after each reset is given in the interface
specification, Resets.

Ports
-----

The budgets below are the time that the chip may use outside the block, at
the slow corner, with 30 ps of clock uncertainty on top. They count from the
mean arrival of the port's clock at the block's registers, not from the clock
pin. The block's SDC applies them against the register whose clock arrival is
nearest that mean at both corners, and every register on a port path sits
within 5% of the period (62.5 ps) of the mean. The Liberty views carry the
arcs from and to the pins.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 18 32

   * - ports
     - edge
     - clock
     - budget outside
     - note
   * - ``ing_valid``, ``ing_data``, ``ing_ready``
     - west
     - ``clk``
     - 810 ps in and out
     - every data bit lands in a flop near its pin, and ``ing_ready`` comes
       from a flop
   * - ``egr_valid``, ``egr_data``, ``egr_ready``
     - east
     - ``clk``
     - 450 ps in and out
     - outputs from flops
   * - ``time_base``, ``rst_n``
     - south
     - ``clk``
     - 500 ps in
     - ``time_base`` must advance by one every ``clk`` cycle
   * - ``axi_*``, ``axi_aresetn``
     - south
     - ``aclk``
     - 1.0 ns in and out
     -
   * - ``clk``, ``aclk``
     - south, middle
     -
     -
     -
   * - ``bist_start``, ``bist_done``, ``bist_pass``
     - north
     - ``clk``
     - 500 ps in and out
     - from and to the chip's test controller
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - north
     - ``clk``
     - 40% of the period in and out (500 ps at 800 MHz, 4.0 ns in shift)
     - inputs held at 0 in functional use

For example, an ingress bit launched by a session parser may take up to
810 ps from the parser's clock edge to the ``ing_data`` pin, with both edges
counted at the mean register arrival of ``core_clk``. The block then has the
remaining 440 ps of the period, less the uncertainty, to land it in its flop.

The block was timed with a ``BUFx4_ASAP7_75t_L`` driving every input, clocks
included, and with 4 fF on every output, which is one repeater input and
about 20 um of wire. A weaker driver or a larger load uses up budget, and the
chip must check it at the top.

Power
-----

The block's supply pins (``VDD`` and ``VSS``) are its M9 straps, which are
1.4 um wide and stand every 5 um, a fifth of the chip's pitch of 25 um and in
phase with it, so the chip's M9 straps land on them. A chip strap over the
block must be at most 1.4 um wide and centred on a pin, because the next
strap of the other rail is 1.1 um away and long M9 shapes need 1 um. The pins
end 2.15 um inside the north and south edges. The abstract's obstructions
cover M1 to M9 over the whole block, and only the pins are open. The chip
therefore runs no M8 and no signal over the block, and its M9 straps over the
block must land exactly on the pins.

The static drop inside the block is judged with the chip's bumps as the
feed, placed as in the table below. Each bump's 16 um pad joins the block's
M9 straps of its rail under it (three of them) and feeds each at points 2 um
apart. The positions count from the block's origin. A wider bump pitch, a
smaller pad or a pad that joins fewer straps raises the drop and must be
checked again.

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

The drop limit of 2.5% per rail is shared between the chip's grid and the
block, because the two drops add. The block takes 2.0% from the bumps, which
sign-off holds as a goal. The bumps, their pads and the chip's grid over the
block must stay within the other 0.5% (3.5 mV). At the 16 mA that
each VDD bump carries, that share allows about 200 mOhm a bump. The macro
power in the block's analysis is the kit's Liberty figure for each SRAM with
the specification's 1.5 mW added, which is pessimistic.

Test
----

Scan has 40 chains on ``scan_in[39:0]`` and ``scan_out[39:0]``, none longer
than 400 flops, each in one clock domain, so no lockup latch is needed.
``scan_en`` and ``test_mode`` are held at 1 during shift, and both clock pins
are pulsed together. The chains, their lengths, their order and the ports to
hold during shift are in the scan chain description. While ``test_mode`` is
1, no macro is read or written and the ``bist_start`` pin is ignored.

The memory BIST tests all 17 macros at speed in one run of 11,144 ``clk``
cycles, about 14 us. The chip's test controller starts it with a rise of
``bist_start`` while ``CTRL.ENABLE`` is 0 and the block is empty, and sees
``bist_done`` high 11,146 edges after the block first samples the rise, with
``bist_pass`` high when every macro passed. A start is refused while the
engine is enabled or orders are inside the block. The run destroys the table
contents, so software rewrites them before it enables the engine. The BIST
registers, the macro of each fail bit and a worked example are in the
interface specification, Memory BIST.

Spare cells
-----------

The block carries groups of spare cells for a late change made on metal
alone. A group holds two scan flops (``SDFHx1_ASAP7_75t_L``, the block's
own flop), two inverters, a buffer, a NAND2, a NOR2, an AO21, an OA21, an
XOR2 and an AO22, with a tie-low cell that holds every input of the group.
The kit has no two-input multiplexer, so a mux is made from the AO22 with
one of the group's inverters on the select. Every output is open. The
groups sit among the registers, unit by unit, so that every register of the
block lies within 20 um of one, and closer in the sequencer, the registers
and the BIST controller. None sits within 5 um of a macro, where it would
narrow the routing channels.

The spare flops are sinks of the clock tree of the registers around them,
put on their clock before the tree was built, so a change needs no clock
wiring and the tree stays as it was timed. Their ``SE``, ``SI`` and ``D`` pins are tied
low, and they are in no scan chain. A flop that a change takes into use
therefore stays out of scan, and its ``QN`` is the inverse of what it
captures.

A metal-only change picks spares from the list ``rseq_spares.txt``
(instance, cell, location and unit), cuts the tie net at the pins it needs,
and wires them on the metal and via layers. The base layers, fill included,
stay as they are. The change is then timed and checked like the block, with
the spare's inputs and outputs on their new nets.

Hand-off files
--------------

``make handoff`` writes these files into ``build/handoff`` from the routed
block. Each timing view and each mode's constraints are written in a session
of their own.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - file
     - content
     - corner or mode
   * - ``rseq.gds``
     - layout
     -
   * - ``rseq.lef``
     - abstract: outline, signal and supply pins, and obstructions over
       every layer in use
     -
   * - ``rseq_slow.lib``
     - timing model of the ports
     - SS, 0.63 V, 100 C
   * - ``rseq_typical.lib``
     - timing model of the ports
     - TT, 0.70 V, 25 C
   * - ``rseq_fast.lib``
     - timing model of the ports
     - FF, 0.77 V, 0 C
   * - ``rseq.v``
     - final netlist, with the scan chains stitched
     -
   * - ``rseq.spef``
     - parasitics of the routed block, one extraction read at every corner
     -
   * - ``rseq_func.sdc``
     - constraints, functional mode
     - ``func``, 800 MHz
   * - ``rseq_mbist.sdc``
     - constraints, at-speed memory BIST
     - ``mbist``, 800 MHz
   * - ``rseq_shift.sdc``
     - constraints, scan shift
     - ``shift``, 100 MHz
   * - ``rseq_scan_chains.txt``
     - scan chain description
     - ``shift``
   * - ``rseq_spares.txt``
     - spare cells: instance, cell, location and unit
     -

Every Liberty view is written in the ``func`` mode with the clocks propagated
through the routed tree and the SPEF read. The views must be written from
constraints without ``set_driving_cell`` on the clock ports, because
``write_timing_model`` counts the clock port's driving cell into every arc,
and the chip's own clock buffer would then be counted twice. The block's
constraints therefore leave out every input driver when they are read for a
view. In a trial on an earlier routed database of this block, the typical
view written with the driver on ``clk`` had the ``clk``-to-output arcs that
we compared about 19 ps slower (385 ps against 366 ps from ``clk`` to
``egr_valid`` at the smallest load). The SDC files keep the driver and the
loads of the block's sign-off, because they are meant for timing the block's
netlist with its SPEF.

The views carry no on-chip variation. They are written from the block's
constraints without ``set_timing_derate``, as they are without the input
drivers, so the chip derates the views' arcs with its own
``set_timing_derate``, ``-cell_check`` included for the setup and hold arcs
of the inputs. On an earlier routed database of this block, the input setup slack read
without the derates came out 10 to 44 ps and the hold slack 10 to 20 ps
better than with them. Each output has two clock-to-output arcs
from its clock pin. The first holds the latest path and is the one that max
analysis reads. The second, marked ``sdf_cond : "early"``, holds the
earliest path for min analysis. Both include the routed wire from the output
buffer to the port, which ``write_timing_model`` leaves out, and at the
4 fF that the block's constraints put on every output their delay and
transition are the routed block's arrival and slew at the port with its
SPEF. Away from that load they follow the buffer's lumped-load slope, which
understates the wire's share when a long output (``egr_data[68]``, say)
drives more than 4 fF. ``make own-checks`` reads each view in a one-cell
top and the routed block with its SPEF under the same constraints, and
holds the worst slack and output arrival of every port group to within
5 ps of each other. A second check holds the LEF abstract's size and every
pin's name, direction, layer and shapes to the routed block.

Each SDC is written from the mode's constraints after the SPEF has been
read. Its clocks are propagated, and every input and output delay carries a
``-reference_pin`` on the clock pin of one of the block's registers, so the
budgets follow the routed tree at every corner. On an earlier routed database
of this block, read with its netlist and SPEF, the written ``func`` SDC gave
the same worst slack as the source constraints for every port group, at both
corners and for setup and hold.

Estimates
---------

The kit's SRAM views are abstract and typical only, and both the slow and the
fast corner read the same typical view of each macro. Every figure that rests
on them is an estimate:

- the timing of every path into and out of the macros, at every corner,
  although the constraints derate the macros' cells by 10% instead of 5% to
  cover it;
- the macros' arcs inside the three Liberty views;
- the block's power, of which 90.1 mW comes from the macros: 64.6 mW from
  their Liberty and the 1.5 mW each that the specification adds;
- the static IR drop, which uses that power with 1.5 mW a macro added;
- the register files' layout, because the kit's GDS of them is empty.

Open items
----------

- Hold at the fast corner has about 9 ps of margin inside the block. No flat
  timing of a chip with this block has been run, so the chip should time the
  block flat with its netlist and SPEF at the fast corner.
- Nothing at a higher level has read the hand-off views yet. The block's
  own checks read them against the routed block at the constraints' loads
  and without on-chip variation only.
- No metal-only change has been made with the spare cells yet.

Figures of release 1.3: commit 55876ea, from its release build on a clean
checkout (run record "Release 1.3").

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - setup WNS at SS, ``func`` and ``mbist``
     - +26.2 ps
   * - hold WNS at FF, every mode
     - +9.07 ps
   * - static IR drop from the bumps, VDD and VSS
     - 1.72% and 1.72%
   * - mean insertion delay of ``core_clk``, slow and fast
     - 307.2 ps and 185.0 ps
   * - mean insertion delay of ``axi_clk``, slow and fast
     - 311.3 ps and 180.7 ps
   * - spare groups; spare and tie cells
     - 71; 781 and 71
   * - power at the workload (estimate)
     - 102.6 mW
