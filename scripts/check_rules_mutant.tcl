source [file join [file dirname [info script]] .. flow common.tcl]

# A copy of a routed database that breaks each rule of the rule check once:
# a signal wire moved onto a reserved met4 track, a clock trunk wire moved to
# met3, a signal wire moved to met5 and a flop moved against its neighbour.
# The rule check must fail on it.
set source_db $::env(CHECK_DB)
set mutant_db $::env(MUTANT_DB)
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $source_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Replaces a net's wire by one straight segment
proc rewire {net layer_name x0 y0 x1 y1} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[[ord::get_db] getTech] findLayer $layer_name] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
}

# The first routed two-pin signal net near the die centre
set signal_net ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getITerms]] != 2} {
    continue
  }
  lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
  if {abs($x - $centre_x) < [dbu 200] && abs($y - $centre_y) < [dbu 200]} {
    set signal_net $net
    break
  }
}
if {$signal_net eq ""} {
  error "no routed two-pin signal net near the die centre"
}

# One signal wire on the reserved track nearest the centre
set track [dbu [lindex [reserved_tracks [microns $centre_x] [expr {[microns $centre_x] + $reserved_track_pitch}]] 0]]
rewire $signal_net met4 $track $centre_y $track [expr {$centre_y + [dbu 20]}]
puts "moved [$signal_net getName] onto the met4 track at x [microns $track]"

# One more signal net on met5
foreach net [$block getNets] {
  if {$net ne $signal_net && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] == 2} {
    rewire $net met5 [expr {$centre_x + [dbu 5]}] [expr {$centre_y + [dbu 40]}] [expr {$centre_x + [dbu 25]}] [expr {$centre_y + [dbu 40]}]
    puts "moved [$net getName] onto met5"
    break
  }
}

# The clock trunk's centre net on met3, away from its pins
set trunk_net [$block findNet clock_trunk_clk_centre_out]
if {$trunk_net eq "NULL"} {
  error "no net clock_trunk_clk_centre_out"
}
rewire $trunk_net met3 [expr {$centre_x - [dbu 300]}] [expr {$centre_y + [dbu 60]}] [expr {$centre_x - [dbu 100]}] [expr {$centre_y + [dbu 60]}]
puts "moved [$trunk_net getName] onto met3"

# A flop against the cell on its left
set flop ""
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    set flop $inst
    break
  }
}
set box [$flop getBBox]
set neighbour ""
set gap 1e12
foreach inst [$block getInsts] {
  set other [$inst getBBox]
  if {$inst ne $flop && [$other yMin] == [$box yMin] && [$other xMax] <= [$box xMin] && ![[$inst getMaster] isFiller]} {
    if {[$box xMin] - [$other xMax] < $gap} {
      set gap [expr {[$box xMin] - [$other xMax]}]
      set neighbour $inst
    }
  }
}
foreach inst [$block getInsts] {
  set other [$inst getBBox]
  if {[[$inst getMaster] isFiller] && [$other yMin] == [$box yMin] && [$other xMin] >= [[$neighbour getBBox] xMax] && [$other xMax] <= [$box xMin]} {
    odb::dbInst_destroy $inst
  }
}
$flop setPlacementStatus PLACED
$flop setLocation [[$neighbour getBBox] xMax] [$box yMin]
puts "moved [$flop getName] against [$neighbour getName]"

write_db $mutant_db
