SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/layout.mk
include mk/synth.mk
include mk/equiv.mk
-include $(wildcard model/*.mk)

NUM_CORES ?= 8
FLOW_DIR ?= build/flow
NETLIST ?= $(SYNTH_DIR)/router.v
SDC ?= constraints/func.sdc
PICTURE ?= openroad
export FLOW_DIR NETLIST SDC SRAM_VIEWS

.PHONY: all floorplan scan pins tapcell pdn place picture check-floorplan signoff-early clean-flow signoff-function four-state signoff signoff-router handoff FORCE
all: r14-layout

floorplan: $(FLOW_DIR)/1_floorplan.odb
scan: $(FLOW_DIR)/2_scan.odb
pins: $(FLOW_DIR)/3_pins.odb
tapcell: $(FLOW_DIR)/4_tapcell.odb
pdn: $(FLOW_DIR)/5_pdn.odb
place: $(FLOW_DIR)/6_place.odb
picture: $(FLOW_DIR)/6_place.png

# LAYOUT STAGES
# A stage is redone when the content of its inputs changes: the list of their
# hashes is rewritten only then, and each checkpoint depends on that list.
# The new list takes the shell's process number, since in CI several makes
# compare the same list at once.
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(LAYOUT_OPTIONS)
inputs_1_floorplan = $(NETLIST) $(SRAM_LIB) $(SRAM_LEF) flow/floorplan.tcl flow/rules.tcl $(FLOW_COMMON)
inputs_2_scan = $(FLOW_DIR)/1_floorplan.odb flow/scan.tcl $(FLOW_COMMON)
inputs_3_pins = $(FLOW_DIR)/2_scan.odb flow/pins.tcl flow/pin_order.tcl $(FLOW_COMMON)
inputs_4_tapcell = $(FLOW_DIR)/3_pins.odb flow/tapcell.tcl $(FLOW_COMMON)
inputs_5_pdn = $(FLOW_DIR)/4_tapcell.odb flow/pdn.tcl $(FLOW_COMMON)
inputs_6_place = $(FLOW_DIR)/5_pdn.odb flow/place.tcl flow/stitch.tcl flow/rules.tcl $(CONSTRAINTS) $(FLOW_COMMON)

# Static pattern rules over the list of stages: a stage's inputs name the
# checkpoint before it, and a plain pattern rule would not be used again
# for that checkpoint while it is making a stamp (make's implicit rule
# recursion), which stopped a build whose later stamps were older than a
# new stage.
STAGES := 1_floorplan 2_scan 3_pins 4_tapcell 5_pdn 6_place 7_cts 8_route 8_eco 9_final
.PRECIOUS: $(FLOW_DIR)/%.inputs $(FLOW_DIR)/%.odb
.SECONDEXPANSION:
$(STAGES:%=$(FLOW_DIR)/%.inputs): $(FLOW_DIR)/%.inputs: $$(inputs_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_$*) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(STAGES:%=$(FLOW_DIR)/%.odb): $(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.inputs
	@mkdir -p $(FLOW_DIR)/logs
	$(PLACE_ROUTE) -threads $(NUM_CORES) -no_splash -exit $(or $(stage_script_$*),flow/$(word 2,$(subst _, ,$*)).tcl) 2>&1 \
	  | tee $(FLOW_DIR)/logs/$*.log

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	STAGE=$* QT_QPA_PLATFORM=offscreen $(PICTURE) -threads $(NUM_CORES) -no_splash -exit flow/picture.tcl 2>&1 \
	  | tee $(FLOW_DIR)/logs/$*_picture.log
	test -s $@

# CHECKS
check-floorplan: $(FLOW_DIR)/6_place.odb
	$(PLACE_ROUTE) -threads $(NUM_CORES) -no_splash -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW_DIR)/logs/check_floorplan.log

signoff-early: $(FLOW_DIR)/6_place.odb
	signoff run signoff/router.toml --early $(FLOW_DIR)/6_place.def

# FOUR-STATE RESET CHECK
# No control output is unknown once both resets have acted.
four-state:
	$(FOUR_STATE)

# SCAN SHIFT CHECK
# Every chain of the last netlist returns its scan input delayed by exactly
# the length in the stitching's chain report.
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final.v) $(FLOW_DIR)/6_place.v)
.PHONY: scan-shift
scan-shift:
	$(SCAN_SHIFT) $(SCAN_NETLIST) $(FLOW_DIR)/reports/scan_chains.rpt

# CONTINUOUS INTEGRATION
# The function checks on the RTL, the flow at full size through detailed
# routing, the early sign-off on the placed design, the floorplan and scan
# targets, and the last netlist against the RTL. The route gate reads the
# rule check's log and fails unless each failure stands in signoff/pending,
# so the rule check's own exit is left to it. The steps of each release are
# targets of their own, which ci (mk/ci.mk) runs beside the layouts.
FUNCTION_CORES ?= $(NUM_CORES)
.PHONY: ci-function ci-placed ci-rules ci-netlist
signoff-function:
	signoff run signoff/router.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) --out build/signoff_function

ci-function: signoff-function four-state

ci-placed: picture check-floorplan signoff-early

ci-rules:
	$(MAKE) check-rules || echo "the rule check failed; the route gate decides"
	$(MAKE) check-route

ci-netlist: scan-shift equiv

# SIGN-OFF
# The whole sign-off on the routed layout, then the project's own checks.
# Every step runs even after one fails, and the target fails if any did.
# The layout goes on to its views when the rule check fails, hence -k.
# SIGNOFF_CORES is each run's -j: a sign-off run's memory grows with the
# checks it runs at once, so it is the lever on memory when runs share the
# machine (see SIGNOFF_JOBS below). SIGNOFF_OPTIONS adds other options.
SIGNOFF_CORES ?= 3
SIGNOFF_OPTIONS ?=
.PHONY: signoff-router-layout signoff-router-judge
signoff-router: signoff-router-layout
	$(MAKE) signoff-router-judge

signoff-router-layout:
	$(MAKE) -k layout views

signoff-router-judge:
	status=0; \
	$(MAKE) check-route || status=1; \
	signoff run signoff/router.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) four-state scan-shift equiv || status=1; \
	exit $$status

# The current release, 1.4: its layout, then its sign-off run and project
# checks. The releases before it are built and signed off at the commit
# that the README names. On the 47 GB machine, three sign-off runs side by
# side at -j 4, and two at -j 6, ran out of memory; one run at -j 3 leaves
# room for the project's checks beside it.
SIGNOFF_JOBS ?= 2
SIGNOFF_LAYOUTS ?= r14-signoff-layout
SIGNOFF_JUDGES ?= r14-signoff-judge
signoff:
	status=0; \
	for target in $(SIGNOFF_LAYOUTS); do $(MAKE) $$target || status=1; done; \
	$(MAKE) -k -j $(SIGNOFF_JOBS) $(SIGNOFF_JUDGES) || status=1; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_DIR)

# LATER STAGES
-include mk/route.mk
-include mk/eco.mk
-include mk/handoff.mk
# RELEASES
# Each release's sources are the one before with a patch of its own, and
# 1.4 is laid out afresh from its netlist. The layouts and ECO stages of
# releases 1.1 to 1.3 (mk/functional_eco.mk, mk/release_1_2.mk and
# mk/release_1_3.mk) are no longer part of the build.
include mk/release_1_1_source.mk
include mk/release_1_2_source.mk
include mk/release_1_3_source.mk
include mk/release_1_4_source.mk
include mk/release_1_4.mk
include mk/ci.mk
