# Jambi-RSEQ

Jambi-RSEQ is the risk sequencer of the broker gateway ASIC. It takes order
descriptors from eight session parsers, batches them into 256-cycle epochs of
the chip time base, merges every closed epoch into one sequence ordered by
arrival time and port, checks each order against its account in a one-cycle
loop and emits one 96-bit decision per cycle. It is one hardened block in
ASAP7 at 800 MHz with 17 SRAM macros, full scan and a memory BIST.

![routed block](runs/routed.png)

The picture is the routed block of release 1.1, drawn by `make flow-image`
from the release build (run record "Release 1.1" in `runs/`): epoch buffers
and lanes (blue) on the west, the merge tree (cyan), the account and limit
banks in two facing columns around the engine (red), the price memory, the
sequencer (pink) on the east and the registers (orange) to the south.

**Status: release 1.1, signed off.** Release 1.1 is commit 86ef720 (RTL
frozen at da2015a; the hold cell recovery flow). From a clean checkout of
that commit and an empty build folder, `make signoff` built the block from
synthesis to GDS at 1.25 ns and ended with status 0, and both its sign-off
step and the `--release` run read SIGNOFF PASS with an empty pending list:
29 checks pass, among them DRC, LVS, equivalence, gate simulation,
coverage, mutants, crossings, clocks, electrical limits, static IR drop
from the chip's bumps, the die-area goal, the recorded figures, and setup
and hold in every mode and corner. The project's own scripts (four-state
run, scan shift through all 40 chains, implementation targets with the
macro read paths, the chain balance and the AXI tree's insertion delay,
and the ECO access case) pass on the same build, and `make handoff` wrote
the hand-off set from it. Against release 1.0 the block has 3,329 hold
cells instead of 7,575, hold of +9.01 ps or more in every mode and corner
instead of +3.50 ps at FF, setup of +24.1 ps at SS, 49,548 cells instead
of 53,680 and 102.30 mW instead of 102.42 mW, in the same outline and
floorplan (run record "Release 1.1", with the before-and-after table).

The flow of release 1.1 orders the scan chains again on the built clock
tree, so that 9,360 of the 11,560 scan hops join flops on one leaf buffer;
repairs hold to 11 ps after the tree and at global routing (the ECO's 9 ps
plus the measured error of the estimates) and makes input buffers that miss
hold into delay cells; routes the clock tree's upper nets at double
spacing; repairs setup to 15 ps; and runs the ECO on the routed block in
rounds, with one view for each mode and corner as sign-off times them and a
mend of routes that its delay cells or a blocked pin stop (run records
"Hold cell recovery" and "Release 1.1").

**Previous release: 1.0**, commit 69d9b75, signed off the same way (run
record "Release 1.0"), with hold of +3.50 ps at FF and 7,575 hold cells;
its `make signoff` exit status was not captured.
The commits after it change no file of a checkout of 69d9b75, which has
not been built again since its release run.

## Targets and results

