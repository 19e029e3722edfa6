source [file join [file dirname [info script]] .. flow common.tcl]

set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results_dir/9_final.odb"}]
if {![file readable $checked_db]} {
  error "cannot read $checked_db"
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $checked_db
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "$checked_db holds no placed design"
}
set tech [[ord::get_db] getTech]
set failures 0
set listed_limit 10

proc check {name passed detail} {
  puts [format "%-4s %-34s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc list_some {items} {
  foreach item [lrange $items 0 [expr {$::listed_limit - 1}]] {
    puts "       $item"
  }
  if {[llength $items] > $::listed_limit} {
    puts "       and [expr {[llength $items] - $::listed_limit}] more"
  }
}

# Every wire and via shape of a net as {layer x_low y_low x_high y_high is_via},
# special wires included
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        foreach box [[$shape getTechVia] getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} {
            continue
          }
          lassign [$shape getViaXY] x y
          lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 1]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer eq "NULL"} {
            continue
          }
          lassign [$box getViaXY] x y
          lappend shapes [list [$layer getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] 1]
        }
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
      }
    }
  }
  return $shapes
}

# THE DESIGN
set die [$block getDieArea]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
check "routed nets" [expr {$routed > 0}] "$routed nets have wires"

# RESERVED MET4 TRACKS
# No block wire, via or pin on a reserved track outside the SRAM footprints.
# A track is the wire width of met4 about x = 0.46 + 3.68 k um, widened by
# the met4 spacing, since a wire nearer than that also keeps the track from
# use.
set reserved [$tech findLayer $reserved_layer]
set band_half [expr {[$reserved getWidth] / 2 + [$reserved getSpacing]}]
set sram_boxes {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set track_centres [lmap x [reserved_tracks [microns [$die xMin]] [microns [$die xMax]]] {dbu $x}]
set pitch [dbu $reserved_track_pitch]
set origin [dbu $reserved_track_origin]

# Part of a box outside every SRAM footprint, by its y extent at one x range
proc outside_srams {x_low y_low x_high y_high} {
  set spans [list [list $y_low $y_high]]
  foreach box $::sram_boxes {
    lassign $box sram_x_low sram_y_low sram_x_high sram_y_high
    if {$x_high <= $sram_x_low || $x_low >= $sram_x_high} {
      continue
    }
    set kept {}
    foreach span $spans {
      lassign $span low high
      if {$low < $sram_y_low} {
        lappend kept [list $low [expr {min($high, $sram_y_low)}]]
      }
      if {$high > $sram_y_high} {
        lappend kept [list [expr {max($low, $sram_y_high)}] $high]
      }
    }
    set spans $kept
  }
  return [llength $spans]
}

proc on_reserved_track {x_low y_low x_high y_high} {
  set first [expr {int(floor(double($x_low - $::band_half - $::origin) / $::pitch))}]
  for {set k $first} {$::origin + $k * $::pitch - $::band_half < $x_high} {incr k} {
    set centre [expr {$::origin + $k * $::pitch}]
    if {$x_high > $centre - $::band_half && $x_low < $centre + $::band_half} {
      set band_low [expr {max($x_low, $centre - $::band_half)}]
      set band_high [expr {min($x_high, $centre + $::band_half)}]
      if {[outside_srams $band_low $y_low $band_high $y_high] > 0} {
        return [microns $centre]
      }
    }
  }
  return ""
}

set on_track {}
foreach net [$block getNets] {
  foreach shape [net_shapes $net] {
    lassign $shape layer x_low y_low x_high y_high
    if {$layer ne $reserved_layer} {
      continue
    }
    set track [on_reserved_track $x_low $y_low $x_high $y_high]
    if {$track ne ""} {
      lappend on_track [format "%s: %s %.3f %.3f %.3f %.3f on the track at x %.2f" [$net getName] $layer \
        [microns $x_low] [microns $y_low] [microns $x_high] [microns $y_high] $track]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $reserved_layer} {
        continue
      }
      set track [on_reserved_track [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$track ne ""} {
        lappend on_track [format "pin %s on the track at x %.2f" [$bterm getName] $track]
      }
    }
  }
}
check "reserved met4 tracks" [expr {[llength $on_track] == 0}] \
  "[llength $on_track] shapes on [llength $track_centres] tracks, clearance [format %.2f [microns $band_half]] um"
list_some $on_track

# CLOCK TRUNK
# Nets driven by a clock port or a trunk buffer carry no wire below met4.
# Only the way into a pin may go lower: pieces within pin_reach of one of
# the net's pins are counted apart.
set pin_reach [dbu 3.0]
set trunk_low {}
set trunk_access 0
set trunk_count 0
set trunk_layers [split $clock_trunk_layers -]
set lowest_trunk [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
foreach net [$block getNets] {
  set trunk 0
  set terminals {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk s_axi_aclk}} {
      set trunk 1
    }
    set box [$bterm getBBox]
    lappend terminals [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match clock_trunk_* [[$driver getInst] getName]]} {
    set trunk 1
  }
  if {!$trunk} {
    continue
  }
  incr trunk_count
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend terminals [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[$net getWire] eq "NULL"} {
    lappend trunk_low "[$net getName]: no wire"
    continue
  }
  foreach shape [net_shapes $net] {
    lassign $shape layer x_low y_low x_high y_high is_via
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$is_via || $level == 0 || $level >= $lowest_trunk} {
      continue
    }
    set near_pin 0
    foreach terminal $terminals {
      lassign $terminal pin_x_low pin_y_low pin_x_high pin_y_high
      if {$x_low >= $pin_x_low - $pin_reach && $x_high <= $pin_x_high + $pin_reach &&
          $y_low >= $pin_y_low - $pin_reach && $y_high <= $pin_y_high + $pin_reach} {
        set near_pin 1
        break
      }
    }
    if {$near_pin} {
      incr trunk_access
    } else {
      lappend trunk_low [format "%s: %s %.3f %.3f %.3f %.3f" [$net getName] $layer \
        [microns $x_low] [microns $y_low] [microns $x_high] [microns $y_high]]
    }
  }
}
check "clock trunk layers" [expr {$trunk_count > 0 && [llength $trunk_low] == 0}] \
  "[llength $trunk_low] segments below [lindex $trunk_layers 0] on $trunk_count trunk nets, $trunk_access pieces at pins"
