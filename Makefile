# Jambi-RSEQ block

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/rseq.toml
SIGNOFF_THREADS := 8

.PHONY: all
all: ci

include flow/flow.mk
include flow/views.mk
include model/model.mk

# Checks of every landing
.PHONY: ci function early
ci: function flow-ci early eco-access-case

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out build/signoff/function

early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_THREADS) --out build/signoff/early

# Whole sign-off, outside CI
# The command runs first, and the project's own checks run after it whatever
# its verdict, so that one make run reports every miss. The run fails if
# either part failed.
.PHONY: signoff signoff-run own-checks
signoff: flow-final
	@status=0; \
	  $(MAKE) --no-print-directory signoff-run || status=1; \
	  $(MAKE) --no-print-directory -k own-checks || status=1; \
	  exit $$status

signoff-run: flow-final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/rseq

own-checks: four-state four-state-case scan-shift scan-shift-case scan-description targets targets-case eco-access-case \
  view-timing view-timing-case view-abstract view-abstract-case

# Four-state run of the RTL in Icarus
.PHONY: four-state four-state-case
four-state:
	scripts/four_state_sim.sh build/four_state

# The run must fail with one control output forced unknown.
four-state-case:
	scripts/four_state_sim.sh build/four_state_case --case x_output > build/four_state_case.log 2>&1; \
	  status=$$?; cat build/four_state_case.log; test $$status -ne 0
	grep -q "^FAIL four_state" build/four_state_case.log

# Scan shift through every chain of the routed block
SCAN_CHAINS_FILE = $(FLOW_RESULTS)/scan_chains.txt

.PHONY: scan-shift scan-shift-case scan-description
scan-shift: flow-final
	$(PYTHON_EXE) scripts/scan_shift_sim.py $(FLOW_FINAL) $(SCAN_CHAINS_FILE) build/scan_shift

# The simulation must fail on the damaged chains file.
scan-shift-case: flow-final
	@mkdir -p build/scan_shift_case
	$(PYTHON_EXE) tests/cases/bad_scan_chains.py $(SCAN_CHAINS_FILE) build/scan_shift_case/scan_chains.txt
	$(PYTHON_EXE) scripts/scan_shift_sim.py $(FLOW_FINAL) build/scan_shift_case/scan_chains.txt build/scan_shift_case \
	  > build/scan_shift_case/case.log 2>&1; status=$$?; cat build/scan_shift_case/case.log; test $$status -ne 0
	grep -q "^FAIL scan_shift" build/scan_shift_case/case.log

# Scan chain description for chip integration
scan-description: scan-shift
	$(PYTHON_EXE) scripts/scan_description.py $(SCAN_CHAINS_FILE) $(FLOW_FINAL) \
	  --out build/handoff/rseq_scan_chains.txt --summary doc/scan_chains.rst

# Implementation targets of the routed block
TARGETS_INPUTS = DESIGN=$(FLOW_FINAL) FLOORPLAN=$(FLOW_FLOORPLANNED) CONFIG=flow/config.mk \
  LIMITS=signoff/rseq.limits.toml CHAINS=$(SCAN_CHAINS_FILE) SPEF=$(FLOW_RESULTS)/6_final.spef

.PHONY: targets targets-case
targets: flow-final
	$(TARGETS_INPUTS) $(FLOW_MAKE) run RUN_SCRIPT=scripts/check_targets.tcl RUN_LOG_NAME_STEM=check_targets

# The check must fail on the damaged copy of the routed block, and each
# damaged target must fail on its own line.
TARGETS_DAMAGED = "pins egress" "SLVT cells" "clock tree" "chains stitched" "macro read paths" "chain clocks" "chain balance" \
  "spare reach" "spare connections" "AXI insertion slow" "AXI insertion fast"

targets-case: flow-final
	@mkdir -p build/targets_case
	$(TARGETS_INPUTS) DAMAGE=tests/cases/bad_targets.tcl DAMAGE_DIR=build/targets_case $(FLOW_MAKE) run \
	  RUN_SCRIPT=scripts/check_targets.tcl RUN_LOG_NAME_STEM=check_targets_case > build/targets_case/case.log 2>&1; \
	  status=$$?; cat build/targets_case/case.log; test $$status -ne 0
	for target in $(TARGETS_DAMAGED); do \
	  grep -q "^FAIL $$target:" build/targets_case/case.log || { echo "no failure of $$target"; exit 1; }; \
	done

# The ECO's routing on a small block of four flops
# A delay cell under an M2 strap leaves shorts that the router can't clear.
# The block session must blame that cell, the mend session must move it and
# route clean, the stuck session must stop naming the endpoint of a cell that
# can neither move nor go, and the access session, with a stand-in router
# that stops on a pin without access point (DRT-1231), must blame a stop on
# the new cell's pin on that cell and send a far pin's net to be routed again.
ECO_ACCESS_DIR = build/eco_access_case

.PHONY: eco-access-case
eco-access-case:
	@rm -rf $(ECO_ACCESS_DIR); mkdir -p $(ECO_ACCESS_DIR)
	for step in block mend stuck access; do \
	  ECO_ACCESS_DIR=$(ECO_ACCESS_DIR) ECO_ACCESS_STEP=$$step FLOW_HOME=$(FLOW_HOME) \
	    timeout 600 openroad -no_init -no_splash -threads 4 -exit tests/cases/eco_access.tcl \
	    > $(ECO_ACCESS_DIR)/$$step.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL) eco_access" $(ECO_ACCESS_DIR)/$$step.log; \
	  test $$status -eq 0 || exit 1; \
	  grep -q "^PASS eco_access $$step:" $(ECO_ACCESS_DIR)/$$step.log || exit 1; \
	done

# Hand-off views of the routed block
# Each timing view and each mode's constraints are written in a session of
# their own.
HANDOFF_DIR = $(abspath build/handoff)

.PHONY: handoff
handoff: flow-final scan-description
	HANDOFF_DIR=$(HANDOFF_DIR) $(FLOW_MAKE) run RUN_SCRIPT=flow/scripts/handoff_abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract
	HANDOFF_DIR=$(HANDOFF_DIR) $(FLOW_MAKE) run RUN_SCRIPT=flow/scripts/handoff_spares.tcl RUN_LOG_NAME_STEM=handoff_spares
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) $(FLOW_MAKE) run RUN_SCRIPT=flow/scripts/handoff_view.tcl \
	    RUN_LOG_NAME_STEM=handoff_$$corner || exit 1; \
	  $(PYTHON_EXE) flow/scripts/handoff_view_fix.py $(HANDOFF_DIR)/rseq_$$corner.lib \
	    $(FLOW_DIR)/objects/asap7/rseq/base/handoff_$${corner}_outputs.txt || exit 1; \
	done
	for mode in func mbist shift; do \
	  MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) $(FLOW_MAKE) run RUN_SCRIPT=flow/scripts/handoff_sdc.tcl \
	    RUN_LOG_NAME_STEM=handoff_sdc_$$mode || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF_DIR)/rseq.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF_DIR)/rseq.spef
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/rseq.gds
