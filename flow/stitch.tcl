# SCAN CHAINS
# Chains are kept apart by clock and share the scan ports in proportion to
# their flops. Each clock's flops are cut into bands of equal count from south
# to north, one band a chain, and a band is walked in serpentine strips.
set block [ord::get_db_block]

proc port_bit_list {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$base\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set scan_inputs [port_bit_list $scan_in_port]
set scan_outputs [port_bit_list $scan_out_port]
set chain_count [llength $scan_inputs]
if {$chain_count == 0 || $chain_count != [llength $scan_outputs]} {
  error "scan ports: [llength $scan_inputs] inputs and [llength $scan_outputs] outputs"
}

array unset flops_of
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan flop [$inst getName] traces back to no clock port"
    }
    lassign [$inst getLocation] x y
    lappend flops_of($clock) [list $inst $x $y]
  }
}
set clocks [lsort -command {apply {{a b} {expr {[llength $::flops_of($b)] - [llength $::flops_of($a)]}}}} [array names flops_of]]
set flop_total 0
foreach clock $clocks {
  incr flop_total [llength $flops_of($clock)]
}
if {[llength $clocks] > $chain_count} {
  error "[llength $clocks] clocks need more chains than the $chain_count scan ports"
}

# Chains for each clock, at least one, the rest to the longest chains
set given 0
foreach clock $clocks {
  set chains_of($clock) [expr {max(1, int($chain_count * [llength $flops_of($clock)] / double($flop_total)))}]
  incr given $chains_of($clock)
}
while {$given < $chain_count} {
  set longest [lindex $clocks 0]
  foreach clock $clocks {
    if {[llength $flops_of($clock)] / double($chains_of($clock)) > [llength $flops_of($longest)] / double($chains_of($longest))} {
      set longest $clock
    }
  }
  incr chains_of($longest)
  incr given
}
while {$given > $chain_count} {
  set shortest ""
  foreach clock $clocks {
    if {$chains_of($clock) > 1 && ($shortest eq "" || [llength $flops_of($clock)] / double($chains_of($clock)) < [llength $flops_of($shortest)] / double($chains_of($shortest)))} {
      set shortest $clock
    }
  }
  incr chains_of($shortest) -1
  incr given -1
}

proc serpentine {flops} {
  set strip [dbu $::chain_strip_height]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lsort -integer -index 1 $keyed]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap entry $ordered {lindex $entry 2}]
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# STITCHING
set chain 0
set chain_report {}
foreach clock $clocks {
  set flops [lsort -integer -index 2 $flops_of($clock)]
  set per_chain [expr {double([llength $flops]) / $chains_of($clock)}]
  for {set band 0} {$band < $chains_of($clock)} {incr band} {
    set first [expr {round($band * $per_chain)}]
    set last [expr {round(($band + 1) * $per_chain) - 1}]
    set order [serpentine [lrange $flops $first $last]]

    set scan_input [lindex $scan_inputs $chain]
    set net [$scan_input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$scan_input getName]]
      $scan_input connect $net
    }
    set length 0.0
    set previous ""
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set net [output_net $inst]
      if {$previous ne ""} {
        lassign [$previous getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set length [expr {$length + [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
      }
      set previous $inst
    }

    # The RTL ties the scan outputs low; the chain's last flop drives it now.
    set scan_output [lindex $scan_outputs $chain]
    set tie_net [$scan_output getNet]
    if {$tie_net ne "NULL"} {
      $scan_output disconnect
      if {[llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
        foreach iterm [$tie_net getITerms] {
          $iterm disconnect
        }
        odb::dbNet_destroy $tie_net
      }
    }
    $scan_output connect $net
    lappend chain_report [format "chain %2d  %-12s %5d flops  %9.0f um" $chain $clock [llength $order] $length]
    incr chain
  }
}

# Tie cells left with no load
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_master} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

set report [open $reports_dir/scan_chains.rpt w]
puts $report [join $chain_report "\n"]
close $report
puts [join $chain_report "\n"]
