# SCAN PORTS
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_outside -max $control_budget $scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_inputs

set_output_delay {*}$clk_outside -max $control_budget [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports scan_out*]
