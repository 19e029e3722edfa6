# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]

# s_axi_aclk is clk divided by two outside the block, so its rising edges fall on every other rising edge of clk
# and the two clocks are timed together.
create_clock -name s_axi_aclk -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports s_axi_aclk]

# UNCERTAINTY
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
