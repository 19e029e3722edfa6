EQUIV_DIR := build/equiv
FLOW_NETLIST ?= build/flow/final.v
EQUIV_NETLIST ?= $(firstword $(wildcard $(FLOW_NETLIST) build/flow/6_place.v) $(SYNTH_DIR)/router.v)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages

# EQUIVALENCE
# The last netlist, the layout's if there is one, against the RTL at the package's sizes.
.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(SRAM_LIB)
	EQUIV_RTL="$(ROUTER_RTL)" EQUIV_DEFINES="" SRAM_LIB=$(SRAM_LIB) \
	$(EQUIVALENCE) $(EQUIV_NETLIST) $(EQUIV_STAGES) $(EQUIV_DIR)
