# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM TYPICAL VIEW
# The SRAM has a typical Liberty view only. Its delays are scaled to the corner being timed and then derated by 10%.
# Mean delay ratio over inv_2, buf_2, nand2_2, nor2_2, and2_2, or2_2, a21oi_2, o21ai_2, mux2_2, xor2_2 and dfxtp_1 at 0.1 ns input slew and 10 fF: ss_100C_1v60 / tt_025C_1v80 = 1.72, ff_n40C_1v95 / tt_025C_1v80 = 0.69.
set slow_ratio 1.72
set fast_ratio 0.69

# Outside sign-off the corner is not known, and the flow may time several at once, so both extremes apply.
set corner_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "any"}]
set sram_late [expr {$corner_role in {slow any} ? $slow_ratio * 1.10 : 1.10}]
set sram_early [expr {$corner_role in {fast any} ? $fast_ratio * 0.90 : 0.90}]
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late $sram_late $sram_cells
set_timing_derate -cell_delay -early $sram_early $sram_cells
