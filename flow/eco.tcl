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
set tech [[ord::get_db] getTech]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met4 met5}
set_dont_use $dont_use_cells
source $flow_dir/rules.tcl
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

# RESERVED TRACKS
# The band of a track is its wire width widened by the met4 spacing, as the
# rule check counts it. The macro's wide met4 obstructions want 0.4 um of
# spacing from the width table, also corner to corner.
set met3 [$tech findLayer met3]
set met4 [$tech findLayer $reserved_layer]
set met4_spacing [$met4 getSpacing]
set band_half [expr {[$met4 getWidth] / 2 + $met4_spacing}]
set clearance [dbu $reserved_clearance]
set pitch [dbu $reserved_track_pitch]
set origin [dbu $reserved_track_origin]
set wide_width [dbu 3.0]
set wide_spacing [dbu 0.4]
set inset_limit [dbu 0.17]
set via_half [dbu 0.165]

source $flow_dir/eco_wires.tcl

# SRAM PINS BESIDE RESERVED TRACKS
# Signal pins on met4 at the bottom or top edge whose centre lies within the
# clearance of a reserved track
set pins {}
foreach inst [sram_instances] {
  set footprint [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set on_met4 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $met4} {
          set on_met4 1
        }
      }
    }
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {!$on_met4 || abs($centre - [reserved_centre $centre]) >= $clearance} {
      continue
    }
    if {[$pin_box yMin] == [$footprint yMin]} {
      lappend pins [list $iterm [$footprint yMin] 1]
    } elseif {[$pin_box yMax] == [$footprint yMax]} {
      lappend pins [list $iterm [$footprint yMax] -1]
    }
  }
}
puts "SRAM pins beside reserved tracks: [llength $pins]"

# WAYS INTO THE PINS
# Each pin's wire is mended in the first way that applies: a via3 on the pin
# moves off the band, a jog is drawn anew, or a deep via is lifted.
set moved_vias {}
set rebuilt_jogs {}
set lifted_vias {}
set kept_pins {}
foreach pin $pins {
  lassign $pin iterm edge inward
  set net [$iterm getNet]
  set pin_box [$iterm getBBox]
  set obstructions [macro_obstructions [$iterm getInst] [[$iterm getMTerm] getName]]
  set steps [wire_steps $net]
  set lifted [lift_deep_via $steps $pin_box $edge $inward]
  if {$lifted ne ""} {
    set steps $lifted
  }
  set slid [slide_via $steps $pin_box $edge $inward $obstructions]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$slid ne ""} {
    encode_steps $net [lindex $slid 0]
    lappend moved_vias "$name: [lindex $slid 1]"
    continue
  }
  set rebuilt [rebuild_jog $steps $pin_box $edge $inward $obstructions]
  if {$rebuilt ne ""} {
    encode_steps $net $rebuilt
    lappend rebuilt_jogs "$name: jog drawn anew"
  } elseif {$lifted ne ""} {
    encode_steps $net $steps
    lappend lifted_vias "$name: via lifted"
  } else {
    lappend kept_pins $name
  }
}
puts "vias moved off the reserved tracks: [llength $moved_vias]"
puts "jogs drawn anew: [llength $rebuilt_jogs]"
puts "vias lifted only: [llength $lifted_vias]"
puts "left as routed: [llength $kept_pins]"
foreach name $kept_pins {
  puts "  $name"
}

