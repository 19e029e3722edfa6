# LINK PORTS
set link_inputs [get_ports {link*_rx_valid link*_rx_vc* link*_rx_flit* link*_tx_credit*}]
set_input_delay {*}$clk_outside -max $link_budget $link_inputs
set_input_delay {*}$clk_outside -min 0.0 $link_inputs

set link_outputs [get_ports {link*_rx_credit* link*_tx_valid link*_tx_vc* link*_tx_flit*}]
set_output_delay {*}$clk_outside -max $link_budget $link_outputs
set_output_delay {*}$clk_outside -min 0.0 $link_outputs
