source [file join [file dirname [info script]] common.tcl]

open_stage 8_eco
set block [ord::get_db_block]

# FILL
# Plain fill cells only: decap cells placed after routing can break the
# spacing to wires.
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells
check_placement -verbose

# SUPPLIES
# The fill cells' supply pins join the grid nets.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are on no net"
}

# OUTPUTS
save_stage 9_final
file copy -force $results_dir/9_final.def $results_dir/final.def
file copy -force $results_dir/9_final.odb $results_dir/final.odb
write_verilog -remove_cells $fill_cells $results_dir/final.v

set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fill_count
  }
}
set report [open $reports_dir/final.rpt w]
puts $report [format "fill cells                   %d" $fill_count]
puts $report [format "instances                    %d" [llength [$block getInsts]]]
close $report
puts [exec cat $reports_dir/final.rpt]