# CLOCK TRUNK
# The router leaves a few short met3 pieces between two via3 on the trunk
# nets (those driven by a clock port or a trunk buffer). Each such piece
# away from the pins becomes a met4 jog. A piece that crosses a reserved
# track would lie on the track as a jog, so it goes over a met5 bridge.
set pin_reach [dbu 3.0]
set trunk_pieces {}
set trunk_crossings {}
foreach net [$block getNets] {
  set trunk 0
  set terminals {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk s_axi_aclk}} {
      set trunk 1
    }
    lappend terminals [$bterm getBBox]
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match clock_trunk_* [[$driver getInst] getName]]} {
    set trunk 1
  }
  if {!$trunk || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend terminals [$iterm getBBox]
  }
  set steps [wire_steps $net]
  set vias [dict create]
  set count [llength $steps]
  for {set index 1} {$index < $count} {incr index} {
    set step [lindex $steps $index]
    set before [lindex $steps [expr {$index - 1}]]
    if {[lindex $step 0] eq "tech_via" && [[lindex $step 2] getBottomLayer] eq $met3 && [lindex $before 0] eq "point" &&
        [lindex [lindex $steps [expr {$index - 2}]] 0] eq "path"} {
      dict set vias [lrange $before 2 3] [expr {$index - 2}]
    }
  }
  set dropped {}
  set added {}
  dict for {index segment} [segments $steps] {
    lassign $segment layer first second
    if {$layer ne $met3 || ![dict exists $vias $first] || ![dict exists $vias $second]} {
      continue
    }
    set near_pin 0
    foreach box $terminals {
      foreach point [list $first $second] {
        lassign $point x y
        if {$x > [$box xMin] - $pin_reach && $x < [$box xMax] + $pin_reach &&
            $y > [$box yMin] - $pin_reach && $y < [$box yMax] + $pin_reach} {
          set near_pin 1
        }
      }
    }
    if {$near_pin} {
      continue
    }
    lassign $first x0 y0
    lassign $second x1 y1
    set crossing [expr {abs([reserved_centre [expr {($x0 + $x1) / 2}]] - ($x0 + $x1) / 2) <
      abs($x1 - $x0) / 2 + $band_half + [$met4 getWidth] / 2}]
    if {$crossing} {
      lappend trunk_crossings [list [$net getName] $x0 $y0 $x1 $y1]
      continue
    }
    lappend dropped $index [dict get $vias $first] [dict get $vias $second]
    set ndr [$net getNonDefaultRule]
    set rule [expr {$ndr eq "NULL" ? "NULL" : [$ndr getLayerRule $met4]}]
    lappend added [list path "" $met4 [lindex [lindex $steps $index] 3] [expr {$rule eq "NULL" ? "" : $rule}]] \
      [list point "" $x0 $y0] [list point "" $x1 $y1]
    lappend trunk_pieces [format "%s: met3 %.3f %.3f to %.3f %.3f" [$net getName] \
      [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  }
  if {$added eq ""} {
    continue
  }
  set kept {}
  for {set index 0} {$index < $count} {incr index} {
    if {$index in $dropped} {
      incr index 2
      continue
    }
    lappend kept [lindex $steps $index]
  }
  encode_steps $net [concat $kept $added]
}
lassign [bridge_crossings $trunk_crossings] trunk_bridges trunk_left
puts "clock trunk pieces moved up: [llength $trunk_pieces]"
foreach line $trunk_pieces {
  puts "  $line"
}
puts "clock trunk pieces bridged on met5: [llength $trunk_bridges]"
puts "clock trunk pieces left across reserved tracks: [llength $trunk_left]"
foreach line [concat $trunk_bridges $trunk_left] {
  puts "  $line"
}

# DETAILED ROUTE
# The router mends what the edits left against other nets. Wires already
# in the design are kept where they are sound.
set violations_file $reports_dir/eco_violations.rpt
set start [clock seconds]
detailed_route -output_drc $violations_file -verbose 1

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

# ANTENNAS
# Diodes and bridges for the nets that the mending left over the limit, in
# the route stage's two calls: the wires under dont_touch (the clock trunk
# and the SRAM pin buffers) are held in the first and released for diodes
# alone in the second.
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

# DIODES BESIDE THE PINS LEFT OVER
# The repair reports the last nets mended on its global routes but leaves no
# diode on them in the routed database. Each input pin still
# over the limit gets a diode on the nearest free sites, with one free site
# on either side for the padding, joined to the pin's net by the router.
# The soft blockages beside the SRAMs keep only the placer out, so they do
# not count here.
set over_limit {}
set handle [open $reports_dir/eco_antennas.rpt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Net: (\S+)$} $line -> net_name]} {
    set pin_name ""
  } elseif {[regexp {^\s+Pin:\s+(\S+) \(} $line -> pin_name]} {
  } elseif {[string match "*(VIOLATED)*" $line]} {
    dict set over_limit $pin_name $net_name
  }
}
close $handle
if {$antenna_violations > 0 && [dict size $over_limit] == 0} {
  error "no pin over the limit read from $reports_dir/eco_antennas.rpt"
}

