source [file join [file dirname [info script]] common.tcl]

open_stage ""
set block [ord::get_db_block]

# AREA OF THE SYNTHESIZED NETLIST
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set srams [sram_instances]
if {[llength $srams] != 9} {
  error "expected 9 instances of $sram_master, found [llength $srams]"
}

# OUTLINE
# The bottom SRAMs sit flush with the core, so the vertical margin is chosen
# for their top edge; the horizontal margin keeps sites on the met2 grid.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $margin_grid_y) * $margin_grid_y}]
set best_miss $sram_top_pitch
for {set candidate $margin_y} {$candidate < $core_margin + 2.0 * $sram_top_pitch} {set candidate [expr {$candidate + $margin_grid_y}]} {
  set miss [expr {abs(fmod($candidate + $sram_height, $sram_top_pitch) - $sram_top_offset)}]
  if {$miss < $best_miss - 1e-6} {
    set best_miss $miss
    set margin_y $candidate
  }
}
set margin_y [expr {round($margin_y / 0.005) * 0.005}]

if {[info exists frozen_die_width]} {
  # RTL freeze: the outline stays, whatever the netlist's area
  set die_width $frozen_die_width
  set die_height $frozen_die_height
  set core_width [expr {$die_width - 2.0 * $margin_x}]
  set core_height [expr {$die_height - 2.0 * $margin_y}]
  foreach {length step name} [list $core_width $site_width "core width" $core_height $row_height "core height"] {
    if {abs($length / $step - round($length / $step)) > 1e-6} {
      error [format "frozen %s of %.3f um is not a whole number of %.2f um steps" $name $length $step]
    }
  }
  set frozen_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  if {$frozen_utilization > $max_frozen_utilization} {
    error [format "the netlist fills %.2f%% of the frozen core, above %.0f%%" \
      [expr {100.0 * $frozen_utilization}] [expr {100.0 * $max_frozen_utilization}]]
  }
} else {
  # Before the freeze: the outline follows the netlist's area
  set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
  # (a h - 2 mx)(h - 2 my) = core_target, a = aspect ratio
  set quad_a $aspect_ratio
  set quad_b [expr {-2.0 * ($margin_x + $aspect_ratio * $margin_y)}]
  set quad_c [expr {4.0 * $margin_x * $margin_y - $core_target}]
  set die_height [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $quad_a * $quad_c)) / (2.0 * $quad_a)}]
  set core_height [expr {ceil(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2.0 * $margin_y}]
  set core_width [expr {ceil(($aspect_ratio * $die_height - 2.0 * $margin_x) / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2.0 * $margin_x}]
}
set die_area [expr {$die_width * $die_height}]
if {$die_area > $max_die_area} {
  error [format "die of %.0f um2 exceeds the cap of %.0f um2" $die_area $max_die_area]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/make_tracks.tcl

# SRAM COLUMNS
# Equal gaps above each SRAM of a column, on a pitch that keeps every top
# edge at the same offset from the grid of sram_top_pitch.
set gap_target [expr {($core_height - 4.0 * $sram_height) / 4.0}]
set column_pitch [expr {round(($sram_height + $gap_target) / $sram_top_pitch) * $sram_top_pitch}]
while {$column_pitch - $sram_height < $min_channel} {
  set column_pitch [expr {$column_pitch + $sram_top_pitch}]
}
set channel [expr {$column_pitch - $sram_height}]
if {$margin_y + 3.0 * $column_pitch + $sram_height > $die_height - $margin_y} {
  error "SRAM column of [expr {3.0 * $column_pitch + $sram_height}] um does not fit the core"
}

# Met4 pins of one SRAM that are wired to something, as x centres within the
# master
proc wired_met4_pins {inst} {
  set centres {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $::reserved_layer} {
          lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
      }
    }
  }
  return $centres
}

proc pin_conflicts {centres sram_x mirrored} {
  set count 0
  foreach x $centres {
    if {$mirrored} {
      set x [expr {$::sram_width - $x}]
    }
    set x [expr {$sram_x + $x}]
    set phase [expr {fmod($x - $::reserved_track_origin, $::reserved_track_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $::reserved_track_pitch}]
    }
    if {$phase < $::reserved_clearance || $::reserved_track_pitch - $phase < $::reserved_clearance} {
      incr count
    }
  }
  return $count
}

# Shift within one reserved-track pitch (5 nm steps) with the fewest conflicts;
# the middle of the longest run of equal best shifts is kept.
proc best_shift {centres nominal_x mirrored direction} {
  set steps [expr {round($::reserved_track_pitch / 0.005)}]
  set best 1000000
  set run_start 0
  set run_length 0
  set best_start 0
  set best_length 0
  for {set step 0} {$step < $steps} {incr step} {
    set x [expr {$nominal_x + $direction * $step * 0.005}]
    set count [pin_conflicts $centres $x $mirrored]
    if {$count < $best} {
      set best $count
      set best_start $step
      set best_length 1
      set run_start $step
      set run_length 1
    } elseif {$count == $best} {
      if {$run_start + $run_length == $step} {
        incr run_length
      } else {
        set run_start $step
        set run_length 1
      }
      if {$run_length > $best_length} {
        set best_start $run_start
        set best_length $run_length
      }
    }
  }
  set step [expr {$best_start + $best_length / 2}]
  return [list [expr {$nominal_x + $direction * $step * 0.005}] $best]
}

