# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM TYPICAL VIEW
# The SRAM has a typical Liberty view only. Its delays and checks are scaled to the corner being timed. At the slow
# corner the scale is the slowest arc of the kit's cells between tt_025C_1v80 and ss_100C_1v60 at 0.122 ns and 9.5 fF,
# dfxtp_1 clock to rising output at 1.93 (the mean over eleven common cells is 1.72), since the macro's read is clocked
# like a flop. At the fast corner it is the mean ratio of ff_n40C_1v95 to tt_025C_1v80, 0.69, less 10%.
set slow_ratio 1.93
set fast_ratio [expr {0.69 * 0.90}]

# Outside sign-off the corner is not known, and the flow may time several at once, so both extremes apply.
set corner_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "any"}]
set sram_late [expr {$corner_role in {slow any} ? $slow_ratio : 1.10}]
set sram_early [expr {$corner_role in {fast any} ? $fast_ratio : 0.90}]
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late $sram_late $sram_cells
set_timing_derate -cell_delay -early $sram_early $sram_cells
set_timing_derate -cell_check -late $sram_late $sram_cells
