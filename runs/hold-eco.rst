Hold ECO in rounds
==================

The block of release 1.0 closed hold at the fast corner with +3.50 ps, on
a scan-in hop from ``u_csr.ack_rdata[28]`` to ``u_sequencer.seq_next[27]``.
This run raises the block's hold margin with the ECO stage on the routed
block, which had stood at a margin of 0 since an earlier attempt ended with
router shorts (run record "Full sign-off pass"). Only the ECO stage and the
stages after it ran again; RTL, synthesis, floorplan, placement, tree and
routing are those of release 1.0. The macro timing and power rest on the
kit's abstract, typical-only views, so those figures are estimates.

Where the margin was lost
-------------------------

The flow repairs hold to 15 ps at the tree and again at global routing, on
estimated parasitics. On the release block, sign-off's extraction read, at
the fast corner in ``func``, 1 endpoint under 6 ps, 13 under 8 ps, 35 under
10 ps, 71 under 12 ps and 327 under 15 ps, counted with ``find_timing_paths``
on sign-off's own database and SPEF. The loss is concentrated on a few
endpoints, most of them scan-in hops and macro write ports, so a general
hold repair at a higher margin before routing would have added cells to
thousands of endpoints that do not need them. The ECO mends only the
endpoints under its margin, after extraction.

Change
------

Commit 31a0722:

- ``ECO_HOLD_MARGIN`` from 0 to 10 ps, and ``ECO_HOLD_ROUNDS = 3``.
- ``flow/scripts/eco_rounds.sh`` runs the ECO in rounds. A delay cell in
  front of one load destroys and reroutes the wires of its whole net, so the
  net's other loads get new wires and new slack. In a first trial of one
  round, at 6 threads in a separate build, the write address net that feeds
  ``waddr_in[3]`` of the four state banks was rerouted for the delay cell in
  front of bank 2, and bank 1's pin went from +15.7 ps to +4.6 ps (its wire
  delay fell from 21.6 to 10.7 ps). Each later round reads the block of the
  round before, and the rounds end when one finds nothing to mend.
- ``eco_hold_find.tcl`` and ``eco_hold.tcl`` read the block named by
  ``ECO_INPUT``; ``eco_hold.tcl`` takes the new net of each delay cell from
  the mended pin, since the tool appends a number to the net name given.

Result
------

At 8 threads in the working build, the first round put 35 HB1 delay cells
in, the second 2, and the third found no endpoint under 10 ps on the flow's
extraction and ended the stage. The router ended each round with 0
violations and did not stop on a pin without an access point. The whole
sign-off then read::

    PASS  drc          3 of 3 items passed, 1328 s
    PASS  slack        54 of 54 items passed, 782 s
    SIGNOFF PASS rseq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the figures written to ``runs/signoff.csv`` (``--record``). The
project's own scripts (``make -k own-checks``) then ended with status 0 on
the same block: the four-state run, the scan shift through all 40 chains
(11,600 flops), the scan chain description, and every implementation target
with the macro read paths (1,056 pins, 0 failing) and the chain balance
(+0.7% and -1.0%), each bad-input case failing as it must.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (69d9b75)
     - hold ECO in rounds
   * - hold WNS at FF, every mode (ps)
     - +3.50
     - +9.77
   * - hold WNS at TT (ps)
     - +9.02
     - +9.34
   * - hold WNS at SS (ps)
     - +8.23
     - +8.20
   * - setup WNS at SS, ``func`` (ps)
     - +20.62
     - +20.66
   * - placed and routed cells
     - 53,680
     - 53,716
   * - cell area (um2)
     - 8,407.9
     - 8,410.0
   * - wire length (um)
     - 339,207
     - 339,233
   * - mean insertion delay of ``core_clk``, slow and fast (ps)
     - 321.9 and 191.8
     - 321.9 and 191.8
   * - power at the workload (estimate)
     - 102.4 mW
     - 102.4 mW

The block's worst hold is now +8.20 ps at SS, from the ``scan_in[6]`` port
to the scan input of ``g_lane[1].u_ingress.pin_data_q[31]``. The ECO's
third round did not find that endpoint under 10 ps on the flow's extraction,
which it reads with both corners loaded in one session and the flow's
constraints; why the two readings of this port path differ was not
followed up. At FF, counted with ``find_timing_paths`` on sign-off's
database and SPEF in ``func``, 1 endpoint is under 10 ps (the same port path,
+9.77 ps), 37 under 12 ps and 297 under 15 ps; the worst register-to-register
hold is +10.07 ps, into ``waddr_in[3]`` of state bank 3.

The trial at 6 threads in the separate build gave the same two rounds of 35
and 2 cells and the same sign-off hold (+8.195 ps) and setup (+20.66 ps).

Not checked, and weak points
----------------------------

- When the router stops on a pin without an access point (DRT-1231), the
  stage destroys that pin's net and routes again. In the earlier attempt
  those were scan-enable nets, and the rerouting ended with 8 shorts. That
  path did not occur in this run and is not mended: a later ECO that meets
  it can end with shorts, which sign-off's DRC would show.
- The 10 ps margin is judged with both corners loaded in one session and on
  the flow's constraints, not on sign-off's by mode. It is a margin in the
  flow's terms, and sign-off reads the result a little differently.
- No flat timing of a chip with this block has been run.
- This block is not released. Release 1.0 stays the block of 69d9b75.
