source [file join [file dirname [info script]] common.tcl]

open_stage 3_pins
set block [ord::get_db_block]

# Rows are cut around the SRAMs with their halo. A row piece too short for a
# tap would hold cells out of reach of one, so it is dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo \
  -row_min_width $tap_distance

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
  }
}
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [expr {[$box xMax] - [$box xMin]}]] < $tap_distance} {
    incr short_rows
  }
}
set report [open $reports_dir/tapcell.rpt w]
puts $report "rows [llength [$block getRows]] taps $taps rows under $tap_distance um $short_rows"
close $report
puts [exec cat $reports_dir/tapcell.rpt]

save_stage 4_tapcell
