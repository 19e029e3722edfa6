source [file join [file dirname [info script]] common.tcl]

# CORNERS
# The stage reads its corners before the database, as the route stage does.
set fast_libs [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib $sram_lib]
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $results_dir/8_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met4 met5}
set_dont_use $dont_use_cells
source $flow_dir/rules.tcl
set_placement_padding -masters $tie_master -left 1 -right 1
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/8_route_$corner.spef
}

proc corner_slacks {} {
  set figures {}
  foreach corner {slow fast} {
    lappend figures $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]
  }
  return $figures
}

proc slack_lines {figures} {
  set lines {}
  foreach {corner setup setup_total hold hold_total} $figures {
    lappend lines [format "%-5s setup %8.3f ns, total %9.2f ns   hold %8.3f ns, total %8.2f ns" \
      $corner $setup $setup_total $hold $hold_total]
  }
  return [join $lines "\n"]
}

proc violation_count {file_name} {
  if {![file exists $file_name]} {
    error "the router wrote no violation report $file_name"
  }
  set count 0
  set handle [open $file_name]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

# The trunk keeps its layers, as in the route stage
lassign [routing_classes] trunk_nets signal_nets
route_nets_on $clock_trunk_layers [get_nets $trunk_nets]
route_nets_on $signal_layers [get_nets $signal_nets]

set routed_slacks [corner_slacks]
puts "routed, extracted:\n[slack_lines $routed_slacks]"

# TIMING REPAIR
# On the route stage's extracted parasitics, with the same margins as
# there. Cells are recorded before and compared after legalization, and
# every net on a new, resized or moved cell loses its wires so that the
# router lays it again.
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set start [clock seconds]
global_route -start_incremental
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.10 {*}$eco_hold_options
detailed_placement
check_placement -verbose
set changed_nets {}
set changed_cells 0
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  if {[info exists before($name)]} {
    incr changed_cells
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental {*}$global_route_options
set repair_seconds [expr {[clock seconds] - $start}]
puts "timing repair: $new_cells new cells, $changed_cells changed, [dict size $changed_nets] nets to route again"

# DETAILED ROUTE
set violations_file $reports_dir/eco_violations.rpt
set start [clock seconds]
detailed_route -output_drc $violations_file -verbose 1

# ANTENNAS
# The nets routed again can break the antenna rule, and are repaired as in
# the route stage: the wires under dont_touch are held in the first call and
# released for diodes alone in the second.
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_violations [check_antennas -report_file $reports_dir/eco_antennas.rpt]
set antenna_first $antenna_violations
set held_insts [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}]
set held_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]
for {set round 1} {$antenna_violations > 0 && $round <= 3} {incr round} {
  set margin [expr {$round == 1 ? 30 : 15}]
  repair_antennas $diode_cell -iterations 5 -ratio_margin $margin {*}$antenna_hold_options
  unset_dont_touch $held_insts
  unset_dont_touch $held_nets
  repair_antennas $diode_cell -iterations 5 -ratio_margin $margin -diode_only
  set_dont_touch $held_insts
  set_dont_touch $held_nets
  check_placement -verbose
  detailed_route -output_drc $violations_file -verbose 1
  set antenna_violations [check_antennas -report_file $reports_dir/eco_antennas.rpt]
}
set detailed_seconds [expr {[clock seconds] - $start}]
set router_violations [violation_count $violations_file]
save_stage 8_eco

# TIMING ON EXTRACTED PARASITICS
# Maximum RC rules at the slow corner, minimum at the fast one, as at the
# route stage
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $results_dir/8_eco_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/8_eco_$corner.spef
}
set eco_slacks [corner_slacks]
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports_dir/eco_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports_dir/eco_hold_$corner.rpt
}

# REPORTS
# eco.rpt has the lines of the route stage's report, so that the route gate
# can read it in place of that report. The repair is listed apart.
set report [open $reports_dir/eco.rpt w]
puts $report [format "router violations            %d" $router_violations]
puts $report [format "antenna violations           %d (%d after the first detailed route)" $antenna_violations \
  $antenna_first]
puts $report "detailed route, extracted:"
puts $report [slack_lines $eco_slacks]
puts $report [format "timing repair                %d s" $repair_seconds]
puts $report [format "detailed route               %d s" $detailed_seconds]
close $report

set report [open $reports_dir/eco_repair.rpt w]
puts $report "routed, extracted, before the repair:"
puts $report [slack_lines $routed_slacks]
puts $report "after the repair and its detailed route:"
puts $report [slack_lines $eco_slacks]
puts $report [format "new cells                    %d" $new_cells]
puts $report [format "resized or moved cells       %d" $changed_cells]
puts $report [format "nets routed again            %d" [dict size $changed_nets]]
close $report
puts [exec cat $reports_dir/eco.rpt $reports_dir/eco_repair.rpt]
