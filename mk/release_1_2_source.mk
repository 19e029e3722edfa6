# RELEASE 1.2 SOURCES AND NETLIST
# Release 1.2 is release 1.1's copy of the sources with a patch of its own,
# which adds the RELEASE field of PARAMS. The field's tie cells stand in a
# wrapper that synthesis keeps as a black box, since it would otherwise fold
# each constant into the read path and leave no cell for a metal-only
# release to rewire. The wrapper's cells are then written into the netlist
# under their flat names.
R12_DIR := build/r12
R12_SRC_DIR := $(R12_DIR)/src
R12_SYNTH_DIR := $(R12_DIR)/synth
R12_BOXED_DIR := $(R12_SYNTH_DIR)/boxed
R12_RTL_PATCH ?= eco/release_1_2/rtl.patch
R12_TB_PATCH ?= eco/release_1_2/tb.patch
R12_CONFIG := signoff/router_1_2.toml
R12_BOXES := release_field
R12_RELEASE := 0x12

.PHONY: r12-source r12-synth r12-check-field-synth r12-check-field-route r12-four-state r12-signoff-function \
  r12-netlist-change

# SOURCES
# Copies of rtl/, tb/ and design.json with the patches of 1.1 and 1.2
# applied in turn, remade when the content of any of them changes
R12_SOURCE_INPUTS = $(sort $(wildcard rtl/* tb/*)) design.json $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(R12_RTL_PATCH) \
  $(R12_TB_PATCH) scripts/eco_source.py
r12-source: $(R12_SRC_DIR)/design.json

$(R12_DIR)/src.inputs: $(R12_SOURCE_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(R12_SOURCE_INPUTS) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(R12_SRC_DIR)/design.json: $(R12_DIR)/src.inputs
	python3 scripts/eco_source.py $(R12_SRC_DIR) $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(R12_RTL_PATCH) $(R12_TB_PATCH)

# NETLIST
# The same synthesis script and settings as 1.0 and 1.1, with the field's
# wrapper left as a black box. Its reports and stages stay beside the boxed
# netlist. The netlist with the wrapper's cells is rewritten only when its
# content changes.
r12-synth: r12-source
	$(MAKE) synth SYNTH_DIR=$(R12_BOXED_DIR) RTL_DIR=$(R12_SRC_DIR)/rtl SYNTH_BLACKBOXES="$(R12_BOXES)"
	python3 scripts/insert_box_body.py $(R12_BOXED_DIR)/router.v $(R12_SRC_DIR)/rtl/release_field.sv \
	  $(R12_SYNTH_DIR)/router.v

# CHECKS
# Each tie cell of the field reaches the D pin of its own read data register
# through gates alone, and no other register. The routed netlist is checked
# as it stands: a missing one fails.
r12-check-field-synth: r12-synth $(SRAM_LIB)
	python3 scripts/check_release_field.py $(R12_SYNTH_DIR)/router.v --value $(R12_RELEASE)

r12-check-field-route: $(SRAM_LIB)
	python3 scripts/check_release_field.py $(R12_DIR)/flow/final.v --value $(R12_RELEASE)

r12-four-state: r12-source
	FOUR_STATE_DESIGN=$(R12_SRC_DIR)/design.json FOUR_STATE_DIR=$(R12_DIR)/four_state $(MAKE) four-state

# SIGN-OFF
r12-signoff-function: r12-source
	signoff run $(R12_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) --out $(R12_DIR)/signoff_function

# NETLIST CHANGE
# Cells added, removed and changed against release 1.1's netlist, by module
r12-netlist-change: r12-synth eco-synth
	python3 scripts/netlist_change.py $(ECO_SYNTH_DIR)/router.v $(R12_SYNTH_DIR)/router.v

# CANDIDATE OF THE NEXT RELEASE
# The refill fix of eco/next/ (design review row W5) on 1.2's copy of the
# sources, applied to no release. It is synthesized with the same script
# and settings, and its netlist change is counted against 1.2's netlist
# and against 1.1's, by module.
NEXT_DIR := build/next
NEXT_SRC_DIR := $(NEXT_DIR)/src
NEXT_SYNTH_DIR := $(NEXT_DIR)/synth
NEXT_RTL_PATCH ?= eco/next/refill_rtl.patch
NEXT_SOURCE_INPUTS = $(R12_SOURCE_INPUTS) $(NEXT_RTL_PATCH)
.PHONY: next-source next-synth next-netlist-change

next-source: $(NEXT_SRC_DIR)/design.json

$(NEXT_DIR)/src.inputs: $(NEXT_SOURCE_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(NEXT_SOURCE_INPUTS) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(NEXT_SRC_DIR)/design.json: $(NEXT_DIR)/src.inputs
	python3 scripts/eco_source.py $(NEXT_SRC_DIR) $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(R12_RTL_PATCH) $(R12_TB_PATCH) \
	  $(NEXT_RTL_PATCH)

next-synth: next-source
	$(MAKE) synth SYNTH_DIR=$(NEXT_SYNTH_DIR)/boxed RTL_DIR=$(NEXT_SRC_DIR)/rtl SYNTH_BLACKBOXES="$(R12_BOXES)"
	python3 scripts/insert_box_body.py $(NEXT_SYNTH_DIR)/boxed/router.v $(NEXT_SRC_DIR)/rtl/release_field.sv \
	  $(NEXT_SYNTH_DIR)/router.v

next-netlist-change: next-synth r12-synth eco-synth
	python3 scripts/netlist_change.py $(R12_SYNTH_DIR)/router.v $(NEXT_SYNTH_DIR)/router.v
	python3 scripts/netlist_change.py $(ECO_SYNTH_DIR)/router.v $(NEXT_SYNTH_DIR)/router.v
