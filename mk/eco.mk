# SRAM PIN ACCESS AND CLOCK TRUNK ECO
# Mends the routed database where the router left wires against the
# reserved tracks or the trunk layers, with the same hash stamps as the
# stages before it.
.PHONY: eco
eco: $(FLOW_DIR)/8_eco.odb

inputs_8_eco = $(FLOW_DIR)/8_route.odb flow/eco.tcl flow/eco_wires.tcl flow/rules.tcl $(CONSTRAINTS) $(FLOW_COMMON)
