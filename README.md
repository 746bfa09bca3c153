# Jambi-RSEQ

Jambi-RSEQ is the risk sequencer of the broker gateway ASIC. It takes order
descriptors from eight session parsers, batches them into 256-cycle epochs of
the chip time base, merges every closed epoch into one sequence ordered by
arrival time and port, checks each order against its account in a one-cycle
loop and emits one 96-bit decision per cycle. It is one hardened block in
ASAP7 at 800 MHz with 17 SRAM macros, full scan and a memory BIST.

![routed block](runs/routed.png)

The picture is the routed block of release 1.3, drawn by `make flow-image`
from the release build (run record "Release 1.3" in `runs/`): epoch buffers
and lanes (blue) on the west, the merge tree (cyan), the account and limit
banks in two facing columns around the engine (red), the price memory, the
sequencer (pink) on the east and the registers (orange) to the south.

**Status: release 1.3, signed off.** Release 1.3 is commit 55876ea, where
the RTL is frozen: every port handshake output (`ing_ready`, `egr_valid`,
`AWREADY`, `WREADY`, `ARREADY`, `BVALID`, `RVALID`) falls at the first edge
that samples its reset low. The flow, constraints and sign-off configuration
are those of release 1.2. From a clean checkout of that commit and an empty
build folder, `make signoff` laid the block out again from synthesis to GDS
at 1.25 ns and ended with status 0, and both its sign-off step and the
`--release` run read SIGNOFF PASS with an empty pending list: 29 checks
pass, among them DRC, LVS, equivalence, gate simulation, coverage, mutants,
crossings, clocks, electrical limits, static IR drop from the chip's bumps,
the die-area goal, the recorded figures, and setup and hold in every mode
and corner. The project's own scripts (four-state run, scan shift through
all 40 chains, implementation targets with the spare cells and the AXI
tree's balance, the hand-off views and the LEF abstract read against the
routed block, and the ECO access case) pass on the same build, each with a
bad-input case that fails, and `make handoff` wrote the hand-off set from
it. The die is 149.472 x 164.16 um, one 0.432 um width step wider than
release 1.2's, because the flow sizes the core from the synthesised area
(run record "Release 1.3", with the figures against release 1.2).

The flow synthesises to LVT cells (the repair steps may swap to SLVT),
sizes the core at 52% of the synthesised area, places the macros from the
data flow by script, swaps in scan flops and stitches 40 chains by the
min-cut partitioning that the plan cites, and puts groups of spare cells (two scan flops, two inverters,
a buffer, NAND2, NOR2, AO21, OA21, XOR2 and AO22 as the multiplexer, with a
tie-low cell) among the registers after global placement, `dont_touch`
through every repair, their flops clocked from the tree's leaf nets and out
of scan. It orders the scan chains again on the built clock tree, repairs
hold to 11 ps after the tree and at global routing and makes input buffers
that miss hold into delay cells, routes the clock tree's upper nets at
double spacing, and repairs setup to 15 ps. On the routed block it runs an
ECO in rounds, with one view for each mode and corner as sign-off times
them: each round mends hold under 9 ps and resizes the AXI root's delay
stages until both trees' mean register arrival lies within 7 ps at SS and
FF (run records "Hold cell recovery", "Release 1.2" and "Release 1.3").

**Previous releases.** Release 1.2, commit c7a43fb (RTL da2015a), signed
off the same way (run record "Release 1.2"); its ports kept their handshake
outputs high for one cycle after the edge that sampled a reset. Release
1.1, commit 86ef720 (run record "Release 1.1"), and release 1.0, commit
69d9b75 (run record "Release 1.0"), clear those outputs the same way (read
in their sources, not run). None of these commits has been built again
since its release run.

## Targets and results

