# RELEASE 1.2
# An ECO on release 1.1's final database that moves none of its cells: the
# release field of PARAMS and groups of spare cells on free sites, routed
# incrementally and filled again.
R12_DIR := build/r12
R12_FLOW_DIR := $(R12_DIR)/flow
R12_BASE_DB ?= build/eco/flow/9_final.odb

.PHONY: r12-layout r12-check-spares r12-check-rules r12-check-frame

# 1.1's final database first, which its own targets rebuild
r12-layout: eco-route
	$(MAKE) $(R12_FLOW_DIR)/final.odb $(R12_FLOW_DIR)/final.def $(R12_FLOW_DIR)/final.v $(R12_FLOW_DIR)/final.gds

# The stage is redone when the content of its inputs changes, the base
# database included, as for the stages of the flow.
R12_INPUTS = $(R12_BASE_DB) flow/release_1_2.tcl flow/spare_settings.tcl flow/eco_frame_facts.tcl flow/rules.tcl \
  $(CONSTRAINTS) $(FLOW_COMMON)
$(R12_FLOW_DIR)/release_1_2.inputs: $(R12_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(R12_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R12_FLOW_DIR)/final.odb: $(R12_FLOW_DIR)/release_1_2.inputs
	@mkdir -p $(R12_FLOW_DIR)/logs
	FLOW_DIR=$(R12_FLOW_DIR) RELEASE_BASE_DB=$(R12_BASE_DB) $(PLACE_ROUTE) -threads $(NUM_CORES) -no_splash -exit \
	  flow/release_1_2.tcl 2>&1 | tee $(R12_FLOW_DIR)/logs/release_1_2.log

$(R12_FLOW_DIR)/final.def $(R12_FLOW_DIR)/final.v: $(R12_FLOW_DIR)/final.odb
	test -s $@

$(R12_FLOW_DIR)/final.gds: $(R12_FLOW_DIR)/final.def flow/final_gds.py $(SRAM_LEF)
	$(PYTHON_EXE) flow/final_gds.py $< $@.part 2>&1 | tee $(R12_FLOW_DIR)/logs/final_gds.log
	mv $@.part $@

# CHECKS
# None of them remakes the layout: a missing database fails the check.
r12-check-spares:
	@mkdir -p $(R12_FLOW_DIR)/logs
	CHECK_DB=$(R12_FLOW_DIR)/final.odb FLOW_DIR=$(R12_FLOW_DIR) $(PLACE_ROUTE) -threads $(NUM_CORES) -no_splash -exit \
	  scripts/check_spares.tcl 2>&1 | tee $(R12_FLOW_DIR)/logs/check_spares.log

r12-check-rules:
	@mkdir -p $(R12_FLOW_DIR)/logs
	CHECK_DB=$(R12_FLOW_DIR)/final.odb FLOW_DIR=$(R12_FLOW_DIR) $(PLACE_ROUTE) -threads $(NUM_CORES) -no_splash -exit \
	  scripts/check_rules.tcl 2>&1 | tee $(R12_FLOW_DIR)/logs/check_rules.log

# The frame is still 1.0's, against the facts that release 1.1 took from it
r12-check-frame:
	@mkdir -p $(R12_FLOW_DIR)/logs $(R12_FLOW_DIR)/reports
	cp $(dir $(R12_BASE_DB))reports/frame_base.txt $(R12_FLOW_DIR)/reports/frame_base.txt
	CHECK_DB=$(R12_FLOW_DIR)/final.odb FLOW_DIR=$(R12_FLOW_DIR) $(PLACE_ROUTE) -threads $(NUM_CORES) -no_splash -exit \
	  scripts/eco_check_frame.tcl 2>&1 | tee $(R12_FLOW_DIR)/logs/check_frame.log
