# Block flow from synthesis to GDS

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
FLOW_RESULTS := $(FLOW_DIR)/results/asap7/rseq/base
FLOW_STAMPS := $(FLOW_DIR)/stamps
FLOW_THREADS := 8

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS, so the
# full list goes on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_DIR) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
PYTHON_EXE ?= python3

FLOW_RTL = $(sort $(wildcard rtl/*.sv))
FLOW_FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,floorplan.tcl scan_replace.tcl pins.tcl macro_place.tcl tapcell.tcl pdn.tcl)
FLOW_PLACE_SCRIPTS = $(addprefix flow/scripts/,scan_stitch.tcl scan_regions.py clock_port.tcl spare_cells.tcl supply_connect.tcl)
FLOW_CTS_SCRIPTS = $(addprefix flow/scripts/,cts_prepare.tcl cts_repair.tcl scan_reorder.tcl clock_ndr.tcl)
FLOW_ROUTE_SCRIPTS = flow/scripts/route_prepare.tcl
FLOW_ECO_SCRIPTS = $(addprefix flow/scripts/,eco_rounds.sh eco_extract.tcl eco_hold_view.tcl eco_axi_view.tcl eco_hold.tcl eco_mend.tcl eco_route.tcl)
ECO_HOLD_ROUNDS = $(shell sed -n 's/^export ECO_HOLD_ROUNDS *= *//p' flow/config.mk)
FLOW_FINAL_SCRIPTS = $(addprefix flow/scripts/,final_prepare.tcl final_timing.tcl)
FLOW_CONSTRAINTS = $(wildcard flow/constraints/*.sdc)

# Content stamps
# A stage's stamp holds the hash of what it reads. It is rewritten only when
# that hash changes, so a stage runs again after a change of content and
# never after a change of date alone.
define flow_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_CONFIG_BEFORE = awk '/^\# $(1)$$/{exit} {print}' flow/config.mk

$(FLOW_STAMPS)/synth.inputs: FORCE
	$(call flow_stamp,cat $(FLOW_RTL) flow/scripts/synth.tcl; $(call FLOW_CONFIG_BEFORE,Routing); echo '$(FLOW_DONT_USE)')

$(FLOW_STAMPS)/floorplan.inputs: $(FLOW_STAMPS)/synth.done FORCE
	$(call flow_stamp,cat $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_CONSTRAINTS) $(FLOW_FLOORPLAN_SCRIPTS); $(call FLOW_CONFIG_BEFORE,Placement))

$(FLOW_STAMPS)/place.inputs: $(FLOW_STAMPS)/floorplan.done FORCE
	$(call flow_stamp,cat $(FLOW_STAMPS)/floorplan.inputs $(FLOW_PLACE_SCRIPTS); $(call FLOW_CONFIG_BEFORE,Clock tree))

$(FLOW_STAMPS)/cts.inputs: $(FLOW_STAMPS)/repair.done FORCE
	$(call flow_stamp,cat $(FLOW_STAMPS)/place.inputs $(FLOW_CTS_SCRIPTS); $(call FLOW_CONFIG_BEFORE,Detailed route))

$(FLOW_STAMPS)/route.inputs: $(FLOW_STAMPS)/grt.done FORCE
	$(call flow_stamp,cat $(FLOW_STAMPS)/cts.inputs $(FLOW_ROUTE_SCRIPTS); $(call FLOW_CONFIG_BEFORE,Final))

$(FLOW_STAMPS)/eco.inputs: $(FLOW_STAMPS)/route.done FORCE
	$(call flow_stamp,cat $(FLOW_STAMPS)/route.inputs $(FLOW_ECO_SCRIPTS) flow/config.mk)

$(FLOW_STAMPS)/final.inputs: $(FLOW_STAMPS)/eco.done FORCE
	$(call flow_stamp,cat $(FLOW_STAMPS)/eco.inputs $(FLOW_FINAL_SCRIPTS) flow/config.mk)

# Stages
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.inputs
	$(FLOW_MAKE) do-yosys-canonicalize do-yosys
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.inputs
	cp flow/constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan
	touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.inputs
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Resizing and legal placement for the tree. The timing repair after
# placement is for the reports only.
$(FLOW_STAMPS)/repair.done: $(FLOW_STAMPS)/place.done
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	touch $@

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.inputs
	$(FLOW_MAKE) do-4_1_cts do-4_cts
	touch $@

# Global routing stops on any overflow, and detailed routing starts from the
# routed guides only after its own stamp, so a congested or badly timed run
# can be looked at before the long step.
$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/cts.done
	$(FLOW_MAKE) do-5_1_grt
	touch $@

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.inputs
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route.sdc
	touch $@

# The hold ECO reads the filled, routed block and writes 5_route.odb, which
# the stock flow would copy unchanged. It runs in rounds (eco_rounds.sh).
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.inputs
	flow/scripts/eco_rounds.sh $(FLOW_RESULTS) $(ECO_HOLD_ROUNDS) $(FLOW_MAKE)
	touch $@

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.inputs
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

.PHONY: flow-synth flow-floorplan flow-place flow-repair flow-cts flow-grt flow-route flow-eco flow-final
flow-synth: $(FLOW_STAMPS)/synth.done
flow-floorplan: $(FLOW_STAMPS)/floorplan.done
flow-place: $(FLOW_STAMPS)/place.done
flow-repair: $(FLOW_STAMPS)/repair.done
flow-cts: $(FLOW_STAMPS)/cts.done
flow-grt: $(FLOW_STAMPS)/grt.done
flow-route: $(FLOW_STAMPS)/route.done
flow-eco: $(FLOW_STAMPS)/eco.done
flow-final: $(FLOW_STAMPS)/final.done

# Checks on the placed block
# The CI run fails on an unconstrained endpoint or a constraint that matches
# nothing in any mode, on an illegal macro, an unconnected supply, or a miss
# of the floorplan and scan targets.
FLOW_PLACED = $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_FLOORPLANNED = $(FLOW_RESULTS)/2_1_floorplan.odb

.PHONY: flow-check-constraints flow-check-floorplan flow-check-case flow-report flow-ci
flow-check-constraints: flow-place
	for mode in func mbist shift; do \
	  MODE=$$mode DESIGN=$(FLOW_PLACED) $(FLOW_MAKE) run RUN_SCRIPT=scripts/check_constraints.tcl \
	    RUN_LOG_NAME_STEM=check_constraints_$$mode || exit 1; \
	done

flow-check-floorplan: flow-place
	DESIGN=$(FLOW_PLACED) FLOORPLAN=$(FLOW_FLOORPLANNED) CONFIG=flow/config.mk \
	  $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# The check must fail on the damaged copy of the placed block.
flow-check-case: flow-place
	@mkdir -p $(FLOW_DIR)/checks
	DESIGN=$(FLOW_PLACED) FLOORPLAN=$(FLOW_FLOORPLANNED) CONFIG=tests/cases/bad_config.mk \
	  DAMAGE=tests/cases/bad_placement.tcl \
	  $(FLOW_OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/checks/case.log 2>&1; \
	  status=$$?; cat $(FLOW_DIR)/checks/case.log; test $$status -ne 0
	grep -q "^FAIL" $(FLOW_DIR)/checks/case.log

# Setup and hold by mode, before and after repair, and a picture
FLOW_REPAIRED = $(FLOW_RESULTS)/3_6_place_repair_timing.odb

flow-report: flow-repair
	for design in $(FLOW_PLACED) $(FLOW_REPAIRED); do \
	  for mode in func mbist; do \
	    MODE=$$mode DESIGN=$$design $(FLOW_MAKE) run RUN_SCRIPT=flow/scripts/report_modes.tcl \
	      RUN_LOG_NAME_STEM=timing_$$(basename $$design .odb)_$$mode || exit 1; \
	  done; \
	done
	DESIGN=$(FLOW_REPAIRED) BOXES=$(FLOW_DIR)/placed_boxes.txt $(FLOW_OPENROAD) flow/scripts/dump_placement.tcl
	$(PYTHON_EXE) flow/scripts/save_image.py $(FLOW_DIR)/placed_boxes.txt $(FLOW_DIR)/placed.png

# Small picture of the routed block
FLOW_FINAL = $(FLOW_RESULTS)/6_final.odb

.PHONY: flow-image
flow-image: flow-final
	DESIGN=$(FLOW_FINAL) BOXES=$(FLOW_DIR)/final_boxes.txt $(FLOW_OPENROAD) flow/scripts/dump_placement.tcl
	$(PYTHON_EXE) flow/scripts/save_image.py $(FLOW_DIR)/final_boxes.txt $(FLOW_DIR)/final.png 600

flow-ci: flow-check-constraints flow-check-floorplan flow-check-case

# Hold cells by path class and stage, hold slack before repair and the
# estimates' error against extraction at the fast corner
HOLD_MEASURE_DIR = $(FLOW_DIR)/hold_measure
HOLD_MEASURE_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/config.mk)
HOLD_MEASURE_RUN = HOLD_RESULTS=$(abspath $(FLOW_RESULTS)) HOLD_OUTPUT=$(abspath $(HOLD_MEASURE_DIR)) $(FLOW_MAKE) NUM_CORES=1 run \
  RUN_SCRIPT=flow/scripts/hold_measure.tcl

.PHONY: flow-hold-measure
flow-hold-measure: flow-final
	rm -rf $(HOLD_MEASURE_DIR); mkdir -p $(HOLD_MEASURE_DIR)
	for job in netlist extracted unrepaired global_route placement; do \
	  HOLD_JOB=$$job $(HOLD_MEASURE_RUN) RUN_LOG_NAME_STEM=hold_measure_$$job || exit 1; \
	done
	HOLD_JOB=placement HOLD_DESIGN=5_1_grt.odb $(HOLD_MEASURE_RUN) RUN_LOG_NAME_STEM=hold_measure_placement_grt
	HOLD_OUTPUT=$(HOLD_MEASURE_DIR) HOLD_MARGIN=$(HOLD_MEASURE_MARGIN) $(PYTHON_EXE) flow/scripts/hold_measure.py \
	  > $(HOLD_MEASURE_DIR)/summary.txt

# Sign-off's own early check of the constraints and taps on the placed block
.PHONY: flow-early
flow-early: flow-place
	signoff run signoff/rseq.toml --early $(FLOW_PLACED)

.PHONY: FORCE
FORCE:
