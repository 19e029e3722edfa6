source [file join [file dirname [info script]] .. flow common.tcl]

set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results_dir/6_place.odb"}]
set floorplan_report [expr {[info exists ::env(CHECK_FLOORPLAN_REPORT)] ? $::env(CHECK_FLOORPLAN_REPORT) : "$reports_dir/floorplan.rpt"}]
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $checked_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc check {name passed detail} {
  puts [format "%-4s %-28s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# FLOW SETTINGS
check settings [expr {$target_utilization == 0.58 && $aspect_ratio == 1.3 && $max_die_area <= 7.0e6}] \
  "utilization $target_utilization, aspect $aspect_ratio, die cap [expr {$max_die_area / 1e6}] mm2"
check "routing layers" [expr {$signal_layers eq "met1-met4" && $clock_trunk_layers eq "met4-met5"}] \
  "signals $signal_layers, clock trunk $clock_trunk_layers"

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
check outline [expr {abs($die_width / $die_height - $aspect_ratio) < 0.002 && $die_width * $die_height < $max_die_area}] \
  [format "%.2f x %.2f um, %.3f mm2, aspect %.4f" $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]

set netlist_area ""
set handle [open $floorplan_report]
foreach line [split [read $handle] "\n"] {
  regexp {^cell area of the netlist\s+([\d.]+)} $line -> netlist_area
}
close $handle
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[info exists frozen_die_width]} {
  # After RTL freeze the die is the frozen one, and the netlist may fill the
  # core up to the floorplan stage's cap.
  check "frozen outline" [expr {abs($die_width - $frozen_die_width) < 0.001 && abs($die_height - $frozen_die_height) < 0.001}] \
    [format "%.2f x %.2f um against %.2f x %.2f um" $die_width $die_height $frozen_die_width $frozen_die_height]
}
if {$netlist_area eq ""} {
  check "sized utilization" 0 "no netlist area in $floorplan_report"
} elseif {[info exists frozen_die_width]} {
  set sized [expr {($netlist_area + $macro_area) / $core_area}]
  check "sized utilization" [expr {$sized <= $max_frozen_utilization}] \
    [format "%.2f %% of the frozen core from the synthesized netlist, at most %.0f %%" [expr {100.0 * $sized}] [expr {100.0 * $max_frozen_utilization}]]
} else {
  set sized [expr {($netlist_area + $macro_area) / $core_area}]
  check "sized utilization" [expr {$sized > $target_utilization - 0.005 && $sized <= $target_utilization + 0.0005}] \
    [format "%.2f %% of the core from the synthesized netlist" [expr {100.0 * $sized}]]
}
set placed [expr {($cell_area + $macro_area) / $core_area}]
check "placed utilization" [expr {$placed <= 0.70}] [format "%.2f %% without padding, at most 70 %%" [expr {100.0 * $placed}]]

# MACROS
# Each SRAM turned by 90 degrees as the plan places it, its rows the same
# distance from both core edges, the macros of a row at one height, and
# both met4 pin edges with a met4 track for the vias into the pins and no
# reserved track within the clearance.
set srams [sram_instances]
check "SRAM count" [expr {[llength $srams] == 9}] "[llength $srams] of 9"
foreach inst $srams {
  set sram_box([sram_port $inst]) [$inst getBBox]
  set sram_inst([sram_port $inst]) $inst
}
set places {}
foreach side {west east} {
  foreach {column row port} [set sram_place_$side] {
    lappend places $port $side $column $row [set sram_orient_$side]
  }
}
lappend places $local_port_index local centre south $sram_orient_local
set met4_grid [$block findTrackGrid [$tech findLayer met4]]
set met4_tracks [$met4_grid getGridX]
proc track_inside {tracks low high} {
  foreach x $tracks {
    if {$x >= $low && $x <= $high} {
      return 1
    }
  }
  return 0
}
set via_window [dbu 0.16]
foreach {port side column row expected} $places {
  if {![info exists sram_inst($port)]} {
    check "SRAM $port" 0 "no SRAM maps to input port $port"
    continue
  }
  set inst $sram_inst($port)
  set box $sram_box($port)
  set orient [$inst getOrient]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set x_low [microns [$box xMin]]
  set x_high [microns [$box xMax]]
  set y_low [microns [$box yMin]]
  set faults {}
  if {$orient ne $expected} {
    lappend faults "orientation $orient, not $expected"
  }
  if {!$fixed} {
    lappend faults "not fixed"
  }
  set bottoms($row) [lappend bottoms($row) $y_low]
  set lefts($side,$column) [lappend lefts($side,$column) $x_low]
  set y_phase [expr {fmod($y_low, $sram_y_grid)}]
  if {abs($y_phase - $sram_y_phase) > 0.001} {
    lappend faults [format "bottom %.3f um above the met3 grid, not %.2f" $y_phase $sram_y_phase]
  }
  foreach {edge_x inside_low inside_high name} [list [$box xMin] [$box xMin] [expr {[$box xMin] + $via_window}] west \
                                                     [$box xMax] [expr {[$box xMax] - $via_window}] [$box xMax] east] {
    if {![track_inside $met4_tracks $inside_low $inside_high]} {
      lappend faults "no met4 track within 0.16 um inside the $name edge"
    }
    set phase [expr {fmod([microns $edge_x] - $reserved_track_origin, $reserved_track_pitch)}]
    if {min($phase, $reserved_track_pitch - $phase) < $reserved_clearance} {
      lappend faults [format "reserved track %.2f um from the %s edge" [expr {min($phase, $reserved_track_pitch - $phase)}] $name]
    }
  }
  check "SRAM $port" [expr {[llength $faults] == 0}] \
    [format "%s %s %s %s at %.3f %.3f %s" [$inst getName] $side $column $row $x_low $y_low [join $faults {, }]]
}
set row_faults {}
foreach row {south north} {
  if {[llength [lsort -unique -real $bottoms($row)]] != 1} {
    lappend row_faults "$row row at [lsort -unique -real $bottoms($row)]"
  }
}
foreach name [array names lefts] {
  if {[llength [lsort -unique -real $lefts($name)]] != 1} {
    lappend row_faults "$name column at [lsort -unique -real $lefts($name)]"
  }
}
set sram_height [microns [[[lindex $srams 0] getMaster] getWidth]]
set south_gap [expr {[lindex $bottoms(south) 0] - [microns [$core yMin]]}]
set north_gap [expr {[microns [$core yMax]] - [lindex $bottoms(north) 0] - $sram_height}]
if {abs($south_gap - $north_gap) > $sram_y_grid || $south_gap < $sram_halo} {
  lappend row_faults [format "rows %.2f um from the south and %.2f um from the north core edge" $south_gap $north_gap]
}
check "SRAM rows and columns" [expr {[llength $row_faults] == 0}] \
  [format "rows %.2f um and %.2f um from the core edges %s" $south_gap $north_gap [join $row_faults {, }]]

# KEEP-OUTS
set halo [dbu $sram_halo]
set in_halo 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach port [array names sram_box] {
    set sram $sram_box($port)
    if {[$box xMax] > [$sram xMin] - $halo && [$box xMin] < [$sram xMax] + $halo &&
        [$box yMax] > [$sram yMin] - $halo && [$box yMin] < [$sram yMax] + $halo} {
      incr in_halo
    }
  }
}
check "SRAM halos" [expr {$in_halo == 0}] "$in_halo cells within $sram_halo um of an SRAM"

