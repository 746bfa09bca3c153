# Checks of the hand-off views against the routed block

# Timing views
# Each corner is read twice, in sessions of their own: the routed block with
# its SPEF in openroad, then the corner's view as the one cell of a top module
# in sta, under the constraints the block session wrote. The worst slack and
# output arrival of each port group must agree within 5 ps.
VIEW_TIMING_DIR = $(abspath build/view_timing)
VIEW_TIMING_CASE_DIR = $(abspath build/view_timing_case)
VIEW_CORNERS = slow typical fast
VIEW_THREADS = 4

# Sessions of one corner: corner, view library, output folder
view_timing_sessions = \
  VIEW_CORNER=$(1) VIEW_READING=block VIEW_FIGURES=$(3)/$(1)_block.txt VIEW_CONSTRAINTS=$(3)/$(1).sdc \
    timeout 1800 $(FLOW_MAKE) NUM_CORES=$(VIEW_THREADS) run RUN_SCRIPT=scripts/check_view_timing.tcl \
    RUN_LOG_NAME_STEM=view_timing_$(1) > $(3)/$(1)_block.log 2>&1; \
  VIEW_CORNER=$(1) VIEW_READING=view VIEW_FIGURES=$(3)/$(1)_view.txt VIEW_CONSTRAINTS=$(3)/$(1).sdc \
    VIEW_LIB=$(2) VIEW_NETLIST=$(HANDOFF_DIR)/rseq.v \
    timeout 600 sta -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/check_view_timing.tcl \
    > $(3)/$(1)_view.log 2>&1

.PHONY: view-timing view-timing-case
view-timing: handoff
	@rm -rf $(VIEW_TIMING_DIR); mkdir -p $(VIEW_TIMING_DIR)
	for corner in $(VIEW_CORNERS); do \
	  $(call view_timing_sessions,$${corner},$(HANDOFF_DIR)/rseq_$${corner}.lib,$(VIEW_TIMING_DIR)); \
	done; \
	$(PYTHON_EXE) scripts/check_view_timing.py $(VIEW_TIMING_DIR) $(VIEW_CORNERS) > $(VIEW_TIMING_DIR)/check.log 2>&1; \
	  status=$$?; cat $(VIEW_TIMING_DIR)/check.log; exit $$status

# The check must fail on a slow view whose egress clock-to-output arcs are
# 20 ps late, on the egress outputs' setup slack and latest arrival.
VIEW_TIMING_DAMAGED = "egr_out setup" "egr_out arrival_max"

view-timing-case: handoff
	@rm -rf $(VIEW_TIMING_CASE_DIR); mkdir -p $(VIEW_TIMING_CASE_DIR)
	$(PYTHON_EXE) tests/cases/bad_view_timing.py $(HANDOFF_DIR)/rseq_slow.lib $(VIEW_TIMING_CASE_DIR)/rseq_slow.lib
	$(call view_timing_sessions,slow,$(VIEW_TIMING_CASE_DIR)/rseq_slow.lib,$(VIEW_TIMING_CASE_DIR))
	$(PYTHON_EXE) scripts/check_view_timing.py $(VIEW_TIMING_CASE_DIR) slow > $(VIEW_TIMING_CASE_DIR)/case.log 2>&1; \
	  status=$$?; cat $(VIEW_TIMING_CASE_DIR)/case.log; test $$status -ne 0
	for figure in $(VIEW_TIMING_DAMAGED); do \
	  grep -q "^FAIL view_timing slow $$figure:" $(VIEW_TIMING_CASE_DIR)/case.log || { echo "no failure of $$figure"; exit 1; }; \
	done

# LEF abstract
VIEW_ABSTRACT_CASE_DIR = $(abspath build/view_abstract_case)
VIEW_ABSTRACT_CHECK = timeout 600 openroad -python -no_init -no_splash -exit scripts/check_abstract.py

.PHONY: view-abstract view-abstract-case
view-abstract: handoff
	ABSTRACT_LEF=$(HANDOFF_DIR)/rseq.lef ABSTRACT_DESIGN=$(FLOW_FINAL) $(VIEW_ABSTRACT_CHECK)

# The check must fail on the copy with aclk moved to M7 and bist_done renamed,
# and name both pins.
view-abstract-case: handoff
	@rm -rf $(VIEW_ABSTRACT_CASE_DIR); mkdir -p $(VIEW_ABSTRACT_CASE_DIR)
	$(PYTHON_EXE) tests/cases/bad_abstract.py $(HANDOFF_DIR)/rseq.lef $(VIEW_ABSTRACT_CASE_DIR)/rseq.lef
	ABSTRACT_LEF=$(VIEW_ABSTRACT_CASE_DIR)/rseq.lef ABSTRACT_DESIGN=$(FLOW_FINAL) $(VIEW_ABSTRACT_CHECK) \
	  > $(VIEW_ABSTRACT_CASE_DIR)/case.log 2>&1; status=$$?; cat $(VIEW_ABSTRACT_CASE_DIR)/case.log; test $$status -ne 0
	for pin in aclk bist_done; do \
	  grep -q "^FAIL abstract pin $$pin:" $(VIEW_ABSTRACT_CASE_DIR)/case.log || { echo "no failure of $$pin"; exit 1; }; \
	done
