# Jambi-RSEQ

Jambi-RSEQ is the risk sequencer of the broker gateway ASIC. It takes order
descriptors from eight session parsers, batches them into 256-cycle epochs of
the chip time base, merges every closed epoch into one sequence ordered by
arrival time and port, checks each order against its account in a one-cycle
loop and emits one 96-bit decision per cycle. It is one hardened block in
ASAP7 at 800 MHz with 17 SRAM macros, full scan and a memory BIST.

![routed block](runs/routed.png)

The picture is the routed block of release 1.2, drawn by `make flow-image`
from the release build (run record "Release 1.2" in `runs/`): epoch buffers
and lanes (blue) on the west, the merge tree (cyan), the account and limit
banks in two facing columns around the engine (red), the price memory, the
sequencer (pink) on the east and the registers (orange) to the south.

**Status: release 1.2, signed off.** Release 1.2 is commit c7a43fb (RTL
frozen at da2015a; the flow of release 1.1 with spare cells, the AXI tree
balanced on the routed block and the hand-off views checked against it).
From a clean checkout of that commit and an empty build folder, `make
signoff` built the block from synthesis to GDS at 1.25 ns and ended with
status 0, and both its sign-off step and the `--release` run read SIGNOFF
PASS with an empty pending list: 29 checks pass, among them DRC, LVS,
equivalence, gate simulation, coverage, mutants, crossings, clocks,
electrical limits, static IR drop from the chip's bumps, the die-area goal,
the recorded figures, and setup and hold in every mode and corner. The
project's own scripts (four-state run, scan shift through all 40 chains,
implementation targets with the spare cells and the AXI tree's balance, the
hand-off views and the LEF abstract read against the routed block, and the
ECO access case) pass on the same build, each with a bad-input case that
fails, and `make handoff` wrote the hand-off set, with the spare list, from
it. Against release 1.1 the block has 70 groups of spare cells (1.38% of
the standard-cell area, every register within 20 um of a complete group),
the AXI tree +2.2 ps (SS) and -3.6 ps (FF) from the core tree instead of
-8.3 and -9.6 ps, 2,869 hold cells instead of 3,329, hold of +9.00 ps or
more in every mode and corner, setup of +41.4 ps at SS, 49,974 cells
(840 of them spare and tie cells) and 102.63 mW instead of 102.30 mW, in
the same outline and floorplan (run record "Release 1.2", with the
before-and-after table).

The flow of release 1.2 puts groups of spare cells (two scan flops, two
inverters, a buffer, NAND2, NOR2, AO21, OA21, XOR2 and AO22 as the
multiplexer, with a tie-low cell) among the registers after global
placement, keeps them `dont_touch` through every repair, clocks their
flops from the leaf nets of the tree and leaves them out of scan. Each
round of its ECO reads both trees' mean register arrival on its own
extraction at SS and FF and resizes the AXI root's delay stages until both
lie within 7 ps. Otherwise it is the flow of release 1.1: it orders the
scan chains again on the built clock tree, repairs hold to 11 ps after the
tree and at global routing and makes input buffers that miss hold into
delay cells, routes the clock tree's upper nets at double spacing, repairs
setup to 15 ps, and runs the hold ECO on the routed block in rounds, with
one view for each mode and corner as sign-off times them (run records
"Hold cell recovery", "Release 1.1" and "Release 1.2").

**Previous releases.** Release 1.1, commit 86ef720, signed off the same
way with `make signoff` status 0 (run record "Release 1.1"): 3,329 hold
cells, hold of +9.01 ps or more, setup +24.1 ps, 49,548 cells and
102.30 mW, without spare cells. Release 1.0, commit 69d9b75 (run record
"Release 1.0"), with hold of +3.50 ps at FF and 7,575 hold cells; its
`make signoff` exit status was not captured. Neither commit has been
built again since its release run.

## Targets and results

