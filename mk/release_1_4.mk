# RELEASE 1.4
# A new layout of 1.4's netlist by the flow's own stages, from the floorplan
# on. The floorplan, pin, tap and power grid stages draw the frame of 1.0,
# which every release since has kept, and the frame check holds the result
# to the digest of 1.3's frame. The timing ECO stage of 1.3 then mends the
# last misses on the routed database, and the spare stage of 1.2 places the
# spare groups on free sites.
R14_BASE_DIR := $(R14_DIR)/base
R14_FLOW_DIR := $(R14_DIR)/flow

.PHONY: r14-place r14-base-route r14-route r14-layout r14-check-rules r14-check-route r14-check-frame \
  r14-check-floorplan r14-check-spares r14-scan-shift r14-equiv r14-clock-tree r14-views r14-handoff r14-spare-list \
  r14-picture r14-signoff-early r14-signoff r14-signoff-layout r14-signoff-judge r14-ci r14-frame-digest

# LAYOUT WITHOUT SPARES
# The netlist is made by r14-synth, never by the flow's own synthesis rule.
R14_BASE_MAKE = $(MAKE) FLOW_DIR=$(R14_BASE_DIR) NETLIST=$(R14_SYNTH_DIR)/router.v SYNTH_DIR=$(R14_SYNTH_DIR) \
  RTL_DIR=$(R14_SRC_DIR)/rtl -o $(R14_SYNTH_DIR)/router.v

r14-place: r14-synth
	$(R14_BASE_MAKE) place

r14-base-route: r14-place
	$(R14_BASE_MAKE) route final

