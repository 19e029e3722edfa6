# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# PLACE AND ROUTE
PLACE_ROUTE = laypnr

# SIMULATION
SIMULATE = poppy

# EQUIVALENCE
EQUIVALENCE = tools/eqcheck.sh

# FOUR-STATE RESET CHECK
FOUR_STATE = tools/four_state.sh

# SHARED-INPUT PROBE
SHARED_INPUT = tools/shared_input.sh

# SCAN SHIFT CHECK
SCAN_SHIFT = tools/scan_shift.sh
