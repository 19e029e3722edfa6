# CORE RESET
set_input_delay {*}$clk_outside -max $control_budget [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]