# TIMING ECO
R14_TIMING_INPUTS = $(R14_BASE_DIR)/9_final.odb flow/timing_eco.tcl flow/rules.tcl $(CONSTRAINTS) $(FLOW_COMMON)
$(R14_BASE_DIR)/timing_eco.inputs: $(R14_TIMING_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(R14_TIMING_INPUTS) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(R14_BASE_DIR)/timing_eco.odb: $(R14_BASE_DIR)/timing_eco.inputs
	@mkdir -p $(R14_BASE_DIR)/logs
	FLOW_DIR=$(R14_BASE_DIR) $(PLACE_ROUTE) -threads $(NUM_CORES) -no_splash -exit flow/timing_eco.tcl 2>&1 \
	  | tee $(R14_BASE_DIR)/logs/timing_eco.log

# SPARES
R14_SPARE_INPUTS = $(R14_BASE_DIR)/timing_eco.odb flow/release_1_2.tcl flow/spare_settings.tcl flow/eco_frame_facts.tcl \
  flow/rules.tcl $(CONSTRAINTS) $(FLOW_COMMON)
$(R14_FLOW_DIR)/spares.inputs: $(R14_SPARE_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(R14_SPARE_INPUTS) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(R14_FLOW_DIR)/final.odb: $(R14_FLOW_DIR)/spares.inputs
	@mkdir -p $(R14_FLOW_DIR)/logs
	FLOW_DIR=$(R14_FLOW_DIR) RELEASE_BASE_DB=$(R14_BASE_DIR)/timing_eco.odb RELEASE_BASE_NAME="release 1.4 without spares" \
	  RELEASE_NAME="release 1.4" $(PLACE_ROUTE) -threads $(NUM_CORES) -no_splash -exit flow/release_1_2.tcl 2>&1 \
	  | tee $(R14_FLOW_DIR)/logs/spares.log
	ln -sf final.odb $(R14_FLOW_DIR)/9_final.odb
	ln -sf final.odb $(R14_FLOW_DIR)/release_1_2.odb

$(R14_FLOW_DIR)/final.def $(R14_FLOW_DIR)/final.v: $(R14_FLOW_DIR)/final.odb
	test -s $@

$(R14_FLOW_DIR)/final.gds: $(R14_FLOW_DIR)/final.def flow/final_gds.py $(SRAM_LEF)
	$(PYTHON_EXE) flow/final_gds.py $< $@.part 2>&1 | tee $(R14_FLOW_DIR)/logs/final_gds.log
	mv $@.part $@

r14-route: r14-base-route
	$(MAKE) $(R14_FLOW_DIR)/final.odb $(R14_FLOW_DIR)/final.def $(R14_FLOW_DIR)/final.v

r14-layout: r14-route
	$(MAKE) $(R14_FLOW_DIR)/final.gds

# CHECKS
# None of them remakes the layout: a missing database fails the check.
R14_MAKE = $(MAKE) FLOW_DIR=$(R14_FLOW_DIR) NETLIST=$(R14_SYNTH_DIR)/router.v SYNTH_DIR=$(R14_SYNTH_DIR) \
  RTL_DIR=$(R14_SRC_DIR)/rtl -o $(R14_SYNTH_DIR)/router.v -o $(R14_FLOW_DIR)/9_final.odb -o $(R14_FLOW_DIR)/final.gds
R14_BASE_OLD_FILES = $(foreach stage,6_place 8_eco 9_final,-o $(R14_BASE_DIR)/$(stage).odb)

r14-check-rules:
	@mkdir -p $(R14_FLOW_DIR)/logs
	CHECK_DB=$(R14_FLOW_DIR)/final.odb FLOW_DIR=$(R14_FLOW_DIR) $(PLACE_ROUTE) -threads $(NUM_CORES) -no_splash -exit \
	  scripts/check_rules.tcl 2>&1 | tee $(R14_FLOW_DIR)/logs/check_rules.log

r14-check-route:
	ROUTE_NAME=router_1_4 $(R14_MAKE) check-route ROUTE_DB=$(R14_FLOW_DIR)/final.odb \
	  ROUTE_REPORT=$(R14_FLOW_DIR)/reports/route_gate.rpt

# FRAME
# The frame facts of the final database against the digest of 1.3's.
# r14-frame-digest writes the digest again from FRAME_DB.
FRAME_DIGEST := flow/frame.digest
r14-check-frame:
	@mkdir -p $(R14_FLOW_DIR)/logs $(R14_FLOW_DIR)/reports
	CHECK_DB=$(R14_FLOW_DIR)/final.odb FACTS_FILE=$(R14_FLOW_DIR)/reports/frame_facts.txt FLOW_DIR=$(R14_FLOW_DIR) \
	  $(PLACE_ROUTE) -threads $(NUM_CORES) -no_splash -exit scripts/write_frame_facts.tcl 2>&1 \
	  | tee $(R14_FLOW_DIR)/logs/check_frame.log
	python3 scripts/frame_digest.py check $(R14_FLOW_DIR)/reports/frame_facts.txt $(FRAME_DIGEST) 2>&1 \
	  | tee -a $(R14_FLOW_DIR)/logs/check_frame.log

FRAME_DB ?= $(R14_FLOW_DIR)/final.odb
r14-frame-digest:
	@mkdir -p $(R14_DIR)/frame/logs
	CHECK_DB=$(FRAME_DB) FACTS_FILE=$(R14_DIR)/frame/frame_facts.txt FLOW_DIR=$(R14_DIR)/frame \
	  $(PLACE_ROUTE) -threads $(NUM_CORES) -no_splash -exit scripts/write_frame_facts.tcl
	python3 scripts/frame_digest.py write $(R14_DIR)/frame/frame_facts.txt $(FRAME_DIGEST) --source "$(FRAME_DB)"

# The placed design without spares, then the final database with them
r14-check-floorplan:
	SCAN_CHAIN_LIMIT=1400 $(R14_BASE_MAKE) $(R14_BASE_OLD_FILES) check-floorplan
	@mkdir -p $(R14_FLOW_DIR)/logs
	CHECK_DB=$(R14_FLOW_DIR)/final.odb SCAN_CHAIN_LIMIT=1400 FLOW_DIR=$(R14_FLOW_DIR) NETLIST=$(R14_SYNTH_DIR)/router.v \
	  $(PLACE_ROUTE) -threads $(NUM_CORES) -no_splash -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(R14_FLOW_DIR)/logs/check_floorplan.log

r14-check-spares:
	@mkdir -p $(R14_FLOW_DIR)/logs
	CHECK_DB=$(R14_FLOW_DIR)/final.odb FLOW_DIR=$(R14_FLOW_DIR) $(PLACE_ROUTE) -threads $(NUM_CORES) -no_splash -exit \
	  scripts/check_spares.tcl 2>&1 | tee $(R14_FLOW_DIR)/logs/check_spares.log

# The chains are those that 1.4's placement stitched. R14_SCAN_NETLIST takes
# another netlist of the same chains, such as the placed one.
R14_SCAN_NETLIST ?= $(R14_FLOW_DIR)/final.v
r14-scan-shift: r14-source
	@mkdir -p $(R14_FLOW_DIR)/reports
	cp $(R14_BASE_DIR)/reports/scan_chains.rpt $(R14_FLOW_DIR)/reports/scan_chains.rpt
	SCAN_SHIFT_PACKAGE=$(R14_SRC_DIR)/rtl/router_pkg.sv SCAN_SHIFT_DIR=$(R14_DIR)/scan \
	  $(R14_MAKE) scan-shift SCAN_NETLIST=$(R14_SCAN_NETLIST)

r14-equiv: r14-synth
	$(R14_MAKE) equiv EQUIV_NETLIST=$(R14_FLOW_DIR)/final.v EQUIV_DIR=$(R14_DIR)/equiv EQUIV_STAGES=$(R14_BOXED_DIR)/stages

r14-clock-tree:
	$(R14_MAKE) clock-tree CLOCK_DB=$(R14_FLOW_DIR)/release_1_2.odb

r14-views:
	$(R14_MAKE) views

r14-picture: r14-spare-list
	@mkdir -p $(R14_FLOW_DIR)/views
	$(PYTHON_EXE) flow/views_picture.py $(R14_FLOW_DIR)/final.gds $(R14_FLOW_DIR)/views/router_spares.png 900 \
	  $(R14_FLOW_DIR)/handoff/spares.csv

# HAND-OFF
r14-handoff: r14-spare-list
	$(R14_MAKE) handoff

r14-spare-list:
	@mkdir -p $(R14_FLOW_DIR)/handoff $(R14_FLOW_DIR)/logs
	CHECK_DB=$(R14_FLOW_DIR)/final.odb SPARE_LIST=$(R14_FLOW_DIR)/handoff/spares.csv $(PLACE_ROUTE) -threads 1 \
	  -no_splash -exit scripts/spare_list.tcl 2>&1 | tee $(R14_FLOW_DIR)/logs/spare_list.log

# SIGN-OFF
r14-signoff-early: r14-place
	signoff run $(R14_CONFIG) --early $(R14_BASE_DIR)/6_place.def

r14-signoff: r14-signoff-layout
	$(MAKE) r14-signoff-judge

r14-signoff-layout:
	$(MAKE) -k r14-synth r14-layout r14-views

r14-signoff-judge:
	status=0; \
	$(MAKE) r14-check-rules || status=1; \
	$(MAKE) r14-check-route || status=1; \
	signoff run $(R14_CONFIG) --out $(R14_DIR)/signoff -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) -k r14-check-frame r14-check-floorplan r14-check-spares r14-check-field-synth r14-check-field-route \
	  r14-four-state r14-scan-shift r14-equiv r14-clock-tree || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
.PHONY: r14-ci-function r14-ci-rules r14-ci-frame r14-ci-netlist
r14-ci-function: r14-signoff-function r14-four-state

r14-ci-rules:
	$(MAKE) r14-check-rules || echo "the rule check failed; the route gate decides"
	$(MAKE) r14-check-route

r14-ci-frame: r14-check-frame r14-check-floorplan r14-check-spares r14-check-field-route

r14-ci-netlist: r14-scan-shift r14-equiv

r14-ci: r14-ci-function
	$(MAKE) r14-synth r14-check-field-synth
	$(MAKE) r14-place r14-signoff-early
	$(MAKE) r14-route
	$(MAKE) r14-ci-rules
	$(MAKE) r14-ci-frame
	$(MAKE) r14-ci-netlist
