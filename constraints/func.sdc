set constraints [file dirname [info script]]

# CLOCKS
set clk_period 9.523
set axi_period [expr {2 * $clk_period}]
source [file join $constraints clocks.sdc]

# SCAN ENABLE
if {[info exists ::env(SCAN_EN)]} {
    # Sign-off holds scan_en at the mode's value (0 in functional mode). The layout flow leaves it free, so that
    # shift paths between scan flops get hold repair.
    set_case_analysis $::env(SCAN_EN) [get_ports scan_en]
}

# ENVIRONMENT
source [file join $constraints environment.sdc]
source [file join $constraints derates.sdc]

# PORT BUDGETS
# Each budget counts from the mean clock arrival at the registers, which is measured once here.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival s_axi_aclk]
set link_budget 4.8
set local_budget 3.8
set axi_budget 8.6
set control_budget 3.8
source [file join $constraints links.sdc]
source [file join $constraints local.sdc]
source [file join $constraints axi.sdc]
source [file join $constraints reset.sdc]
source [file join $constraints test.sdc]
