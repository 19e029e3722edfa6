source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

# SCAN MASTERS
# A flop maps to the scan flop of the same function and drive, found by name
# in the library (df* to sdf*, edf* to sedf*), which must have every pin of
# the flop besides SCD and SCE.
proc scan_twin {master} {
  if {![regexp {^(.*__)(e?df[a-z]+)(_\d+)$} [$master getName] -> prefix function drive]} {
    return "NULL"
  }
  set twin [[ord::get_db] findMaster "${prefix}s${function}${drive}"]
  if {$twin eq "NULL" || ![is_scan_flop $twin]} {
    return "NULL"
  }
  foreach mterm [$master getMTerms] {
    if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
      return "NULL"
    }
  }
  return $twin
}

# SWAP
# The scan flop has two pins more, so it replaces the flop as a new instance
# of the same name, place and nets. Until the chains are stitched after
# global placement, each scan input takes the flop's own output, a legal
# shift loop that adds no cell.
set swapped 0
set unmapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [is_scan_flop $master]} {
    continue
  }
  if {[$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} {
    continue
  }
  if {[$master findMTerm CLK] eq "NULL"} {
    lappend unmapped [$master getName]
    continue
  }
  set twin [scan_twin $master]
  if {$twin eq "NULL"} {
    lappend unmapped [$master getName]
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  set q_net [[$scan_flop findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_flop findITerm Q] connect $q_net
  }
  [$scan_flop findITerm SCD] connect $q_net
  incr swapped
  incr by_master([$twin getName])
}
# A flop on the falling edge would need its own chain or a lockup latch, which
# the stitching does not make.
if {$unmapped ne {}} {
  error "flops without a scan twin on the rising edge: [lsort -unique $unmapped]"
}

# CLOCK DOMAINS
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    incr by_clock([clock_source [$inst findITerm CLK]])
  }
}
if {[info exists by_clock()]} {
  error "$by_clock() scan flops trace back to no clock port"
}

set report [open $reports_dir/scan.rpt w]
puts $report "flops swapped $swapped"
foreach name [lsort [array names by_master]] {
  puts $report [format "  %-32s %6d" $name $by_master($name)]
}
foreach name [lsort [array names by_clock]] {
  puts $report [format "clock %-12s %6d scan flops" $name $by_clock($name)]
}
close $report
puts [exec cat $reports_dir/scan.rpt]

save_stage 2_scan
