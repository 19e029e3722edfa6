source [file join [file dirname [info script]] common.tcl]

open_stage 2_scan
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set pin_length 1.2

foreach inst [sram_instances] {
  set sram_box([sram_port $inst]) [$inst getBBox]
}

# Ends of a span along an edge, in microns
proc span_ends {edge span} {
  set along_y [expr {$edge in {west east}}]
  lassign $span kind first second
  set box $::sram_box($first)
  if {$kind eq "sram"} {
    if {$along_y} {
      return [list [microns [$box yMin]] [microns [$box yMax]]]
    }
    return [list [microns [$box xMin]] [microns [$box xMax]]]
  }
  set other $::sram_box($second)
  if {$along_y} {
    return [list [microns [$box yMax]] [microns [$other yMin]]]
  }
  return [list [microns [$box xMax]] [microns [$other xMin]]]
}

# Bits of a port name in ascending order
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {$bits eq {}} {
    error "pin order names $name, which is no port of the design"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc pin_group {edge span from to names} {
  set ports {}
  foreach name $names {
    lappend ports {*}[port_bits $name]
  }
  lassign [span_ends $edge $span] low high
  set count [llength $ports]
  set step [expr {($to - $from) * ($high - $low) / $count}]
  set position [expr {$low + $from * ($high - $low) + $step / 2.0}]
  foreach port $ports {
    lappend ::pin_plan [list $edge $port $position signal]
    set position [expr {$position + $step}]
  }
}

proc clock_pin {edge span at name} {
  lassign [span_ends $edge $span] low high
  lappend ::pin_plan [list $edge $name [expr {$low + $at * ($high - $low)}] clock]
}

set pin_plan {}
source $pin_order_file

# Track positions of a layer across an edge, in dbu
proc edge_tracks {layer_name edge} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if {$edge in {west east}} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

proc nearest_free {tracks target taken_name} {
  upvar $taken_name taken
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set index [expr {round(($target - $first) / double($pitch))}]
  for {set offset 0} {$offset < [llength $tracks]} {incr offset} {
    foreach candidate [list [expr {$index + $offset}] [expr {$index - $offset}]] {
      if {$candidate >= 0 && $candidate < [llength $tracks] && ![info exists taken($candidate)]} {
        set taken($candidate) 1
        return [lindex $tracks $candidate]
      }
    }
  }
  error "no free track left for a pin near [microns $target]"
}

# PLACEMENT
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
foreach entry $pin_plan {
  lassign $entry edge port position kind
  if {$kind eq "clock"} {
    set layer $clock_pin_layer
    # Clock ports sit midway between two reserved tracks
    set phase [expr {$reserved_track_pitch / 2.0}]
    set k [expr {round(($position - $reserved_track_origin - $phase) / $reserved_track_pitch)}]
    set coordinate [dbu [expr {$reserved_track_origin + $phase + $k * $reserved_track_pitch}]]
  } else {
    set layer [expr {$edge in {west east} ? $pin_layer_we : $pin_layer_sn}]
    set coordinate [nearest_free [edge_tracks $layer $edge] [dbu $position] taken_$layer$edge]
  }
  set coordinate [microns $coordinate]
  switch $edge {
    west  {set location [list [expr {$pin_length / 2.0}] $coordinate]; set size [list $pin_length 0.3]}
    east  {set location [list [expr {$die_width - $pin_length / 2.0}] $coordinate]; set size [list $pin_length 0.3]}
    south {set location [list $coordinate [expr {$pin_length / 2.0}]]; set size [list 0.3 $pin_length]}
    default {error "pins go on the west, east and south edges, not $edge"}
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size
  set placed_port($port) $edge
  incr edge_count($edge)
}

# CHECKS
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![info exists placed_port([$bterm getName])]} {
    lappend missing [$bterm getName]
  }
}
if {$missing ne {}} {
  error "ports missing from the pin order: $missing"
}

set report [open $reports_dir/pins.rpt w]
foreach edge {west east south} {
  puts $report [format "%-6s %4d pins" $edge $edge_count($edge)]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $reserved_layer} {
        continue
      }
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set phase [expr {fmod($x - $reserved_track_origin, $reserved_track_pitch)}]
      set distance [expr {min($phase, $reserved_track_pitch - $phase)}]
      puts $report [format "%-12s on %s at x %.3f, %.3f um from the nearest reserved track" [$bterm getName] $reserved_layer $x $distance]
      if {$distance < $reserved_clearance} {
        error "[$bterm getName] lies on a reserved track"
      }
    }
  }
}
close $report
puts [exec cat $reports_dir/pins.rpt]

save_stage 3_pins