foreach inst $srams {
  set port [sram_port $inst]
  if {[info exists sram_by_port($port)]} {
    error "SRAM instances [$sram_by_port($port) getName] and [$inst getName] both map to port $port"
  }
  set sram_by_port($port) $inst
}

set west_pins [wired_met4_pins $sram_by_port(0)]
set east_pins [wired_met4_pins $sram_by_port(4)]
set local_pins [wired_met4_pins $sram_by_port($local_port_index)]
lassign [best_shift $west_pins $edge_strip 0 1] west_x west_conflicts
lassign [best_shift $east_pins [expr {$die_width - $edge_strip - $sram_width}] 1 -1] east_x east_conflicts
set local_nominal [expr {round(($die_width - $sram_width) / 2.0 / 0.005) * 0.005}]
lassign [best_shift $local_pins $local_nominal 0 1] local_x local_conflicts

# Local SRAM lifted off the core edge for the south port logic, same top-edge offset
set local_y [expr {$margin_y + ceil($local_sram_lift / $sram_top_pitch) * $sram_top_pitch}]

# MACRO PLACEMENT
set sram_boxes {}
for {set port 0} {$port <= $local_port_index} {incr port} {
  set inst $sram_by_port($port)
  if {$port == $local_port_index} {
    set x $local_x
    set y $local_y
    set orient R0
  } elseif {$port < 4} {
    set x $west_x
    set y [expr {$margin_y + $port * $column_pitch}]
    set orient R0
  } else {
    set x $east_x
    set y [expr {$margin_y + ($port - 4) * $column_pitch}]
    set orient MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set conflicts [pin_conflicts [wired_met4_pins $inst] $x [expr {$orient eq "MY"}]]
  lappend sram_report [format "%-4s %-60s %-3s x %9.3f y %9.3f  x mod 3.68 %5.3f  met4 pins %3d  on reserved tracks %2d" \
    $port [$inst getName] $orient $x $y [expr {fmod($x, $reserved_track_pitch)}] [llength [wired_met4_pins $inst]] $conflicts]
  lappend sram_boxes [list $x $y [expr {$x + $sram_width}] [expr {$y + $sram_height}]]
}

# CHANNEL BLOCKAGES
# Logic in the channels congests their mouths, where the strip-to-centre
# wires pass. Soft blockages keep the global placer out of them and still let
# the legalizer put repair buffers there.
foreach column_x [list $west_x $east_x] {
  for {set row 0} {$row < 3} {incr row} {
    set y_low [expr {$margin_y + $row * $column_pitch + $sram_height + $sram_halo}]
    set y_high [expr {$margin_y + ($row + 1) * $column_pitch - $sram_halo}]
    create_blockage -region [list $column_x $y_low [expr {$column_x + $sram_width}] $y_high] -soft
  }
}

# RULES
source $flow_dir/rules.tcl

# REPORT
# East-west tracks through the gaps of one SRAM column; met1 loses two of
# eight tracks to the rails.
set gap_height [expr {$core_height - 4.0 * $sram_height}]
set met3_tracks [expr {int($gap_height / 0.68)}]
set met1_tracks [expr {int($gap_height / 0.34 * 6.0 / 8.0)}]
set core_area [expr {$core_width * $core_height}]
set report [open $reports_dir/floorplan.rpt w]
puts $report [format "cell area of the netlist     %12.1f um2" $cell_area]
puts $report [format "macro area                   %12.1f um2" $macro_area]
puts $report [format "core                         %9.2f x %9.2f um = %12.1f um2" $core_width $core_height $core_area]
puts $report [format "die                          %9.2f x %9.2f um = %12.1f um2 (%.3f mm2)" $die_width $die_height $die_area [expr {$die_area / 1e6}]]
puts $report [format "outline                      %s" [expr {[info exists frozen_die_width] ? "frozen at RTL freeze" : "sized from the netlist"}]]
puts $report [format "die aspect (width/height)    %9.4f" [expr {$die_width / $die_height}]]
puts $report [format "utilization (no padding)     %9.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "SRAM channel                 %9.2f um, column pitch %.2f um" $channel $column_pitch]
puts $report [format "SRAM x shift modulo %.2f     west %.3f (%d conflicts a macro), east %.3f (%d), local %.3f (%d)" \
  $reserved_track_pitch [expr {fmod($west_x, $reserved_track_pitch)}] $west_conflicts \
  [expr {fmod($east_x, $reserved_track_pitch)}] $east_conflicts \
  [expr {fmod($local_x, $reserved_track_pitch)}] $local_conflicts]
puts $report [format "gaps of one column           %9.2f um: %d met3 and %d met1 tracks" $gap_height $met3_tracks $met1_tracks]
puts $report ""
puts $report [join $sram_report "\n"]
close $report
puts [exec cat $reports_dir/floorplan.rpt]

save_stage 1_floorplan
