set out $::env(SYNTH_OUT)
set platform_lef $::env(FLOW_HOME)/platforms/sky130hd/lef
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set_thread_count 8

# LIBRARIES
# The SRAM's view comes last, since the first library sets the units.
read_liberty $cell_lib
read_liberty $::env(SRAM_LIB)
read_lef -tech $platform_lef/sky130_fd_sc_hd.tlef
read_lef $platform_lef/sky130_fd_sc_hd_merged.lef $::env(SRAM_LEF)

# Scan flops are left to the layout flow, which swaps every plain flop for its scan twin.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}

# DESIGN
set defines {}
foreach define $::env(SYNTH_DEFINES) { lappend defines -define $define }

# Modules in SYNTH_BLACKBOXES stay instances with their bodies unbuilt, so that constants inside them are not folded
# into the logic that reads them.
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) { lappend blackboxes -blackbox $module }
}
read_rtl -top router {*}$defines {*}$blackboxes $::env(SYNTH_RTL)
set_reset_inputs {rst_n s_axi_aresetn}

# Registers keep their names and their stored polarity, so that the netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates stay as instantiated, also where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp_*}]

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/router.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 30 > $out/timing.rpt
report_check_types > $out/design_rules.rpt
write_register_record $out/registers.tsv