# Channels between the columns of a side: soft blockages, and only repair
# buffers in them. Fill cells, which a routed database holds, are left out.
set channel_area 0.0
set channel_cells 0.0
set soft_blockages 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  incr soft_blockages
  set region [$blockage getBBox]
  set x_low [$region xMin]
  set y_low [$region yMin]
  set x_high [$region xMax]
  set y_high [$region yMax]
  set channel_area [expr {$channel_area + [microns [expr {$x_high - $x_low}]] * [microns [expr {$y_high - $y_low}]]}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high &&
        ![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $tap_master &&
        [[$inst getMaster] getType] ne "CORE_SPACER"} {
      set channel_cells [expr {$channel_cells + [microns [$box dx]] * [microns [$box dy]]}]
    }
  }
}
set channel_share [expr {$channel_area > 0 ? $channel_cells / $channel_area : 1.0}]
check "channel keep-outs" [expr {$soft_blockages == 4 && $channel_area > 0 && $channel_share <= $channel_fill_limit / 100.0}] \
  [format "%d soft blockages, %.1f %% of the channels in cells, at most %d %%" $soft_blockages \
     [expr {100.0 * $channel_share}] $channel_fill_limit]

# PINS
set pin_faults {}
set pins_on_edge(west) 0
set pins_on_edge(east) 0
set pins_on_edge(south) 0
set pins_on_edge(north) 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend pin_faults "$name unplaced"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge north
  }
  incr pins_on_edge($edge)
  if {[regexp {^link(\d)_(rx|tx)_} $name -> link]} {
    # Beside the link's own SRAM, or between the rows for the inner column
    set expected [expr {$link < 4 ? "west" : "east"}]
    set span $sram_box($link)
    set side [expr {$link < 4 ? "west" : "east"}]
    if {[lsearch -exact [set sram_place_$side] $link] >= 0 &&
        [lindex [set sram_place_$side] [expr {[lsearch -exact [set sram_place_$side] $link] - 2}]] eq "inner"} {
      set inside [expr {$y > [$span yMax] || $y < [$span yMin]}]
      foreach port [array names sram_box] {
        if {$y >= [$sram_box($port) yMin] && $y <= [$sram_box($port) yMax] && $port != $link} {
          set inside 0
        }
      }
    } else {
      set inside [expr {$y >= [$span yMin] && $y <= [$span yMax]}]
    }
    set expected_layer $pin_layer_we
  } else {
    # Beside the local SRAM, whose south end leaves no room for pins below it
    set expected south
    set span $sram_box($local_port_index)
    set inside [expr {$x < [$span xMin] || $x > [$span xMax]}]
    set expected_layer [expr {$name in {clk s_axi_aclk} ? $clock_pin_layer : $pin_layer_sn}]
  }
  if {$edge ne $expected || !$inside || $layer ne $expected_layer} {
    lappend pin_faults "$name on the $edge edge in $layer"
  }
  if {$layer eq $reserved_layer} {
    set phase [expr {fmod([microns $x] - $reserved_track_origin, $reserved_track_pitch)}]
    if {min($phase, $reserved_track_pitch - $phase) < $reserved_clearance} {
      lappend pin_faults "$name on a reserved track"
    }
  }
}
check "pin sides" [expr {[llength $pin_faults] == 0}] \
  "west $pins_on_edge(west), east $pins_on_edge(east), south $pins_on_edge(south), north $pins_on_edge(north) [lrange $pin_faults 0 5]"

