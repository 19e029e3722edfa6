# RELEASE 1.1 SOURCES AND NETLIST
# Release 1.1 is a patched copy of the frozen sources of release 1.0 with
# its own netlist. Later releases apply their patches on top of its copy.
ECO_DIR := build/eco
ECO_SRC_DIR := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_TB_PATCH ?= eco/tb.patch
ECO_MAKE = $(MAKE) FLOW_DIR=$(ECO_FLOW_DIR) NETLIST=$(ECO_SYNTH_DIR)/router.v SYNTH_DIR=$(ECO_SYNTH_DIR) \
  RTL_DIR=$(ECO_SRC_DIR)/rtl

.PHONY: eco-source eco-synth

# SOURCES
# Copies of rtl/, tb/ and design.json with the patches applied, remade when
# the content of any of them changes
ECO_SOURCE_INPUTS = $(sort $(wildcard rtl/* tb/*)) design.json $(wildcard $(ECO_RTL_PATCH) $(ECO_TB_PATCH)) \
  scripts/eco_source.py
eco-source: $(ECO_SRC_DIR)/design.json

$(ECO_DIR)/src.inputs: $(ECO_SOURCE_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCE_INPUTS) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO_SRC_DIR)/design.json: $(ECO_DIR)/src.inputs
	python3 scripts/eco_source.py $(ECO_SRC_DIR) $(ECO_RTL_PATCH) $(ECO_TB_PATCH)

# NETLIST
# The same synthesis script and settings as the frozen netlist
eco-synth: eco-source
	$(ECO_MAKE) synth

