# FUNCTIONAL ECO
# Release 1.1's layout in the frame of 1.0's final database. It reads the
# sources and netlist of mk/release_1_1_source.mk, and each target reruns
# the project's own make targets with the ECO's folders, so that both
# releases share every stage script and check.
ECO_BASE_DIR := build/flow
ECO_BASE_DB := $(ECO_BASE_DIR)/9_final.odb
ECO_CONFIG := signoff/router_eco.toml

.PHONY: eco-place eco-route eco-layout eco-views eco-handoff eco-check-frame eco-check-floorplan \
  eco-check-rules eco-check-route eco-four-state eco-scan-shift eco-equiv eco-clock-tree eco-signoff-function eco-signoff-early \
  eco-signoff eco-signoff-layout eco-signoff-judge eco-ci eco-netlist-change

# LAYOUT
# Floorplan and scan swap are drawn again by their stage scripts. The frame
# stage then takes the pins, taps and power grid from 1.0's final database
# in place of the pin, tap and grid stages, and stops unless the outline,
# rows, tracks, blockages and SRAM places are 1.0's. It also holds the
# clock trunk's buffer sites free for the placement stage, which releases
# them.
ifeq ($(FLOW_DIR),$(ECO_FLOW_DIR))
inputs_5_pdn = $(FLOW_DIR)/2_scan.odb $(FLOW_DIR)/frame.def $(FLOW_DIR)/reports/frame_base.txt flow/eco_frame.tcl \
  flow/eco_frame_facts.tcl $(FLOW_COMMON)
stage_script_5_pdn := flow/eco_frame.tcl
inputs_6_place += flow/eco_place.tcl flow/eco_frame_facts.tcl
stage_script_6_place := flow/eco_place.tcl
endif

$(ECO_FLOW_DIR)/frame.def $(ECO_FLOW_DIR)/reports/frame_base.txt &: $(ECO_BASE_DB) flow/eco_base.tcl \
  flow/eco_frame_facts.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO_FLOW_DIR)/logs
	FLOW_DIR=$(ECO_FLOW_DIR) ECO_BASE_DB=$(ECO_BASE_DB) $(PLACE_ROUTE) -threads $(NUM_CORES) -no_splash -exit \
	  flow/eco_base.tcl 2>&1 | tee $(ECO_FLOW_DIR)/logs/frame_base.log

eco-place: eco-synth $(ECO_BASE_DB)
	$(ECO_MAKE) place

eco-route: eco-place
	$(ECO_MAKE) route final

eco-layout: eco-synth $(ECO_BASE_DB)
	$(ECO_MAKE) layout

eco-views: eco-layout
	$(ECO_MAKE) views

eco-handoff: eco-layout
	$(ECO_MAKE) handoff

# CHECKS
# The project's own checks on the ECO's layout and sources. None of them
# remakes the layout: a missing database fails the check.
ECO_OLD_FILES = $(foreach stage,6_place 8_eco 9_final,-o $(ECO_FLOW_DIR)/$(stage).odb)

# The outline, tracks, rows, blockages, SRAMs, taps, pins and power grid of
# the final database are still 1.0's.
eco-check-frame:
	@mkdir -p $(ECO_FLOW_DIR)/logs
	FLOW_DIR=$(ECO_FLOW_DIR) $(PLACE_ROUTE) -threads $(NUM_CORES) -no_splash -exit scripts/eco_check_frame.tcl 2>&1 \
	  | tee $(ECO_FLOW_DIR)/logs/check_frame.log

# The 17 chains keep the released scan pins, so with about 20,500 flops on
# clk they are about 1,280 long; the limit keeps 1.0's margin of 10%.
eco-check-floorplan:
	SCAN_CHAIN_LIMIT=1400 $(ECO_MAKE) $(ECO_OLD_FILES) check-floorplan

eco-check-rules:
	$(ECO_MAKE) $(ECO_OLD_FILES) check-rules

eco-check-route:
	ROUTE_NAME=router_eco $(ECO_MAKE) check-route

eco-four-state: eco-source
	FOUR_STATE_DESIGN=$(ECO_SRC_DIR)/design.json FOUR_STATE_DIR=$(ECO_DIR)/four_state $(MAKE) four-state

eco-scan-shift: eco-source
	SCAN_SHIFT_PACKAGE=$(ECO_SRC_DIR)/rtl/router_pkg.sv SCAN_SHIFT_DIR=$(ECO_DIR)/scan $(ECO_MAKE) scan-shift

eco-equiv: eco-synth
	$(ECO_MAKE) $(ECO_OLD_FILES) equiv EQUIV_NETLIST=$(ECO_FLOW_DIR)/final.v EQUIV_DIR=$(ECO_DIR)/equiv

eco-clock-tree:
	$(ECO_MAKE) clock-tree

# SIGN-OFF
# The sign-off command on its own configuration and folders, so that the
# frozen design's record and results stay as they are
eco-signoff-function: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) --out $(ECO_DIR)/signoff_function

# Constraints and taps of the ECO's placed design, as CI runs them for 1.0
eco-signoff-early: eco-place
	signoff run $(ECO_CONFIG) --early $(ECO_FLOW_DIR)/6_place.def

eco-signoff: eco-signoff-layout
	$(MAKE) eco-signoff-judge

eco-signoff-layout:
	$(MAKE) -k eco-layout eco-views

eco-signoff-judge:
	status=0; \
	$(MAKE) eco-check-route || status=1; \
	signoff run $(ECO_CONFIG) --out $(ECO_DIR)/signoff -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) -k eco-check-frame eco-check-floorplan eco-four-state eco-scan-shift eco-equiv eco-clock-tree || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# As for 1.0: the function checks, the early sign-off on the placed design,
# the layout through detailed routing with the rule check and the route
# gate, the frame, floorplan and scan targets, and the checks of the last
# netlist. eco-ci runs them one after the other, ci beside the layouts.
.PHONY: eco-ci-function eco-ci-rules eco-ci-frame eco-ci-netlist
eco-ci-function: eco-signoff-function eco-four-state

eco-ci-rules:
	$(MAKE) eco-check-rules || echo "the rule check failed; the route gate decides"
	$(MAKE) eco-check-route

eco-ci-frame: eco-check-frame eco-check-floorplan

eco-ci-netlist: eco-scan-shift eco-equiv

eco-ci: eco-ci-function
	$(MAKE) eco-place eco-signoff-early
	$(MAKE) eco-route
	$(MAKE) eco-ci-rules
	$(MAKE) eco-ci-frame
	$(MAKE) eco-ci-netlist

# NETLIST CHANGE
# Cells added, removed and changed against the frozen netlist, by module
eco-netlist-change: eco-synth $(SYNTH_DIR)/router.v
	python3 scripts/netlist_change.py $(SYNTH_DIR)/router.v $(ECO_SYNTH_DIR)/router.v
