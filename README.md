# Jambi-RSEQ

Jambi-RSEQ is the risk sequencer of the broker gateway ASIC. It takes order
descriptors from eight session parsers, batches them into 256-cycle epochs of
the chip time base, merges every closed epoch into one sequence ordered by
arrival time and port, checks each order against its account in a one-cycle
loop and emits one 96-bit decision per cycle. It is one hardened block in
ASAP7 at 800 MHz with 17 SRAM macros, full scan and a memory BIST.

![routed block](runs/routed.png)

The picture is the routed block of release 1.0, drawn from the working
build, whose layout the release build reproduces (run records "Admission at
32 orders an epoch" and "Release 1.0" in `runs/`): epoch buffers and lanes
(blue) on the west, the merge tree (cyan), the account and limit banks in two
facing columns around the engine (red), the price memory, the sequencer
(pink) on the east and the registers (orange) to the south.

**Status: release 1.0, signed off.** Release 1.0 is commit 69d9b75 (RTL
frozen at da2015a; flow, constraints and scripts of 28d0f9f). From a clean
checkout of that commit and an empty build folder, `make signoff` built the
block from synthesis to GDS at 1.25 ns, and both its sign-off step and the
`--release` run read SIGNOFF PASS with an empty pending list: 29 checks
pass, among them DRC, LVS, equivalence, gate simulation, coverage, mutants,
crossings, clocks, electrical limits, static IR drop from the chip's bumps,
the die-area goal, the recorded figures, and setup and hold in every mode
and corner. The project's own scripts (four-state run, scan shift through
all 40 chains, implementation targets with the macro read paths and the
chain balance) pass on the same build, and `make handoff` wrote the hand-off
set from it. The clean build's netlist, DEF and SPEF are the same as the
working build's (run record "Release 1.0").

**After the release: hold ECO in rounds, signed off, not released.** The
flow of commit 31a0722 runs the ECO stage on the routed block at a 10 ps hold
margin, in rounds (37 delay cells in two rounds). In the working build that
block reads SIGNOFF PASS (28 checks, figures recorded in `runs/signoff.csv`)
with hold +8.20 ps at SS and +9.77 ps at FF, setup unchanged at +20.66 ps,
and the own scripts pass on it (run record "Hold ECO in rounds"). It has not
been built from a clean checkout, so it is not a release.