list_some $trunk_low

# SIGNAL LAYERS
# Nets outside the clock network stay on met1 to met4.
set clock_network {}
set pending {}
foreach port {clk s_axi_aclk} {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $clock_network [$net getName]]} {
    continue
  }
  dict set clock_network [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ni {A CLK}} {
      continue
    }
    foreach output_name {X Y GCLK} {
      set output [$inst findITerm $output_name]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set top_signal [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set signal_high {}
set clock_high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set clock [dict exists $clock_network [$net getName]]
  foreach shape [net_shapes $net] {
    lassign $shape layer x_low y_low x_high y_high is_via
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_signal} {
      if {$clock} {
        incr clock_high
      } else {
        lappend signal_high [format "%s: %s %.3f %.3f %.3f %.3f" [$net getName] $layer \
          [microns $x_low] [microns $y_low] [microns $x_high] [microns $y_high]]
      }
    }
  }
}
check "signal layers" [expr {[llength $signal_high] == 0}] \
  "[llength $signal_high] signal shapes above [lindex [split $signal_layers -] 1], [dict size $clock_network] clock nets ($clock_high clock shapes above it)"
list_some $signal_high

# PLACEMENT PADDING
# Every flop and every cell with five or more signal pins has at least one
# empty site, or only fill, on each side within its row.
set padded [padded_masters]
set site_width 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  break
}
array unset row_cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName] [expr {[$master getName] in $padded}]]
}
set padded_count 0
set crowded {}
foreach y [array names row_cells] {
  set cells [lsort -integer -index 0 $row_cells($y)]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x_low x_high name needs_padding
    if {!$needs_padding} {
      continue
    }
    incr padded_count
    if {$index > 0} {
      set left [lindex $cells [expr {$index - 1}] 1]
      if {$x_low - $left < $site_width} {
        lappend crowded [format "%s: %.3f um to the cell on its left" $name [microns [expr {$x_low - $left}]]]
      }
    }
    if {$index < $count - 1} {
      set right [lindex $cells [expr {$index + 1}] 0]
      if {$right - $x_high < $site_width} {
        lappend crowded [format "%s: %.3f um to the cell on its right" $name [microns [expr {$right - $x_high}]]]
      }
    }
  }
}
check "placement padding" [expr {$padded_count > 0 && [llength $crowded] == 0}] \
  "[llength $crowded] sides under one site among $padded_count padded cells of [llength $padded] masters"
list_some $crowded

puts [expr {$failures == 0 ? "rule check passed" : "rule check FAILED: $failures checks"}]
if {$failures > 0} {
  exit 1
}
