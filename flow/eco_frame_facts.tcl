# FRAME FACTS
# What the ECO keeps of 1.0's database, a line for each outline, track
# pattern, row, blockage, SRAM, tap, pin shape and power grid shape, in
# database units. The first word of a line is its kind.
set frame_kinds {die core track row obstruction blockage sram tap pin grid}

proc frame_facts {} {
  set block [ord::get_db_block]
  set facts {}
  foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    lappend facts "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend facts "track $layer x [$grid getGridPatternX $i]"
    }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend facts "track $layer y [$grid getGridPatternY $i]"
    }
  }
  foreach row [$block getRows] {
    lappend facts "row [$row getName] [[$row getSite] getName] [$row getOrigin] [$row getOrient] [$row getSiteCount] [$row getSpacing]"
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend facts "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend facts "blockage [$blockage isSoft] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend facts "sram [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]"
    } elseif {[$master getName] eq $::tap_master} {
      lappend facts "tap [$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend facts "pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach net_name [list $::power_net $::ground_net] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend facts "grid $net_name via [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        } else {
          lappend facts "grid $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  return [lsort $facts]
}

proc write_facts {facts file_name} {
  set handle [open $file_name w]
  puts $handle [join $facts "\n"]
  close $handle
}

proc read_facts {file_name} {
  set handle [open $file_name]
  set facts [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  return $facts
}

proc facts_of {facts kinds} {
  return [lsearch -all -inline -regexp $facts "^([join $kinds |]) "]
}

# Lines of one side that the other lacks, counted with their repeats, so
# that a row or track read twice shows
proc frame_differences {base now} {
  foreach line $base {
    incr count($line)
  }
  foreach line $now {
    incr count($line) -1
  }
  set only_base {}
  set only_now {}
  foreach line [lsort -unique [concat $base $now]] {
    for {set i 0} {$i < abs($count($line))} {incr i} {
      lappend [expr {$count($line) > 0 ? "only_base" : "only_now"}] $line
    }
  }
  return [list $only_base $only_now]
}

# TRUNK BUFFER SITES
# The sites where the clock tree stage puts the centre and half buffers of
# the clk trunk, with the formulas of that stage, in microns
proc trunk_sites {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set margin 1.38
  set core [$block getCoreArea]
  set core_x [microns [$core xMin]]
  set core_y [microns [$core yMin]]
  set core_width [microns [$core dx]]
  set core_height [microns [$core dy]]
  set strap_step [expr {$::strap5_pitch / 2.0}]
  set trunk_y [expr {$core_y + $strap_step * (round(($core_height / 2.0) / $strap_step) + 0.5)}]
  set sites {}
  foreach x [list [expr {$core_x + $core_width / 2.0}] [expr {$core_x + $core_width / 4.0}] \
               [expr {$core_x + 3.0 * $core_width / 4.0}]] {
    lappend sites [list [expr {$x - $width / 2.0 - $margin}] [expr {$trunk_y - $height / 2.0}] \
      [expr {$x + $width / 2.0 + $margin}] [expr {$trunk_y + $height / 2.0}]]
  }
  return $sites
}