# RESERVED TRACKS
set reserved [$tech findLayer $reserved_layer]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![info exists covered($centre)]} {
      set covered($centre) 0
    }
    incr covered($centre) [$box dy]
  }
}
set track_faults 0
set tracks 0
foreach x [reserved_tracks [microns [$die xMin]] [microns [$die xMax]]] {
  set centre [dbu $x]
  if {$centre - [$reserved getWidth] / 2 < [$die xMin] || $centre + [$reserved getWidth] / 2 > [$die xMax]} {
    continue
  }
  incr tracks
  set expected [$die dy]
  set edges 0
  foreach port [array names sram_box] {
    set sram $sram_box($port)
    if {$centre + [$reserved getWidth] / 2 > [$sram xMin] && $centre - [$reserved getWidth] / 2 < [$sram xMax]} {
      set expected [expr {$expected - [$sram dy]}]
      incr edges 2
    }
  }
  # The cut may reach one met4 spacing beyond each SRAM edge, for pin access
  if {![info exists covered($centre)] || $covered($centre) > $expected ||
      $covered($centre) < $expected - $edges * [$reserved getSpacing]} {
    incr track_faults
  }
}
set strap_faults 0
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    incr strap_faults
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $reserved} {
        continue
      }
      foreach track [reserved_tracks [expr {[microns [$box xMin]] - 1.0}] [expr {[microns [$box xMax]] + 1.0}]] {
        if {[microns [$box xMax]] > $track - $reserved_clearance && [microns [$box xMin]] < $track + $reserved_clearance} {
          incr strap_faults
        }
      }
    }
  }
}
check "reserved met4 tracks" [expr {$tracks > 0 && $track_faults == 0 && $strap_faults == 0}] \
  "$tracks tracks, $track_faults not fully obstructed, $strap_faults supply nets missing or straps on them"

# PLACEMENT PADDING
foreach name [padded_masters] {
  set padded($name) 1
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array unset cells_in_row
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  lappend cells_in_row([$box yMin]) [list [$box xMin] [$box xMax] [info exists padded([$master getName])] [$inst getName]]
}
set padding_faults {}
set padded_cells 0
foreach row [array names cells_in_row] {
  set previous ""
  foreach cell [lsort -integer -index 0 $cells_in_row($row)] {
    incr padded_cells [lindex $cell 2]
    if {$previous ne "" && ([lindex $previous 2] || [lindex $cell 2]) &&
        [lindex $cell 0] - [lindex $previous 1] < $site_width} {
      lappend padding_faults "[lindex $previous 3]|[lindex $cell 3]"
    }
    set previous $cell
  }
}
check padding [expr {[llength $padding_faults] == 0 && $padded_cells > 0}] \
  "$padded_cells padded cells, [llength $padding_faults] without a free site beside them [lrange $padding_faults 0 2]"

