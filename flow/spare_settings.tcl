# SPARE GROUPS
# Cells of one group, as kind, master and count. Every group also holds one
# tie cell, whose LO output holds every input of the spares. The design's
# flops have no reset pin, so neither have the spare flops.
set spare_kinds {
  nand2   sky130_fd_sc_hd__nand2_1   2
  nor2    sky130_fd_sc_hd__nor2_1    2
  inv     sky130_fd_sc_hd__inv_1     2
  a21oi   sky130_fd_sc_hd__a21oi_1   1
  o21ai   sky130_fd_sc_hd__o21ai_1   1
  mux2    sky130_fd_sc_hd__mux2_1    1
  buf     sky130_fd_sc_hd__buf_4     1
  sdfxtp  sky130_fd_sc_hd__sdfxtp_1  1
  sedfxtp sky130_fd_sc_hd__sedfxtp_1 1
}
set spare_high_pins {}

# Least number of groups in each region of the floorplan, placed at the
# centres of the region's cells. Groups are then added until every function
# cell has a spare of each kind within the distance below.
set spare_min_groups {input 18 centre 6 axi 2 output 4}
set spare_max_distance 140.0   ;# um, Manhattan
set spare_max_groups 300

# Modules of each region, by the hierarchical name of their registers
set spare_region_patterns {
  input  {g_port*.u_input* g_port*.u_queue_control*}
  output {g_port*.u_output*}
  centre {u_vc_allocator* u_switch_allocator* u_credit_matrix* u_crossbar* u_reset_delay*}
  axi    {u_axi_slave* u_register_file*}
}

# SITES
# Every new cell keeps one free or filled site to each side, which covers
# the padding rule and the tie cell's spacing. Spares stay this far from the
# clock trunk's buffers.
set eco_clearance_sites 1
set spare_trunk_margin 10.0    ;# um
set eco_fill_prefix ECO12_FILL_
