# Jambi-RSEQ block settings for OpenROAD-flow-scripts

export DESIGN_NAME = rseq
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = flow/constraints/flow.sdc

# Libraries
# LVT is the default flavour and gives the flops, clock buffers and taps.
# Synthesis maps to LVT alone, and the repair steps may swap cells to SLVT.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast

export SRAM_MACROS = fakeregfile_64x64 fakeregfile_128x64 fakeram7_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The kit has one typical view of each macro, so both corners read it.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The fakeregfile GDS is empty.
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ABC_AREA = 0

# Adders are left to ABC, because the stock map to FAx1 and HAxp5 gives slow
# carry chains at 800 MHz on this kit.
export ADDER_MAP_FILE =

export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 8
export SCAN_ENABLE_PORT = scan_en

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Timing repair
# Setup is repaired to 15 ps, the block's setup target at the slow corner.
# In the clean builds of release 1.0 and of 95f888c, the worst path read
# 10.2 and 2.8 ps better at sign-off than on the global-route estimate that
# the repair had left at 10.4 ps, so a margin of 10 ps gave +20.6 ps once
# and +13.25 ps once. (Earlier blocks lost up to 10 ps against global
# routing on their worst paths, before the tree was balanced and the ports
# budgeted from it.) Slews are repaired to 10% under
# the limit, because detailed routing put a few scan-enable branches, whose
# far ends hang on M2 and M3, 5% over the limit at the fast corner.
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN = 10
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Floorplan
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT = 1.1
export FLOORPLAN_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = flow/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_replace.tcl
export IO_CONSTRAINTS = flow/scripts/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Macros
export MACRO_PLACEMENT_TCL = flow/scripts/macro_place.tcl
export MACRO_HALO = 2.16 1.08
export MACRO_PLACE_HALO = $(MACRO_HALO)
export MACRO_ROWS_HALO_X = $(word 1,$(MACRO_HALO))
export MACRO_ROWS_HALO_Y = $(word 2,$(MACRO_HALO))
export TAPCELL_TCL = flow/scripts/tapcell.tcl

# Power grid
export PDN_TCL = flow/scripts/pdn.tcl
export POWER_STRAP_PITCH = 25.0

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/spare_cells.tcl
# Spare cells for metal-only changes, in groups that reach every register
# within the radius (um), closer in the control units, and none within the
# channel distance of a macro (um). The radius leaves 4 um of the 20 um
# reach to legal placement and repair.
export SPARE_RADIUS = 16
export SPARE_CONTROL_RADIUS = 11
export SPARE_CONTROL_REGIONS = sequencer registers bist
export SPARE_CHANNEL = 5
export SCAN_CHAINS = 40
export SCAN_CHAIN_MAX = 400

# Clock tree
# The stock repair after the tree would time the ports against ideal clocks,
# so the tree step skips it and the post-tree hook repairs with the SDC read
# again. SDC_FILE is unset by then, so the hook takes the path from here.
export FLOW_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/scripts/cts_prepare.tcl
export POST_CTS_TCL = flow/scripts/cts_repair.tcl
# The tree builder's own rule is left off, and the global-route hook puts
# double spacing on every clock net above the leaf level instead (395 nets on
# release 1.0's tree). Up to release 1.0 the clock nets had no rule at all,
# because the repair after the tree once stopped with ODB-0445 while the
# builder's rule was on. This OpenROAD build did not give that error again
# with either rule. The kit allows no width between the minimum and five
# times it on M4 to M7, so the width stays at the minimum.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -apply_ndr none
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/clock_ndr.tcl
# The AXI tree is balanced first on placement estimates, which do not see
# that rule. Routed and extracted, the double spacing made the core tree's
# mean register arrival 17.9 ps (slow) and 10.4 ps (fast) earlier than the
# same block routed without the rule, and the AXI tree's 2.8 and 1.5 ps. The
# tree step therefore starts from that difference at the fast corner (ps),
# and the ECO rounds balance the routed block on its own extraction.
export AXI_TREE_ROUTED_OFFSET = 9
# Hold is repaired after the tree and at global routing to the ECO's margin
# plus the estimates' error at the fast corner. On release 1.0, endpoints
# estimated within 5 ps above the repair's margin read 1.4 ps (placement)
# and 2.1 ps (global routing) worse once extracted at the 95th percentile,
# so 11 ps leaves about one endpoint in twenty near the margin to the ECO.
export HOLD_SLACK_MARGIN = 11
# Input port buffers that miss hold become HB4 delay cells where their setup
# slack at the slow corner exceeds the reserve (ps).
export PORT_HOLD_CELL = HB4xp67_ASAP7_75t_L
export PORT_HOLD_SETUP_RESERVE = 100
# The chains are ordered again on the built tree, one leaf group after the
# other inside each min-cut region. Between groups, each ps of hold that a
# hop loses weighs as much as 1 um of scan wire. On release 1.0's placement
# this cut the hops between leaves from 6,380 to 2,384 and their hold loss
# from 43,449 to 12,072 ps, with 8% less scan wire (36.4 to 33.6 mm).
export SCAN_REORDER_SKEW_WEIGHT = 1

# Detailed route
export PRE_DETAIL_ROUTE_TCL = flow/scripts/route_prepare.tcl
export ROUTE_SLEW_MARGIN = 20

# Final
export PRE_FINAL_REPORT_TCL = flow/scripts/final_prepare.tcl
export POST_FINAL_REPORT_TCL = flow/scripts/final_timing.tcl

# Hold ECO on the routed block
# The ECO mends endpoints under the margin on the flow's extraction, in one
# session for each mode and corner that sign-off times, each with its own
# constraints, where setup slack pays for a delay cell. These views read the
# same slacks as sign-off, so the margin is the block's hold target of 8 ps
# and 1 ps more.
# A delay cell reroutes its whole net and moves the hold of the net's other
# loads, so the ECO runs in rounds. The clean build of 35170cc still mended
# one endpoint in its third round, so a fourth round is allowed, which on
# such a block reads the mended block again and finds nothing.
# The platform bars the HB delay cells only through its *xp* pattern, and the
# ECO names HB1 directly.
export ECO_HOLD_MARGIN = 9
export ECO_HOLD_ROUNDS = 4
export ECO_HOLD_CELL = HB1xp67_ASAP7_75t_L
export ECO_MODES = func mbist shift
export ECO_CORNERS = slow typical fast

# AXI tree on the routed block
# Each ECO round reads both trees' mean register arrival at the slow and
# fast corners and resizes the AXI root's delay stages until both lie within
# this window (ps), the 10 ps target less 3 ps to spare.
export AXI_TREE_WINDOW = 7
