source [file join [file dirname [info script]] common.tcl]

# CORNERS
set fast_libs [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib $sram_lib]
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $results_dir/7_cts.odb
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

# ANTENNAS AT THE SRAM END PINS
# An SRAM input pin on met3 at an end of the macro carries 0.06 um2 of
# gate, enough for some 14 um of met3, and the halo keeps every diode 12 um
# away from it. The router can leave such a pin on met3 for a long way
# before it climbs towards the driver, and no repair reaches that wire. A
# buffer at the halo edge in line with each of these pins drives it over a
# short wire that carries the buffer's own diffusion, and the long net then
# ends at the buffer's input in the rows. Clock pins are left out.
set pin_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set pin_buffers {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne "met3"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$pin_buffer_master getWidth]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax] - [$pin_buffer_master getHeight]) / 2}]
    if {[$pin_box xMax] >= [$box xMax]} {
      set x [expr {[$box xMax] + [dbu $sram_halo]}]
    } elseif {[$pin_box xMin] <= [$box xMin]} {
      set x [expr {[$box xMin] - [dbu $sram_halo] - [$pin_buffer_master getWidth]}]
    } elseif {[$pin_box yMax] >= [$box yMax]} {
      set y [expr {[$box yMax] + [dbu $sram_halo]}]
    } elseif {[$pin_box yMin] <= [$box yMin]} {
      set y [expr {[$box yMin] - [dbu $sram_halo] - [$pin_buffer_master getHeight]}]
    } else {
      continue
    }
    set name sram_pin_buffer_[llength $pin_buffers]
    set buffer [odb::dbInst_create $block $pin_buffer_master $name]
    set pin_net [odb::dbNet_create $block ${name}_out]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend pin_buffers $name ${name}_out
  }
}
global_connect
detailed_placement
set_dont_touch $pin_buffers
puts "SRAM side pins: [expr {[llength $pin_buffers] / 2}] buffers"

# LAYERS BY NET
# The clock trunk keeps to met4 and met5, every net outside the clock
# network to the signal layers. The tree below the taps is left to the
# clock range of the rules.
lassign [routing_classes] trunk_nets signal_nets
route_nets_on $clock_trunk_layers [get_nets $trunk_nets]
route_nets_on $signal_layers [get_nets $signal_nets]
puts "layer ranges: [llength $trunk_nets] trunk nets, [llength $signal_nets] signal nets"

# GLOBAL ROUTE
# Signals on met1 to met4 and the clock trunk on met4 and met5, as set by
# the rules. The reserved met4 tracks are obstructions. The capacity kept
# back for detailed routing is smaller than at placement, where it was set
# to steer the placer.
set route_adjustments {met1 0.15 met2 0.10 met3 0.05 met4 0.0}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_file $reports_dir/route_congestion.rpt
set start [clock seconds]
set congestion_rounds 100
global_route -congestion_report_file $congestion_file -allow_congestion \
  -congestion_iterations $congestion_rounds -verbose {*}$global_route_options
set global_seconds [expr {[clock seconds] - $start}]

# Repair on the global routes' parasitics
estimate_parasitics -global_routing
set start [clock seconds]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 {*}$route_setup_options
repair_timing -hold -hold_margin 0.10
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file -allow_congestion \
  -congestion_iterations $congestion_rounds {*}$global_route_options
set repair_seconds [expr {[clock seconds] - $start}]

# ANTENNAS
# The margin keeps long nets clear of the limit once the router has chosen
# their layers.
set diode_cell sky130_fd_sc_hd__diode_2
global_route -start_incremental
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_file -allow_congestion \
  -congestion_iterations $congestion_rounds {*}$global_route_options

# FINAL GLOBAL ROUTE
# A full route that accepts no overflow gives the guides for detailed
# routing.
file delete -force $congestion_file
set routed_clean [expr {![catch {global_route -guide_file $results_dir/route.guide \
  -congestion_report_file $congestion_file -congestion_iterations $congestion_rounds {*}$global_route_options} message]}]
