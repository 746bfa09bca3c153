# Jambi-RSEQ

Jambi-RSEQ is the risk sequencer of the broker gateway ASIC. It takes order
descriptors from eight session parsers, batches them into 256-cycle epochs of
the chip time base, merges every closed epoch into one sequence ordered by
arrival time and port, checks each order against its account in a one-cycle
loop and emits one 96-bit decision per cycle. It is one hardened block in
ASAP7 at 800 MHz with 17 SRAM macros, full scan and a memory BIST.

![routed block](runs/routed.png)

The picture is the routed block of the passing sign-off run (run record
"Sign-off with the new power grid" in `runs/`): epoch buffers and lanes
(blue) on the west, the merge tree (cyan), the account and limit banks in two
facing columns around the engine (red), the price memory, the sequencer
(pink) on the east and the registers (orange) to the south.

**Status: signed off.** The block of commit b33fac0 (flow, constraints and
scripts; RTL frozen at e79faf4) is routed to GDS at 1.25 ns, and the whole
sign-off command reads SIGNOFF PASS on it with an empty pending list: 28
checks pass, among them DRC, LVS, equivalence, gate simulation, coverage,
crossings, clocks, electrical limits, static IR drop from the chip's bumps,
and setup and hold in every mode and corner. The project's own scripts
(four-state run, scan shift through all 40 chains, implementation targets)
pass on the same block. `make signoff` was run in one go from a
clean checkout with an empty build folder, 1 hour 51 minutes on 8 threads.
It rebuilt a byte-identical routed database, read SIGNOFF PASS with the
record check against `runs/signoff.csv`, and passed the own scripts.

## Targets and results

Figures are from the passing sign-off run (run record "Sign-off with the new
power grid" in `runs/`, flow of commit b33fac0, figures recorded in
`runs/signoff.csv` at commit c5de62e) unless another run is named. SRAM
timing and power rest on the kit's abstract, typical-only views, so those
figures are estimates.

| target | specification | measured |
|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.25 ns | WNS +27.4 ps in `func` and `mbist`, +5.68 ns in `shift` |
| hold at FF | 0 ps or better | +2.52 ps in every mode |
| modes | `func`, `mbist` at 800 MHz, `shift` at 100 MHz | all three timed at SS, TT and FF |
| throughput | 1,000 decisions per 1,000 cycles | 1000 (bench `workload`) |
| close to first decision | 16 cycles at most | 12 (bench `workload`) |
| full MBIST run | 25,000 cycles at most, all 17 macros | 11,146 cycles, all pass; each macro's fail bit shown (bench `mbist`, `mbist_faults`) |
| scan | at most 40 chains, none over 400 flops | 40 chains of 94 to 384 flops, one clock each; shift simulation passes on the routed netlist |
| size | about 50,000 cells, 17 macros | 42,900 after synthesis, 52,150 placed and routed, 17 macros |
| outline | rectangle, aspect 1 to 1.4, 52% starting | core 143.9 x 159.8 um, aspect 1.11, 51.4% at the floorplan, 57.4% routed |
| routing | M1 to M7, M8 and M9 for power | signal routing M2 to M7, 0 router violations, DRC clean |
| SLVT share | 35% of cells at most | 1.1% |
| clock-pin slew at TT | 60 ps | 55.1 ps |
| port-register skew | 5% of the period | 38.4 ps at SS |
| static IR drop | 2.5% per rail, shared with the chip | VDD 1.72%, VSS 1.72% from bumps of 50 um pitch, against the block's share of 2.0% |
| pin slew | Liberty limits (320 ps) | 282.2 ps at SS, 279.4 ps at FF |
| power at the workload | | 101.3 mW, about 90 mW of it from the macros' Liberty |

## What is closed and what is open

Closed:

- The specification (Jambi-RSEQ interface), the design plan, the review
  table (with cases P1 to P3 of the power grid change) and the integration
  notes, in `doc/`. The RTL freeze is declared in the specification, at
  commit e79faf4.
- The RTL of every unit at full size, with the reference model and a
  self-checking testbench of eleven runs, all passing, 30 of 30 mutants and
  20 of 20 control mutants caught, and 100% of lines and branches covered.
  CI runs lock, design, bench, mutants and coverage.
- Two Murphi models of the epoch protocol and the engine pipeline
  (`make model`, outside CI), both passing.
- Constraints by mode, the flow from synthesis to GDS with a scripted ECO
  stage on the routed block, and the CI checks on the placed block
  (constraints, floorplan and scan targets, early sign-off).
- Scan chains cut by the min-cut partitioning that the plan cites, and the
  scan chain description for integration (`make scan-description`; its
  summary is `doc/scan_chains.rst`).
- The whole sign-off (SIGNOFF PASS) and the project's own scripts, run by
  `make signoff` after the sign-off command: the four-state Icarus run, the
  scan shift simulation and the implementation target check, each with a
  bad-input case that must fail. Flat timing across a hierarchy has no
  second level here, because the block is flat.
- Static IR drop from the chip's bumps, after the M8 and M9 straps went to
  a fifth of the chip's pitch, and the scan-enable slew, after repair with
  a slew margin.
- The hand-off views (`make handoff`, run on the signed-off block): the LEF
  abstract, Liberty views at the slow and at the fast corner, each written
  in a session of its own, the netlist, SPEF, GDS and constraints by mode.
  They rest on the typical-only SRAM views, so their macro arcs are
  estimates. Nothing at a higher level has read them yet.

Open:

- Hold at FF is +2.52 ps. Flat timing of a chip has read hold inside a
  block 4 to 6 ps worse than the block alone on this kit, so the chip may
  see a hold miss that the block does not. The ECO stage's hold margin
  stays at 0, because the one routing ECO with delay cells (8 ps margin)
  left 8 router shorts, and a flow hold margin of 22 ps doubled the hold
  buffers (7,815) and was stopped (run record "Sign-off with the new power
  grid").
- The drop analysis counts each macro at the kit's Liberty power with the
  specification's 1.5 mW added (3.8 to 5.9 mW), which is pessimistic
  against the specification's estimate of 1.5 mW.

## Use

| command | what it does |
|---|---|
| `make ci` | the checks of every landing: function checks (lock, design, bench, mutants, coverage), the flow through global placement with its checks, and early sign-off on the placed block; this is the test command |
| `make flow-place` | synthesis, floorplan and global placement under `build/flow` |
| `make flow-report` | timing by mode after placement and a picture |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make flow-final` | clock tree, routing, the ECO stage, fill, final reports and GDS |
| `make signoff` | the whole flow to GDS, the whole sign-off and the project's own scripts (outside CI) |
| `make own-checks` | the project's own scripts alone, on the routed block |
| `make handoff` | LEF abstract, Liberty at the slow and fast corners, netlist, SPEF, GDS and constraints by mode, in `build/handoff` |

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