Figures are from the release run of commit c7a43fb (run record "Release
1.2" in `runs/`), the sign-off command's report and the own scripts of the
same build. Bench figures come from the sign-off command's bench runs. SRAM
timing and power rest on the kit's abstract, typical-only views, so those
figures are estimates.

| target | specification | measured |
|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.25 ns | WNS +41.4 ps in `func` and `mbist`, +5.68 ns in `shift` |
| hold at FF | 0 ps or better | +9.00 ps at FF, +12.45 ps at TT, +10.00 ps at SS, in every mode |
| modes | `func`, `mbist` at 800 MHz, `shift` at 100 MHz | all three timed at SS, TT and FF |
| throughput | one decision per cycle, same-account runs included | 1000 per 1,000 cycles over 8 whole saturated epochs (bench `workload`) |
| close to first decision | 16 cycles at most | 12 (bench `workload`) |
| full MBIST run | 25,000 cycles at most, all 17 macros | 11,146 cycles at the pins, all pass; each macro's fail bit shown (bench `mbist`, `mbist_faults`) |
| scan | at most 40 chains, none over 400 flops | 40 chains, 39 on `clk` of 293 to 297 flops (mean 295.0) and one of 94 on `aclk`; shift simulation passes on the routed netlist |
| size | about 50,000 cells, 17 macros | 44,145 after synthesis, 49,974 placed and routed (2,869 of them hold cells, 840 spare and tie cells), 17 macros |
| outline | rectangle, aspect 1 to 1.4, 52% starting, die at most 24,600 um2 | die 149.04 x 164.16 um (24,466 um2), core aspect 1.10, 51.8% at the floorplan, 56.4% routed |
| routing | M1 to M7, M8 and M9 for power | signal routing M2 to M7, 0 router violations, DRC clean |
| SLVT share | 35% of cells at most | 1.4% |
| macro read paths | no test logic between read data and first flop | 1,056 read-data pins, each through buffers and inverters to one flop's D pin |
| clock-pin slew at TT | 60 ps | 56.3 ps |
| port-register skew | 5% of the period | 29.1 ps at SS |
| static IR drop | 2.5% per rail, shared with the chip | VDD 1.73%, VSS 1.72% from bumps of 50 um pitch, against the block's share of 2.0% |
| pin slew | Liberty limits (320 ps) | 283.9 ps at SS, 298.8 ps at FF |
| power at the workload | | 102.6 mW, about 90 mW of it from the macros' Liberty |
| spare cells (own target) | 1% to 3% of the standard-cell area, every register within 20 um of a group of two flops and each logic type | 70 groups, 111.2 um2 (1.38%), farthest register 15.9 um |
| AXI tree balance (own target) | within 10 ps of the core tree with 3 ps to spare, at SS and FF | +2.2 ps at SS, -3.6 ps at FF, on the routed block |
| hand-off views (own target) | each port group's worst slack and clock-to-output within 5 ps of the routed block | within 0.001 ps at the slow, typical and fast corners; LEF size and all 855 pins equal |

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
- Release 1.2 (commit c7a43fb): the clean-checkout `make signoff` (status
  0) and the `--release` run, both SIGNOFF PASS, the own scripts and the
  hand-off set with the spare list built from the release build, with
  every target of release 1.2 met: spare cells at 1.38% of the
  standard-cell area with every register within 20 um of a complete
  group, the AXI tree within 10 ps of the core tree with 3 ps to spare at
  SS and FF on the routed block, hold of +8 ps or more in every mode and
  corner, setup of +15 ps or more at SS, 2,869 hold cells (at most 3,787),
  power within 0.5% of release 1.1's, the same outline, DRC, LVS and IR
  drop (run record "Release 1.2").
- Spare cells: groups placed by a flow script after global placement,
  `dont_touch` through every repair, their flops clocked from the tree's
  leaf nets and in no chain; the targets check holds their area, reach and
  connections, and `make handoff` lists them (`rseq_spares.txt`). The
  integration notes say how a metal-only change uses them.
- The AXI tree's balance measured and corrected on the routed block by each
  ECO round, in place of the 9 ps allowance alone (run record "Release
  1.2").
- The hand-off views read against the routed block: the Liberty views'
  port-group slack and clock-to-output and the LEF abstract's size and pins,
  in `make own-checks`, each with a bad-input case.
- The cause of release 1.1's rise in register-to-register hold cells,
  measured (run record "Register-to-register hold cells in release 1.1"):
  another placement and tree after the setup margin changed. Release 1.2
  holds 465 of them.
- Release 1.1 (commit 86ef720): the clean-checkout `make signoff` (status
  0) and the `--release` run, both SIGNOFF PASS, the own scripts and the
  hand-off set built from the release build, with every target of the hold
  cell recovery met: 3,329 hold cells (at most half of release 1.0's
  7,575), hold of +8 ps or more in every mode and corner, setup of +15 ps
  or more at SS, power under 102.4 mW, the same outline, DRC, LVS and IR
  drop (run record "Release 1.1").
- Release 1.0 (commit 69d9b75), the first release (run record "Release
  1.0").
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

- No flat timing of a chip with this block has been run, and nothing at a
  higher level has read the hand-off views. The own view check compares
  them with the block only at the constraints' 4 fF output load and
  without on-chip variation, which the views leave to the chip.
- The tree stage still balances the AXI tree on placement estimates with
  the fixed 9 ps allowance for the clock rule, which missed by 16.8 ps at
  FF on the release 1.2 block; the ECO corrects the balance on the routed
  block one root stage at a time (one swap there). Why the clock rule
  moves the core tree more than the AXI tree has not been measured.
- The spares have not been used in a metal-only change, and a spare flop
  taken into use stays out of scan.
- The clock-pin slew at TT rose from 50.5 ps (release 1.1) to 56.3 ps,
  against the limit of 60 ps; whether the spare flops on the leaf nets or
  the new placement caused it has not been measured.
- The register-to-register hold cell count follows the placement and its
  tree (808 in release 1.1, 465 in release 1.2); the flow has no control
  of the capture-late skew that drives it.
- The clock rule (double spacing on the 395 upper clock nets) doubles the
  detailed router's CPU time (30,437 s against 16,357 s for the same block
  routed without it) and makes each ECO round take 20 to 40 minutes, so the
  release 1.1 flow took 199 minutes against 104 for release 1.0 on the
  machine of those runs (run records "Release 1.0" and "Release 1.1"). A rule
  on fewer layers has not been tried, and no check here measures what the
  rule gains against coupling.
- The ECO's router has stopped on scan-enable pins without an access point
  (DRT-1231) where no new cell is near, in one of the clean builds that
  reached it (not in the release builds of 1.1 and 1.2). The cause is not
  known. The stage routes such a pin's net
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