estimate_parasitics -global_routing

# Overflowed gcell edges of the last global route
proc overflow_count {file_name} {
  if {![file exists $file_name]} {
    return 0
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

# A route that ends clean can leave an earlier route's markers in the
# report, so the file is read only when the route failed.
set global_overflow 0
if {!$routed_clean} {
  set global_overflow [overflow_count $congestion_file]
  if {$global_overflow == 0} {
    error "the final global route failed without a congestion marker: $message"
  }
}
set global_slacks [corner_slacks]
set global_report [open $reports_dir/route_global.rpt w]
puts $global_report [format "overflowed gcell edges       %d" $global_overflow]
puts $global_report [slack_lines $global_slacks]
puts $global_report [format "global route                 %d s, repair %d s" $global_seconds $repair_seconds]
close $global_report
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports_dir/route_global_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports_dir/route_global_hold_$corner.rpt
}
puts [exec cat $reports_dir/route_global.rpt]
write_db $results_dir/8_route_global.odb

# Detailed routing starts only from a global route without overflow and
# with setup nearly met at the slow corner.
set slack_floor -0.30
if {$global_overflow > 0} {
  error "global route leaves $global_overflow overflowed gcell edges; see $congestion_file"
}
if {[lindex $global_slacks 1] < $slack_floor} {
  error [format "setup slack %.3f ns on the global routes is below %.2f ns" [lindex $global_slacks 1] $slack_floor]
}

# DETAILED ROUTE
set violations_file $reports_dir/route_violations.rpt
set start [clock seconds]
detailed_route -output_drc $violations_file -verbose 1
set detailed_seconds [expr {[clock seconds] - $start}]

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

# ANTENNAS ON THE ROUTES
# Diodes and bridges for the nets that the detailed routes leave over the
# limit, then a detailed route of what changed. A bridge on the clock trunk
# drops a piece of it below met4, so the first call leaves the wires under
# dont_touch (the trunk and the SRAM pin buffers) as they are, with the
# option that the tools' settings give for that, and they are
# released only for a second call that adds diodes alone. The rounds after
# the first keep a margin of 15% only, because a bridge next to a pin in a
# halo leaves a stub that the wider margin refuses.
set antenna_violations [check_antennas -report_file $reports_dir/route_antennas.rpt]
set antenna_first $antenna_violations
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_insts [$inst getName]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets [$net getName]
  }
}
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
  set antenna_violations [check_antennas -report_file $reports_dir/route_antennas.rpt]
}
set router_violations [violation_count $violations_file]

# The database and DEF are written ahead of extraction, which drops the
# router's patches. They are written with violations left too, so that the
# later stages and sign-off run on them. The route gate holds what is left
# to the pending list.
save_stage 8_route

# TIMING ON EXTRACTED PARASITICS
# Maximum RC rules at the slow corner, minimum at the fast one. A layout
# with shorts cannot be extracted, and the stage stops there.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extracted [expr {![catch {
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $results_dir/8_route_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/8_route_$corner.spef
  }
} extraction_message]}]
if {!$extracted} {
  error "extraction failed: $extraction_message; $router_violations router violations, see $violations_file"
}
set routed_slacks [corner_slacks]

set report [open $reports_dir/route.rpt w]
puts $report [format "overflowed gcell edges       %d at the global route" $global_overflow]
puts $report [format "router violations            %d" $router_violations]
puts $report [format "antenna violations           %d (%d after the first detailed route)" $antenna_violations $antenna_first]
puts $report "global route:"
puts $report [slack_lines $global_slacks]
puts $report "detailed route, extracted:"
puts $report [slack_lines $routed_slacks]
puts $report [format "global route                 %d s" $global_seconds]
puts $report [format "timing repair                %d s" $repair_seconds]
puts $report [format "detailed route               %d s" $detailed_seconds]
close $report
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports_dir/route_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports_dir/route_hold_$corner.rpt
}
puts [exec cat $reports_dir/route.rpt]
