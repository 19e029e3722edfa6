source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_frame_facts.tcl

open_stage 2_scan
set block [ord::get_db_block]
set base_facts [read_facts $reports_dir/frame_base.txt]
set frame_report {}

# The stage stops where the ECO's facts of these kinds differ from 1.0's.
proc hold_to_base {kinds} {
  set base [facts_of $::base_facts $kinds]
  set now [facts_of [frame_facts] $kinds]
  lassign [frame_differences $base $now] only_base only_now
  if {[llength $only_base] + [llength $only_now] > 0} {
    error [format "the ECO's frame differs from 1.0's in %s: %d of %d lines only in 1.0 (%s), %d of %d only in the ECO (%s)" \
      [join $kinds ", "] [llength $only_base] [llength $base] [join [lrange $only_base 0 2] "; "] \
      [llength $only_now] [llength $now] [join [lrange $only_now 0 2] "; "]]
  }
  lappend ::frame_report [format "%-50s %6d lines equal to 1.0's" [join $kinds ", "] [llength $now]]
}

# OUTLINE, TRACKS, BLOCKAGES AND SRAMS
# The floorplan stage has drawn them again from the same settings.
hold_to_base {die core track obstruction blockage sram}

# ROWS
# Cut around the SRAMs as the tap stage cuts them
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width $tap_distance
hold_to_base {row}

# TAPS, PINS AND POWER GRID
# Read from 1.0's frame as a floorplan, which places the taps and lays the
# grid only for instances and nets that exist: the supply nets and ports
# and the taps are made first under 1.0's names. The read also brings the
# rows and tracks again, so the ECO's own, equal to 1.0's, go first.
foreach {net_name type} [list $power_net POWER $ground_net GROUND] {
  set net [odb::dbNet_create $block $net_name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType $type
  $bterm setIoType INOUT
}
set handle [open $results_dir/frame.def]
set frame [read $handle]
close $handle
set tap [[ord::get_db] findMaster $tap_master]
foreach {line name} [regexp -all -inline -line "^\\s*- (\\S+) $tap_master " $frame] {
  odb::dbInst_create $block $tap $name
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
read_def -floorplan_initialize $results_dir/frame.def

# The read leaves the taps FIRM, where 1.0's tap stage left them LOCKED.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    $inst setPlacementStatus LOCKED
  }
}

# SUPPLY CONNECTIONS
# The same rules as the grid stage's, which later stages apply again
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

hold_to_base $frame_kinds

# TRUNK BUFFER SITES
# The netlist of release 1.1 fills the band more densely, and legalizing
# then moved the trunk's centre buffer 11 um off its line between two met5
# straps, where the router could not reach it on met4 and laid the whole
# root net on met2 and met3. Soft placement blockages keep the centre and
# half buffer sites free while the cells are placed (a hard one would cover
# tap cells), and the placement stage of the ECO releases them.
foreach site [trunk_sites] {
  lassign $site x_low y_low x_high y_high
  set blockage [odb::dbBlockage_create $block [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]]
  $blockage setSoft
  lappend frame_report [format "trunk buffer site held free   %.2f %.2f %.2f %.2f um" $x_low $y_low $x_high $y_high]
}

set report [open $reports_dir/frame.rpt w]
puts $report [join $frame_report "\n"]
close $report
puts [exec cat $reports_dir/frame.rpt]

save_stage 5_pdn
