# AXI4-LITE SLAVE
set axi_inputs [get_ports {s_axi_aresetn s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]

# CHIP'S AXI CLOCK
# The chip balances both clock pins to the mean arrival of clk at our registers, so its AXI side is clocked later than
# the mean arrival of s_axi_aclk by their difference, the lag. Input data then arrives that much later for setup, and
# outputs must hold that much longer. Input hold and output setup keep s_axi_aclk's own mean, which is stricter.
# Sign-off's timing runs read this file on extracted parasitics, one corner at a time, and measure the lag. Arrivals
# without wires mean nothing, so the layout flow, which reads the file before extraction, and sign-off's runs without
# parasitics take 1.2 ns, above the 0.944 ns that sign-off measured at the slow corner of release 1.3's layout.
set axi_lag 1.2
if {[info exists ::env(SIGNOFF_ROLE)]} {
  sta::with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "cannot read the parasitic annotation: $annotation"
  }
  if {$unannotated < 0.5 * [llength [get_nets *]]} {
    set clk_mean [mean_clock_arrival clk]
    set axi_mean [mean_clock_arrival s_axi_aclk]
    puts [format "mean arrival at the registers: clk %.3f ns, s_axi_aclk %.3f ns" $clk_mean $axi_mean]
    set axi_lag [expr {$clk_mean - $axi_mean}]
  }
}
if {$axi_lag < 0.0} {
  error "s_axi_aclk reaches its registers [expr {-$axi_lag}] ns after clk, so the AXI budgets must move the other way"
}
puts [format "AXI budgets count from clk's mean arrival, %.3f ns after s_axi_aclk's" $axi_lag]

set_input_delay {*}$axi_outside -max [expr {$axi_budget + $axi_lag}] $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs

set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min [expr {-$axi_lag}] $axi_outputs
