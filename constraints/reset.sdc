# CORE RESET
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $control_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
