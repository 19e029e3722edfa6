# LOCAL PORT
set local_inputs [get_ports {local_rx_valid local_rx_vc* local_rx_flit* local_tx_credit*}]
set_input_delay {*}$clk_outside -max $local_budget $local_inputs
set_input_delay {*}$clk_outside -min 0.0 $local_inputs

set local_outputs [get_ports {local_rx_credit* local_tx_valid local_tx_vc* local_tx_flit*}]
set_output_delay {*}$clk_outside -max $local_budget $local_outputs
set_output_delay {*}$clk_outside -min 0.0 $local_outputs
