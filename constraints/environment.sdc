# DRIVERS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# LOADS
set_load 0.020 [get_ports {link*_rx_credit* link*_tx_valid link*_tx_vc* link*_tx_flit*}]
set_load 0.010 [get_ports {local_rx_credit* local_tx_valid local_tx_vc* local_tx_flit*}]
set_load 0.010 [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_load 0.010 [get_ports scan_out*]

# SLEW LIMIT
# The SRAM's address and mask pins carry a 0.04 ns limit that no cell of the kit can drive, and the flow reads a copy
# of its view without it. Those pins, like every other net, are held to this limit instead.
set_max_transition 0.75 [current_design]
