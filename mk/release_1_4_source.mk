# RELEASE 1.4 SOURCES AND NETLIST
# Release 1.3's copy of the sources with a patch of its own, which holds off
# captures while a route refresh read lands after ROUTE_ENABLE is cleared.
# The release field's wrapper stays a black box in synthesis, as in 1.2 and
# 1.3, and its tie cells are written into the netlist under their flat names.
R14_DIR := build/r14
R14_SRC_DIR := $(R14_DIR)/src
R14_SYNTH_DIR := $(R14_DIR)/synth
R14_BOXED_DIR := $(R14_SYNTH_DIR)/boxed
R14_RTL_PATCH ?= eco/release_1_4/rtl.patch
R14_TB_PATCH ?= eco/release_1_4/tb.patch
R14_CONFIG := signoff/router_1_4.toml
R14_RELEASE := 0x14

.PHONY: r14-source r14-synth r14-check-field-synth r14-check-field-route r14-four-state r14-signoff-function \
  r14-netlist-change

# SOURCES
# Copies of rtl/, tb/ and design.json with the patches of 1.1 to 1.4
# applied in turn, remade when the content of any of them changes
R14_SOURCE_INPUTS = $(R13_SOURCE_INPUTS) $(wildcard $(R14_RTL_PATCH) $(R14_TB_PATCH))
r14-source: $(R14_SRC_DIR)/design.json

$(R14_DIR)/src.inputs: $(R14_SOURCE_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(R14_SOURCE_INPUTS) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(R14_SRC_DIR)/design.json: $(R14_DIR)/src.inputs
	python3 scripts/eco_source.py $(R14_SRC_DIR) $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(R12_RTL_PATCH) $(R12_TB_PATCH) \
	  $(R13_RTL_PATCH) $(R13_TB_PATCH) $(R14_RTL_PATCH) $(R14_TB_PATCH)

# NETLIST
r14-synth: r14-source
	$(MAKE) synth SYNTH_DIR=$(R14_BOXED_DIR) RTL_DIR=$(R14_SRC_DIR)/rtl SYNTH_BLACKBOXES="$(R12_BOXES)"
	python3 scripts/insert_box_body.py $(R14_BOXED_DIR)/router.v $(R14_SRC_DIR)/rtl/release_field.sv \
	  $(R14_SYNTH_DIR)/router.v

# CHECKS
r14-check-field-synth: r14-synth $(SRAM_LIB)
	python3 scripts/check_release_field.py $(R14_SYNTH_DIR)/router.v --value $(R14_RELEASE)

r14-check-field-route: $(SRAM_LIB)
	python3 scripts/check_release_field.py $(R14_DIR)/flow/final.v --value $(R14_RELEASE)

r14-four-state: r14-source
	FOUR_STATE_DESIGN=$(R14_SRC_DIR)/design.json FOUR_STATE_DIR=$(R14_DIR)/four_state $(MAKE) four-state

# SIGN-OFF
r14-signoff-function: r14-source
	signoff run $(R14_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) --out $(R14_DIR)/signoff_function

# NETLIST CHANGE
# Cells added, removed and changed against release 1.3's netlist, by module
r14-netlist-change: r14-synth r13-synth
	python3 scripts/netlist_change.py $(R13_SYNTH_DIR)/router.v $(R14_SYNTH_DIR)/router.v
