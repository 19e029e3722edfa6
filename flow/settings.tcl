# KIT
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_view_dir $::env(SRAM_VIEWS)

set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $sram_view_dir/$sram_master.lef
set sram_lib $sram_view_dir/$sram_master.lib
set slow_libs [list $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib $sram_lib]
set site_name unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set power_net VPWR
set ground_net VGND

# Cells the flow never adds: probes and the low-power set of the platform
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}

# FLOORPLAN
set target_utilization 0.58
# Outline fixed at RTL freeze: the die that the sizing below gave for the
# frozen netlist (700,174 um2 of cells and 2,560,846 um2 of SRAM at 58%,
# padding not counted). Later netlists keep it; the floorplan stage reports
# their utilization on it and stops above the cap.
set frozen_die_width 2740.68
set frozen_die_height 2108.00
set max_frozen_utilization 0.62
set aspect_ratio 1.3          ;# die width over height
set max_die_area 7.0e6        ;# um2
set core_margin 10.0          ;# least margin from die edge to core edge
set margin_grid_y 0.34        ;# met1 track pitch, keeps the rows on the track grid
set edge_strip 60.0           ;# die edge to SRAM column
set min_channel 60.0          ;# between SRAMs of a column
set local_sram_lift 80.0      ;# core bottom to the local SRAM, room for the south port logic

# SRAM top edges sit just above a gcell boundary of the global router, where
# their pins were seen to route cleanly on this kit
set sram_top_pitch 6.9
set sram_top_offset 0.8

# Instance name to input port: the first number in the name, 0..7 links and 8 the local port
set sram_port_pattern {(\d+)}
set local_port_index 8

set sram_halo 12.0
set channel_fill_limit 10      ;# percent of a channel that repair buffers may fill

# RULES
set reserved_track_origin 0.46  ;# from the die origin
set reserved_track_pitch 3.68   ;# every fourth met4 track
set reserved_layer met4
set reserved_clearance 0.6      ;# pin centre to reserved track centre
set padding_sites 1
set padding_min_signal_pins 5
set signal_layers met1-met4
set clock_trunk_layers met4-met5
set clock_trunk_rule clock_trunk

# PINS
set pin_order_file [file join [file dirname [info script]] pin_order.tcl]
set pin_layer_we met3
set pin_layer_sn met2
set clock_pin_layer met4

# TAPS
set tap_distance 14.0

# POWER GRID
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch_tracks 24     ;# in reserved-track pitches, 88.32 um
set strap5_width 1.6
set strap5_pitch 27.2
set supply_voltage 1.60        ;# slow corner
set sram_power 0.010           ;# W, the specification's figure for each SRAM
set ir_activity 0.2            ;# switching per clock cycle, until the workload's activity is read

# SCAN
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set chain_strip_height 40.0    ;# serpentine strip within a chain's band

# PLACE
set place_density 0.62
set layer_adjustments {met1 0.45 met2 0.35 met3 0.2 met4 0.1}
set report_path_count 20

# Options of the place-and-route tool's own, from the tools' settings
set global_route_options {}
set power_grid_options {}
set antenna_hold_options {}    ;# antenna repair leaves the wires under dont_touch as they are
if {[info exists ::env(LAYOUT_OPTIONS)]} {
  source $::env(LAYOUT_OPTIONS)
}
set loop_cell_pattern *switch_alloc*