Figures are from the release build of commit 55876ea (run record "Release
1.3" in `runs/`): the sign-off command's report and the own scripts of that
build. Bench figures come from the sign-off command's bench runs. SRAM
timing and power rest on the kit's abstract, typical-only views, so those
figures are estimates.

| target | specification | measured |
|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.25 ns | WNS +26.2 ps in `func` and `mbist`, +5.70 ns in `shift` |
| hold at FF | 0 ps or better | +9.07 ps at FF, +12.79 ps at TT, +14.75 ps at SS, in every mode |
| modes | `func`, `mbist` at 800 MHz, `shift` at 100 MHz | all three timed at SS, TT and FF |
| resets | no port accepts a transfer while the logic behind it is in reset | every port handshake output low from the cycle after the edge that first samples its reset low (bench `resets_core`, `resets_axi`) |
| throughput | one decision per cycle, same-account runs included | 1000 per 1,000 cycles over 8 whole saturated epochs (bench `workload`) |
| close to first decision | 16 cycles at most | 12 (bench `workload`) |
| full MBIST run | 25,000 cycles at most, all 17 macros | 11,146 cycles at the pins, all pass; each macro's fail bit shown (bench `mbist`, `mbist_faults`) |
| scan | at most 40 chains, none over 400 flops | 40 chains, 39 on `clk` of 293 to 297 flops (mean 295.0) and one of 94 on `aclk`; shift simulation passes on the routed netlist |
| size | about 50,000 cells, 17 macros | 44,456 after synthesis, 50,372 placed and routed (3,076 of them hold cells, 852 spare and tie cells), 17 macros |
| outline | rectangle, aspect 1 to 1.4, 52% starting, die at most 24,600 um2 | die 149.472 x 164.16 um (24,537 um2), core aspect 1.10, 51.8% at the floorplan, 56.4% routed |
| routing | M1 to M7, M8 and M9 for power | signal routing M2 to M7, 0 router violations, DRC clean |
| SLVT share | 35% of cells at most | 1.1% |
| macro read paths | no test logic between read data and first flop | 1,056 read-data pins, each through buffers and inverters to one flop's D pin |
| clock-pin slew at TT | 60 ps | 47.2 ps |
| port-register skew | 5% of the period | 28.2 ps at SS |
| static IR drop | 2.5% per rail, shared with the chip | VDD 1.72%, VSS 1.72% from bumps of 50 um pitch, against the block's share of 2.0% |
| pin slew | Liberty limits (320 ps) | 308.7 ps at SS, 310.9 ps at FF |
| power at the workload | | 102.6 mW, 90.1 mW of it from the macros (64.6 mW from their Liberty, and the 1.5 mW each that the specification adds) |
| spare cells (own target) | 1% to 3% of the standard-cell area, every register within 20 um of a group of two flops and each logic type | 71 groups, 112.8 um2 (1.39%), farthest register 15.9 um |
| AXI tree balance (own target) | within 10 ps of the core tree with 3 ps to spare, at SS and FF | +4.1 ps at SS, -4.3 ps at FF, on the routed block |
| hand-off views (own target) | each port group's worst slack and clock-to-output within 5 ps of the routed block | within 0.001 ps at the slow, typical and fast corners; LEF size and all 855 pins equal |

## What is closed and what is open

Closed:

- The specification (Jambi-RSEQ interface, with the admission rule, the
  BIST register map and the RTL freeze at commit 55876ea), the design plan,
  the review table (with cases P1 to P3 of the power grid and A1 to A8, M1,
  M2 and B1 of the admission change) and the integration notes, in `doc/`.
- The RTL of every unit at full size, with the reference model and a
  self-checking testbench of twelve runs, all passing, 29 of 30 mutants and
  20 of 20 control mutants caught, and 99.6% of lines and 99.5% of branches
  covered. CI runs lock, design, bench, mutants and coverage. The reset runs
  hold every port handshake output low from the cycle after the edge that
  first samples its reset low, and fail unless some reset met each of them
  high (a write and a read response held by a low `BREADY` or `RREADY`
  among them).
- Three Murphi models, of the epoch protocol, the engine pipeline and the
  slot schedule (`make model`, outside CI), all passing; the epoch model is
  cut in two to finish within five minutes.
- Constraints by mode, the flow from synthesis to GDS with a slew repair
  before detailed routing and a scripted hold ECO in rounds on the routed
  block, and the CI checks on the placed block.
- Scan chains cut by the min-cut partitioning that the plan cites, balanced
  to within 1% of their mean, and the scan chain description for
  integration (`make scan-description`; its summary is
  `doc/scan_chains.rst`).
- The whole sign-off (SIGNOFF PASS) and the project's own scripts, each
  with a bad-input case that must fail.
- Release 1.3 (commit 55876ea): the port handshake outputs fall at the
  first edge that samples their reset low, shown by the reset runs, which
  fail on the RTL of release 1.2; the block laid out again from a clean
  checkout, `make signoff` (status 0) and the `--release` run both SIGNOFF
  PASS, the own scripts and the hand-off set built from the release build
  (run record "Release 1.3"). No ECO script or metal-change patch in the
  tree is tied to an earlier layout, so none was set aside.
- Spare cells: groups placed by a flow script after global placement,
  `dont_touch` through every repair, their flops clocked from the tree's
  leaf nets and in no chain; the targets check holds their area, reach and
  connections, and `make handoff` lists them (`rseq_spares.txt`). The
  integration notes say how a metal-only change uses them.
- The AXI tree's balance measured and corrected on the routed block by each
  ECO round, in place of the 9 ps allowance alone (run records "Release
  1.2" and "Release 1.3").
- The hand-off views read against the routed block: the Liberty views'
  port-group slack and clock-to-output and the LEF abstract's size and pins,
  in `make own-checks`, each with a bad-input case.
- The cause of release 1.1's rise in register-to-register hold cells,
  measured (run record "Register-to-register hold cells in release 1.1"):
  another placement and tree after the setup margin changed.
- Earlier releases, each signed off from a clean checkout in its run
  record: release 1.2 (commit c7a43fb, run record "Release 1.2"), release
  1.1 (commit 86ef720, "Release 1.1") and release 1.0 (commit 69d9b75,
  "Release 1.0").
- The ECO stage's handling of a pin without an access point (DRT-1231):
  it moves or removes the delay cell that caused it, routes again and
  fails with the endpoint named if it cannot mend it; shown by the ECO
  access case of `make ci` and `make own-checks`.
- The hand-off views (`make handoff`): the LEF abstract, Liberty at the
  slow, typical and fast corners, each written in a session of its own, the
  netlist, SPEF, GDS, the constraints of each mode, the scan chain
  description and the spare list. They rest on the typical-only SRAM views,
  so their macro arcs are estimates.

Open:

- One mutant survives (number 18 of the draw): the registered AXI reset
  stuck at 1 on `ARREADY`'s flop. The reset pin now clears that flop at
  the first edge that samples it low, so the mutant can act only in the
  one cycle where the registered copy is still low after the pin has
  risen. `ARREADY` is 0 then, and only `IDLE` can raise it, on an
  `ARVALID` that AXI keeps low until an edge that samples the reset
  high. So no input sequence that keeps AXI's reset rules shows the
  mutant, and no test was written for it. This rests on reasoning over the
  RTL; the sign-off command's equivalence proof allows any inputs and
  counts the mutant as a survivor.
- The bench's counter checks accept `DECISIONS`, `REJECTS` and `SEQUENCE`
  anywhere from the count taken at the egress to that count plus the
  orders inside the block, so a counter that stepped when the engine
  decides would pass them too. That the three count at the egress rests on
  the RTL, where each steps on a take at the egress, and no test pins it.
  This was found by reading the checks; no mutant was run against it.
- The outline follows the synthesised area: the flow sizes the core at 52%
  of it, so the RTL repair of release 1.3 moved the die from 149.04 to
  149.472 um in width. Pinning the outline across releases has not been
  tried.
- No flat timing of a chip with this block has been run, and nothing at a
  higher level has read the hand-off views. The own view check compares
  them with the block only at the constraints' 4 fF output load and
  without on-chip variation, which the views leave to the chip.
- The tree stage still balances the AXI tree on placement estimates with
  the fixed 9 ps allowance for the clock rule, which missed by 12.6 ps at
  FF on the release 1.3 block (16.8 ps on release 1.2's); the ECO corrects
  the balance on the routed block one root stage at a time (one swap in
  each). Why the clock rule
  moves the core tree more than the AXI tree has not been measured.
- The spares have not been used in a metal-only change, and a spare flop
  taken into use stays out of scan.
- The clock-pin slew at TT was 50.5 ps in release 1.1, 56.3 ps in release
  1.2 and 47.2 ps in release 1.3, against the limit of 60 ps; what moves it
  from one placement to the next has not been measured.
- The register-to-register hold cell count follows the placement and its
  tree (808 in release 1.1, 465 in release 1.2, 643 in release 1.3); the flow has no control
  of the capture-late skew that drives it.
- The clock rule (double spacing on the 395 upper clock nets) doubles the
  detailed router's CPU time (30,437 s against 16,357 s for the same block
  routed without it) and makes each ECO round take 20 to 40 minutes, so the
  release 1.1 flow took 199 minutes against 104 for release 1.0 on the
  machine of those runs (run records "Release 1.0" and "Release 1.1"). A rule
  on fewer layers has not been tried, and no check here measures what the
  rule gains against coupling.
- The ECO's router has stopped on scan-enable pins without an access point
  (DRT-1231) where no new cell is near, in one earlier clean build and in
  the release build of 1.3 (on `u_engine.history1_state[10]`). The cause is
  not known. The stage routes such a pin's net again in a new session and
  fails unless that route is clean, which it was both times.
- The hardware's start-of-epoch hold is checked by a bench assertion and not
  by the epoch model, and the grant blackouts at a window's ends only by the
  slot schedule model (run record "Admission at 32 orders an epoch").
- The drop analysis counts each macro at the kit's Liberty power with the
  specification's 1.5 mW added (3.8 to 5.9 mW), which is pessimistic
  against the specification's estimate of 1.5 mW.

## Use

| command | what it does |
|---|---|
| `make ci` | the checks of every landing: function checks (lock, design, bench, mutants, coverage), the flow through global placement with its checks, early sign-off on the placed block and the ECO routing case on a small block; this is the test command |
| `make flow-place` | synthesis, floorplan and global placement under `build/flow` |
| `make flow-report` | timing by mode after placement and a picture |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make flow-final` | clock tree, routing, the ECO stage, fill, final reports and GDS |
| `make signoff` | the whole flow to GDS, the whole sign-off and the project's own scripts (outside CI) |
| `make own-checks` | the project's own scripts alone, on the routed block, with the hand-off views and the LEF abstract read against it |
| `make flow-hold-measure` | hold cells of the routed block by path class and inserting stage, hold slack before repair and the estimates' error against extraction, in `build/flow/hold_measure` |
| `make handoff` | LEF abstract, Liberty at the slow, typical and fast corners, netlist, SPEF, GDS, constraints by mode, the scan chain description and the spare list, in `build/handoff` |

`build/` may be a link to a cache folder. A stage is redone when the content
of its inputs changes.

The project needs these tools on the machine: the `signoff` sign-off command,
OpenROAD-flow-scripts (`FLOW_HOME`) with its ASAP7 platform, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog 13 and KLayout's Python
module, and rumur for `make model`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/models/` the macros' simulation models |
| `tb/` | testbench and reference model; `tb/four_state/` and `tb/scan/` for the own scripts |
| `model/` | Murphi models |
| `flow/` | flow settings, Tcl hooks and constraints by mode |
| `scripts/` | the project's own checks, the scan chain description and the bump feed points |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, plan, review and integration notes |
| `runs/` | run records |
| `tests/cases/` | bad inputs that the checks must reject |
