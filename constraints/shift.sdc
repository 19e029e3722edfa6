set constraints [file dirname [info script]]

# CLOCKS
set clk_period 40.0
set axi_period 40.0
source [file join $constraints clocks.sdc]

# SCAN ENABLE
# Scan shift holds scan_en high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
source [file join $constraints environment.sdc]
source [file join $constraints derates.sdc]

# PORT BUDGETS
# Each budget counts from the mean clock arrival at the registers, which is measured once here.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival s_axi_aclk]
set link_budget 10.0
set local_budget 10.0
set axi_budget 10.0
set control_budget 10.0
source [file join $constraints links.sdc]
source [file join $constraints local.sdc]
source [file join $constraints axi.sdc]
source [file join $constraints reset.sdc]
source [file join $constraints test.sdc]
