SYNTH_DIR := build/synth
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS := build/synth/macro
SRAM_LIB := $(SRAM_VIEWS)/$(SRAM).lib
SRAM_LEF := $(SRAM_VIEWS)/$(SRAM).lef
RTL_DIR ?= rtl
ROUTER_RTL := $(RTL_DIR)/router_pkg.sv $(filter-out $(RTL_DIR)/router_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: synth synth-vcs2 sram-views
synth: $(SYNTH_DIR)/router.v
synth-vcs2: $(SYNTH_DIR)/vcs2/router.v
sram-views: $(SRAM_LIB) $(SRAM_LEF)

# SRAM VIEWS
# The kit's view limits the address and mask pins to 0.04 ns of slew, which no cell drives, so the copy drops that
# limit and the SDC's design-wide one holds those pins.
$(SRAM_LIB): $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	grep -q 'max_transition *: *0.04 *;' $<
	sed '/max_transition *: *0.04 *;/d' $< > $@.part
	mv $@.part $@

# The kit's LEF has no antenna values, so nets into the SRAM could break the antenna rule unseen. Each input pin of
# the copy gets a gate area, and the flow repairs those nets like any other.
$(SRAM_LEF): $(SRAM_KIT)/lef/$(SRAM).lef
	mkdir -p $(@D)
	grep -q 'DIRECTION INPUT ;' $<
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@.part
	mv $@.part $@

# NETLIST
# The planned VCS_PER_CLASS of 2 is built beside the package's value, for its cell count.
$(SYNTH_DIR)/router.v: SYNTH_DEFINES :=
$(SYNTH_DIR)/vcs2/router.v: SYNTH_DEFINES := ROUTER_VCS_PER_CLASS=2
# Each netlist is remade when the content of its inputs changes, not their dates.
SYNTH_INPUTS := $(ROUTER_RTL) $(CONSTRAINTS) tools/synth.tcl $(SRAM_LIB) $(SRAM_LEF)
$(SYNTH_DIR)/router.inputs $(SYNTH_DIR)/vcs2/router.inputs: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(SYNTH_DIR)/router.v: $(SYNTH_DIR)/router.inputs
$(SYNTH_DIR)/vcs2/router.v: $(SYNTH_DIR)/vcs2/router.inputs
$(SYNTH_DIR)/router.v $(SYNTH_DIR)/vcs2/router.v:
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	SYNTH_OUT=$(@D) SYNTH_RTL="$(ROUTER_RTL)" SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_SDC=constraints/func.sdc \
	SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(SRAM_LEF) $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -h '\[FLOW-040\]' $(@D)/synth.log
