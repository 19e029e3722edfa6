source [file join [file dirname [info script]] place.tcl]
source $flow_dir/eco_frame_facts.tcl

# TRUNK BUFFER SITES
# The blockages that the frame stage put on the trunk buffer sites go, so
# that the clock tree stage places those buffers there on free rows.
set released 0
foreach site [trunk_sites] {
  lassign $site x_low y_low x_high y_high
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [dbu $x_low] && [$box yMin] == [dbu $y_low] && [$box xMax] == [dbu $x_high] && [$box yMax] == [dbu $y_high]} {
      odb::dbBlockage_destroy $blockage
      incr released
    }
  }
}
if {$released != [llength [trunk_sites]]} {
  error "released $released of [llength [trunk_sites]] trunk buffer site blockages"
}
puts "trunk buffer sites released: $released"

save_stage 6_place
write_verilog $::results_dir/6_place.v