set diode_master [[ord::get_db] findMaster $diode_cell]
set diode_width [$diode_master getWidth]
set search_reach [dbu 30.0]
set eco_diodes {}
dict for {pin_name net_name} $over_limit {
  set iterm [$block findITerm $pin_name]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set blocked {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {abs([$box xMin] - $pin_x) < 2 * $search_reach && abs([$box yMin] - $pin_y) < 2 * $search_reach} {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # A diode across a reserved track from the pin is joined over met5, above
  # the via4 that it has to mend, so sites between the pin's two tracks come
  # first.
  set track [reserved_centre $pin_x]
  if {$pin_x >= $track} {
    set gap_low [expr {$track + $band_half}]
    set gap_high [expr {$track + $pitch - $band_half}]
  } else {
    set gap_low [expr {$track - $pitch + $band_half}]
    set gap_high [expr {$track - $band_half}]
  }
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yMin] - $pin_y) > $search_reach} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set low [expr {max([$row_box xMin] + $site_width, $pin_x - $search_reach)}]
    set low [expr {[$row_box xMin] + ($low - [$row_box xMin] + $site_width - 1) / $site_width * $site_width}]
    for {set x $low} {$x + $diode_width + $site_width <= min([$row_box xMax], $pin_x + $search_reach)} \
      {incr x $site_width} {
      set distance [expr {abs($x + $diode_width / 2 - $pin_x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
      set rank $distance
      if {$x < $gap_low || $x + $diode_width > $gap_high} {
        incr rank [expr {2 * $search_reach}]
      }
      if {$best ne "" && $rank >= [lindex $best 0]} {
        continue
      }
      set free 1
      foreach box $blocked {
        lassign $box x_low y_low x_high y_high
        if {$x_low < $x + $diode_width + $site_width && $x_high > $x - $site_width &&
            $y_low < [$row_box yMax] && $y_high > [$row_box yMin]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $rank $distance $x [$row_box yMin] [$row getOrient]]
      }
    }
  }
  if {$best eq ""} {
    puts "no free site for a diode within [microns $search_reach] um of $pin_name"
    continue
  }
  lassign $best rank distance x y orient
  set diode [odb::dbInst_create $block $diode_master ANTENNA_ECO_[llength $eco_diodes]]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect [$block findNet $net_name]
  lappend eco_diodes [format "%s: diode at %.3f %.3f, %.2f um from the pin" $pin_name [microns $x] [microns $y] \
    [microns $distance]]
}
puts "diodes beside pins over the limit: [llength $eco_diodes]"
foreach line $eco_diodes {
  puts "  $line"
}
if {$eco_diodes ne ""} {
  global_connect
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

# REPORTS
# eco.rpt has the lines of the route stage's report, so that the route gate
# can read it in place of that report. The edits are listed apart.
set report [open $reports_dir/eco.rpt w]
puts $report [format "router violations            %d" $router_violations]
puts $report [format "antenna violations           %d (%d after the first detailed route)" $antenna_violations \
  $antenna_first]
puts $report "detailed route, extracted:"
foreach corner {slow fast} {
  puts $report [format "%-5s setup %8.3f ns, total %9.2f ns   hold %8.3f ns, total %8.2f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
puts $report [format "detailed route               %d s" $detailed_seconds]
close $report

set report [open $reports_dir/eco_edits.rpt w]
puts $report [format "SRAM pins beside tracks      %d" [llength $pins]]
puts $report [format "vias moved                   %d" [llength $moved_vias]]
puts $report [format "jogs drawn anew              %d" [llength $rebuilt_jogs]]
puts $report [format "vias lifted only             %d" [llength $lifted_vias]]
puts $report [format "pins left as routed          %d" [llength $kept_pins]]
puts $report [format "clock trunk pieces moved up  %d (%d bridged on met5, %d left across tracks)" \
  [llength $trunk_pieces] [llength $trunk_bridges] [llength $trunk_left]]
foreach line [concat $moved_vias $rebuilt_jogs $lifted_vias] {
  puts $report "  $line"
}
foreach line $kept_pins {
  puts $report "  $line: left as routed"
}
foreach line [concat $trunk_pieces $trunk_bridges $trunk_left] {
  puts $report "  $line"
}
puts $report [format "diodes beside pins           %d" [llength $eco_diodes]]
foreach line $eco_diodes {
  puts $report "  $line"
}
close $report
puts [exec cat $reports_dir/eco.rpt $reports_dir/eco_edits.rpt]