**After the release: hold cell recovery, built from a clean checkout, not
released.** The flow of commits 711d3ed to 95f888c orders the scan chains
again on the built clock tree, repairs hold to 11 ps instead of 15 ps (a
margin set from the measured error of the estimates), makes input buffers
that miss hold into delay cells, routes the clock tree's upper nets at
double spacing, and gives the ECO one view for each mode and corner, as
sign-off times them, with a mend of routes that its delay cells or a
blocked pin stop (run record "Hold cell recovery"). A clean checkout of
95f888c, built from an empty build folder with `make signoff` (status 2),
gave a block with 3,264 hold cells against release 1.0's 7,575, hold of
+9.06 ps or more in every mode and corner, 102.29 mW and 49,432 cells.
Sign-off passed 28 checks and failed one, the recorded figures, because
`runs/signoff.csv` still held those of an older block; it now holds
this build's. Setup at SS is
+13.25 ps, under the +15 ps target, and the own target on the AXI tree's
insertion delay (within 10 ps of the core tree) is missed at SS with
+23.2 ps, since the clock rule speeds up the core tree. The commit after
that build raises the setup margin to 15 ps and lets the AXI balance allow
for the clock rule (run record "Hold cell recovery", section "Changes for
the next build"). Release 1.1 is not made, and release 1.0 remains the
release.

## Targets and results

Figures are from the release run of commit 69d9b75 (run record "Release
1.0" in `runs/`); they equal those of the working build of the same flow
(run record "Admission at 32 orders an epoch"). The hold ECO after the
release changed the hold figures, and the cells and wires slightly; its
figures are those of `runs/signoff.csv` and of its run record "Hold ECO in
rounds". Bench figures come from the sign-off command's bench runs. SRAM
timing and power rest on the kit's abstract, typical-only views, so those
figures are estimates.

| target | specification | measured |
|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.25 ns | WNS +20.6 ps in `func` and `mbist`, +5.67 ns in `shift` |
| hold at FF | 0 ps or better | +3.50 ps in every mode (after the hold ECO: +9.77 ps at FF, +8.20 ps at SS) |
| modes | `func`, `mbist` at 800 MHz, `shift` at 100 MHz | all three timed at SS, TT and FF |
| throughput | one decision per cycle, same-account runs included | 1000 per 1,000 cycles over 8 whole saturated epochs (bench `workload`) |
| close to first decision | 16 cycles at most | 12 (bench `workload`) |
| full MBIST run | 25,000 cycles at most, all 17 macros | 11,146 cycles at the pins, all pass; each macro's fail bit shown (bench `mbist`, `mbist_faults`) |
| scan | at most 40 chains, none over 400 flops | 40 chains, 39 on `clk` of 292 to 297 flops (mean 295.0) and one of 94 on `aclk`; shift simulation passes on the routed netlist |
| size | about 50,000 cells, 17 macros | 44,145 after synthesis, 53,680 placed and routed, 17 macros |
| outline | rectangle, aspect 1 to 1.4, 52% starting, die at most 24,600 um2 | die 149.04 x 164.16 um (24,466 um2), core aspect 1.10, 51.8% at the floorplan, 57.8% routed |
| routing | M1 to M7, M8 and M9 for power | signal routing M2 to M7, 0 router violations, DRC clean |
| SLVT share | 35% of cells at most | 1.3% |
| macro read paths | no test logic between read data and first flop | 1,056 read-data pins, each through buffers and inverters to one flop's D pin |
| clock-pin slew at TT | 60 ps | 48.8 ps |
| port-register skew | 5% of the period | 35.0 ps at SS |
| static IR drop | 2.5% per rail, shared with the chip | VDD 1.72%, VSS 1.72% from bumps of 50 um pitch, against the block's share of 2.0% |
| pin slew | Liberty limits (320 ps) | 304.2 ps at FF |
| power at the workload | | 102.4 mW, about 90 mW of it from the macros' Liberty |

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
- Release 1.0 (commit 69d9b75): the clean-checkout `make signoff` and the
  `--release` run, both SIGNOFF PASS, and the hand-off set built from the
  release build (run record "Release 1.0").
- The hand-off views (`make handoff`): the LEF abstract, Liberty at the
  slow, typical and fast corners, each written in a session of its own, the
  netlist, SPEF, GDS, the constraints of each mode and the scan chain
  description. They rest on the typical-only SRAM views, so their macro
  arcs are estimates. Nothing at a higher level has read them.

Open:

- Release 1.0 closes hold at FF with +3.50 ps. The hold ECO after it gives
  +8.20 ps at SS and +9.77 ps at FF in the working build. Release 1.1 is not
  made. Its clean build of 95f888c meets the hold cell, hold, power,
  outline, DRC, LVS and IR drop targets, but is not signed off (its figures
  were not recorded before the run), misses the setup target (+13.25 ps
  against +15) and the own AXI insertion target at SS (+23.2 ps against
  10). The fixes of both misses have not been built to the end. A release
  needs a build that records the new figures and then a clean build of the
  commit that holds them, about four hours each here. No flat timing of a
  chip with this block has been run.
- The clock rule (double spacing on the 395 upper clock nets) doubles the
  detailed router's CPU time (30,437 s against 16,357 s for the same block
  routed without it) and makes each ECO round take about 20 minutes. A rule
  on fewer layers has not been tried, and no check here measures what the
  rule gains against coupling.
- The ECO's router has stopped on scan-enable pins without an access point
  (DRT-1231) where no new cell is near, in one of the two clean builds that
  reached it. The cause is not known. The stage routes such a pin's net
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