# SCAN
set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$master findMTerm GATE] ne "NULL" ||
      [$master findMTerm GATE_N] ne "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    continue                    ;# counted with the spares
  }
  if {[is_scan_flop $master]} {
    incr scan_flops
    set in_chain([$inst getName]) 0
  } else {
    incr plain_flops
  }
}
check "scan flops" [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops plain flops"

# Scan enable: every SCE pin reaches the port through buffers only
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set enable_faults 0
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  for {set depth 0} {$net ne "NULL" && $net ne $enable_net && $depth < 30} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      set net "NULL"
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $enable_net} {
    incr enable_faults
  }
}
set port_loads [expr {$enable_net eq "NULL" ? 0 : [llength [$enable_net getITerms]]}]
check "scan enable tree" [expr {$enable_net ne "NULL" && $enable_faults == 0 && $port_loads <= 32}] \
  "$enable_faults scan flops off the scan enable, port drives $port_loads pins"

# Chains: from each scan input through the SCD pins to its scan output.
# Repair may have put buffers or inverter pairs on a chain, so loads are
# followed through them.
proc scan_loads {net scan_output} {
  set flops {}
  set ended 0
  set nets [list $net]
  for {set depth 0} {$depth < 40 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach end [$net getBTerms] {
        if {[$end getName] eq $scan_output} {
          set ended 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          lappend flops $inst
        } elseif {$pin eq "A" && [llength [$inst getITerms]] <= 6} {
          foreach output_pin {X Y} {
            set output [$inst findITerm $output_pin]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return [list $flops $ended]
}

set chain_faults {}
set chain_limit [expr {[info exists ::env(SCAN_CHAIN_LIMIT)] ? $::env(SCAN_CHAIN_LIMIT) : 1100}]
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp "^$scan_in_port\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [scan_loads $net "$scan_out_port\[$index\]"] next ended
    if {[llength $next] > 1} {
      lappend chain_faults "chain $index branches"
    }
    if {[llength $next] != 1 || $ended} {
      break
    }
    set next [lindex $next 0]
    incr length
    if {[string match spare_* [$next getName]]} {
      set spare_in_chain([$next getName]) $index
    } else {
      set in_chain([$next getName]) 1
    }
    lappend clocks [clock_source [$next findITerm CLK]]
    set net [[$next findITerm Q] getNet]
  }
  if {!$ended} {
    lappend chain_faults "chain $index does not reach $scan_out_port\[$index\]"
  }
  if {[llength [lsort -unique $clocks]] > 1} {
    lappend chain_faults "chain $index mixes clocks [lsort -unique $clocks]"
  }
  lappend lengths $length
}
set unchained 0
foreach name [array names in_chain] {
  if {!$in_chain($name)} {
    incr unchained
  }
}
set longest [expr {[llength $lengths] ? max(0, [tcl::mathfunc::max {*}$lengths]) : 0}]
check "scan chains" [expr {[llength $lengths] > 0 && [llength $chain_faults] == 0 && $unchained == 0 && $longest <= $chain_limit}] \
  "[llength $lengths] chains, longest $longest, $unchained flops in no chain [lrange $chain_faults 0 3]"

# SPARE CELLS
# Spares are found by name and must also be wired as spares. A spare flop
# is a scan cell in no chain and off the clock tree, and every input of a
# spare is tied low by its group's tie cell (spare_<group>_tie).
proc spare_tie_prefix {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  set tie [$driver getInst]
  if {[[$tie getMaster] getName] ne $::tie_master || [[$driver getMTerm] getName] ne "LO" ||
      ![regexp {^(spare_.+_)tie$} [$tie getName] -> prefix]} {
    return ""
  }
  return $prefix
}

set spare_flops 0
set spare_gates 0
set spare_ties 0
set spare_faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![string match spare_* $name]} {
    continue
  }
  if {[$master getName] eq $tie_master && [string match *_tie $name]} {
    incr spare_ties
    continue
  }
  if {[$master isSequential] && [$master findMTerm GATE] eq "NULL" && [$master findMTerm GATE_N] eq "NULL"} {
    incr spare_flops
    if {![is_scan_flop $master]} {
      lappend spare_faults "$name not a scan cell"
    }
    if {[info exists spare_in_chain($name)]} {
      lappend spare_faults "$name in chain $spare_in_chain($name)"
    }
    set clock [expr {[$master findMTerm CLK] eq "NULL" ? "" : [clock_source [$inst findITerm CLK]]}]
    if {$clock ne ""} {
      lappend spare_faults "$name clocked by $clock"
    }
  } else {
    incr spare_gates
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set prefix [spare_tie_prefix $iterm]
    if {$prefix eq "" || [string first $prefix $name] != 0} {
      lappend spare_faults "$name/[[$iterm getMTerm] getName] not on its group's tie"
    }
  }
}
check "spare cells" [expr {[llength $spare_faults] == 0}] \
  "$spare_flops flops and $spare_gates gates on $spare_ties tie cells, [llength $spare_faults] faults [lrange $spare_faults 0 3]"

if {$failures > 0} {
  error "$failures floorplan and scan checks failed on $checked_db"
}
puts "all floorplan and scan checks passed on $checked_db"