Figures are from the release run of commit 86ef720 (run record "Release
1.1" in `runs/`), the sign-off command's report and the own scripts of the
same build. Bench figures come from the sign-off command's bench runs. SRAM
timing and power rest on the kit's abstract, typical-only views, so those
figures are estimates.

| target | specification | measured |
|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.25 ns | WNS +24.1 ps in `func` and `mbist`, +5.66 ns in `shift` |
| hold at FF | 0 ps or better | +9.01 ps at FF, +14.94 ps at TT, +20.44 ps at SS, in every mode |
| modes | `func`, `mbist` at 800 MHz, `shift` at 100 MHz | all three timed at SS, TT and FF |
| throughput | one decision per cycle, same-account runs included | 1000 per 1,000 cycles over 8 whole saturated epochs (bench `workload`) |
| close to first decision | 16 cycles at most | 12 (bench `workload`) |
| full MBIST run | 25,000 cycles at most, all 17 macros | 11,146 cycles at the pins, all pass; each macro's fail bit shown (bench `mbist`, `mbist_faults`) |
| scan | at most 40 chains, none over 400 flops | 40 chains, 39 on `clk` of 293 to 297 flops (mean 295.0) and one of 94 on `aclk`; shift simulation passes on the routed netlist |
| size | about 50,000 cells, 17 macros | 44,145 after synthesis, 49,548 placed and routed (3,329 of them hold cells), 17 macros |
| outline | rectangle, aspect 1 to 1.4, 52% starting, die at most 24,600 um2 | die 149.04 x 164.16 um (24,466 um2), core aspect 1.10, 51.8% at the floorplan, 56.0% routed |
| routing | M1 to M7, M8 and M9 for power | signal routing M2 to M7, 0 router violations, DRC clean |
| SLVT share | 35% of cells at most | 1.3% |
| macro read paths | no test logic between read data and first flop | 1,056 read-data pins, each through buffers and inverters to one flop's D pin |
| clock-pin slew at TT | 60 ps | 50.5 ps |
| port-register skew | 5% of the period | 30.7 ps at SS |
| static IR drop | 2.5% per rail, shared with the chip | VDD 1.72%, VSS 1.72% from bumps of 50 um pitch, against the block's share of 2.0% |
| pin slew | Liberty limits (320 ps) | 278.3 ps at SS |
| power at the workload | | 102.3 mW, about 90 mW of it from the macros' Liberty |

## What is closed and what is open

Closed:

- The specification (Jambi-RSEQ interface, with the admission rule, the
  BIST register map and the RTL freeze at commit da2015a), the design plan,
  the review table (with cases P1 to P3 of the power grid and A1 to A8, M1,
  M2 and B1 of the admission change) and the integration notes, in `doc/`.
- The RTL of every unit at full size, with the reference model and a
  self-checking testbench of twelve runs, all passing, 30 of 30 mutants and
  20 of 20 control mutants caught, and 99.6% of lines and 99.5% of branches
  covered. CI runs lock, design, bench, mutants and coverage.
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
- Release 1.1 (commit 86ef720): the clean-checkout `make signoff` (status
  0) and the `--release` run, both SIGNOFF PASS, the own scripts and the
  hand-off set built from the release build, with every target of the hold
  cell recovery met: 3,329 hold cells (at most half of release 1.0's
  7,575), hold of +8 ps or more in every mode and corner, setup of +15 ps
  or more at SS, power under 102.4 mW, the same outline, DRC, LVS and IR
  drop (run record "Release 1.1").
- Release 1.0 (commit 69d9b75), the previous release (run record "Release
  1.0").
- The ECO stage's handling of a pin without an access point (DRT-1231):
  it moves or removes the delay cell that caused it, routes again and
  fails with the endpoint named if it cannot mend it; shown by the ECO
  access case of `make ci` and `make own-checks`.
- The hand-off views (`make handoff`): the LEF abstract, Liberty at the
  slow, typical and fast corners, each written in a session of its own, the
  netlist, SPEF, GDS, the constraints of each mode and the scan chain
  description. They rest on the typical-only SRAM views, so their macro
  arcs are estimates. Nothing at a higher level has read them.

Open:

- No flat timing of a chip with this block has been run, and nothing at a
  higher level has read the hand-off views.
- The AXI tree's balance allows for the clock rule by a fixed 9 ps,
  measured on one block. On the release block the AXI tree came out 8.3 ps
  (SS) and 9.6 ps (FF) ahead of the core tree, against the own target of
  10 ps and a prediction of 0.5 ps behind to 5 ps ahead, because the core
  tree itself came out later than on the block that was measured.
- The register-to-register paths hold 808 hold cells against 683 in
  release 1.0; the cause has not been measured.
- The clock rule (double spacing on the 395 upper clock nets) doubles the
  detailed router's CPU time (30,437 s against 16,357 s for the same block
  routed without it) and makes each ECO round take 20 to 40 minutes, so the
  release flow took 199 minutes against 104 for release 1.0. A rule
  on fewer layers has not been tried, and no check here measures what the
  rule gains against coupling.
- The ECO's router has stopped on scan-enable pins without an access point
  (DRT-1231) where no new cell is near, in one of the three clean builds
  that reached it (not in the release build). The cause is not known. The stage routes such a pin's net
  again in a new session and fails unless that route is clean, which it was
  in the one build that met it.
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
| `make own-checks` | the project's own scripts alone, on the routed block |
| `make flow-hold-measure` | hold cells of the routed block by path class and inserting stage, hold slack before repair and the estimates' error against extraction, in `build/flow/hold_measure` |
| `make handoff` | LEF abstract, Liberty at the slow, typical and fast corners, netlist, SPEF, GDS, constraints by mode and the scan chain description, in `build/handoff` |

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
