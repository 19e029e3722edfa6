source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set corner $::env(VIEW_CORNER)
set views_dir $results_dir/views
file mkdir $views_dir

# CORNER
# Liberty and extraction rules of the one corner of this session
set corner_lib(slow) sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_lib(typical) sky130_fd_sc_hd__tt_025C_1v80.lib
set corner_lib(fast) sky130_fd_sc_hd__ff_n40C_1v95.lib
set corner_rules(slow) max
set corner_rules(typical) nom
set corner_rules(fast) min
if {![info exists corner_lib($corner)]} {
  error "no corner $corner; the views have slow, typical and fast"
}
read_liberty $cell_lib_dir/$corner_lib($corner)
read_liberty $sram_lib
read_db $results_dir/9_final.odb
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$corner_rules($corner).calibre

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $views_dir/router.lef
  }
  spef {
    extract_parasitics -ext_model_file $rules
    write_spef $views_dir/router_$corner.spef
  }
  sdc {
    # The constraints as the tree left them, with the port budgets counted
    # from the mean clock arrival. The timing views are written from a copy
    # without the input drivers, which would be counted into every arc.
    extract_parasitics -ext_model_file $rules
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    write_sdc $views_dir/router.sdc
    set source [open $views_dir/router.sdc]
    set undriven [open $views_dir/router_undriven.sdc w]
    set dropped 0
    foreach line [split [read $source] "\n"] {
      if {[string match "set_driving_cell*" $line]} {
        incr dropped
        continue
      }
      puts $undriven $line
    }
    close $source
    close $undriven
    if {$dropped == 0} {
      error "no set_driving_cell line in $views_dir/router.sdc"
    }
  }
  liberty {
    read_sdc $views_dir/router_undriven.sdc
    set_propagated_clock [all_clocks]
    read_spef $views_dir/router_$corner.spef
    write_timing_model -library_name router_$corner -cell_name router $views_dir/router_$corner.lib
  }
  default {
    error "no view $view; the views are lef, spef, sdc and liberty"
  }
}
