source [file join [file dirname [info script]] .. flow common.tcl]

# INPUTS
# One corner a session: with both corners loaded, the arrival properties
# take the worse of the two.
set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results_dir/8_eco.odb"}]
if {![file readable $checked_db]} {
  error "cannot read $checked_db"
}
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast}} {
  error "CORNER must be slow or fast"
}
set corner $::env(CORNER)
set corner_libs(slow) $slow_libs
set corner_libs(fast) [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib $sram_lib]
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $checked_db
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "$checked_db holds no placed design"
}

# Port budgets in the SDC count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file readable $::env(CHECK_SPEF)]} {
    error "cannot read $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted, [file tail $::env(CHECK_SPEF)]"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met4 met5}
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$reports_dir/clock_tree_$corner.rpt"}]

# EXPECTED SINKS
# Every register clock pin that the timer knows, and every clock pin of
# every macro by its Liberty. Each must be reached from exactly one clock
# port below.
# Spare flops (spare_*) have their clock pin on a tie cell's LO output by
# design, and are counted apart.
proc tied_low {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $::tie_master] &&
                    [[$iterm getMTerm] getName] eq "LO"}]
    }
  }
  return 0
}

set expected {}
set spare_clock_pins 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
    continue
  }
  if {[string match "spare_*" [get_full_name $cell]] && [tied_low $pin]} {
    incr spare_clock_pins
    continue
  }
  dict set expected [get_full_name $pin] 1
}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set macro_clock_pins 0
  foreach iterm [$inst getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    if {$pin ne "NULL" && $pin ne "" && [get_property $pin is_clock]} {
      dict set expected [get_full_name $pin] 1
      incr macro_clock_pins
    }
  }
  if {$macro_clock_pins == 0} {
    error "macro [$inst getName] has no clock pin in its Liberty"
  }
}
if {$macro_count == 0} {
  error "$checked_db holds no macro"
}

# CLOCK NETWORK
# From each clock's source port through buffers, inverters and clock gates
# to the sinks. Antenna diodes are passed over. A load of any other kind
# stops the script, since its sinks could not be told apart from the data
# path.
proc short_name {master} {
  regsub {^sky130_fd_sc_hd__} [$master getName] {}
}

proc cell_kind {inst} {
  set lib_cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
  if {$lib_cell eq ""} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no Liberty view"
  }
  foreach kind {is_clock_gate is_buffer is_inverter} {
    if {[get_property $lib_cell $kind]} {
      return $kind
    }
  }
  return other
}

# Arrival of the clock's rising edge at a pin, midway between the early and
# late arrival so that the derate drops out, from the clock's own edge
proc rise_arrival {pin_name edge} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "no timing pin $pin_name"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach time [list $late $early] {
    if {![string is double -strict $time] || abs($time) > 1e3} {
      error "no clock arrival at $pin_name ($time)"
    }
  }
  return [expr {($late + $early) / 2.0 - $edge}]
}

set found {}
set network_cells {}
set diodes 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || ![get_property [lindex $sources 0] is_port]} {
    error "clock $clock_name is not defined on one port"
  }
  set bterm [$block findBTerm [get_full_name [lindex $sources 0]]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port of $clock_name is on no net"
  }
  set sinks($clock_name) {}
  set pending [list [list [$bterm getNet] {}]]
  set visited {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net path
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
      error "clock network of $clock_name reaches net [$net getName] twice"
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
        continue
      }
      set pin_name [get_full_name [sta::db_to_sta_pin $iterm]]
      set kind [expr {[[$inst getMaster] isBlock] ? "macro" : [cell_kind $inst]}]
      if {$kind in {is_buffer is_inverter is_clock_gate}} {
        dict set network_cells [$inst getName] [list $kind [short_name [$inst getMaster]]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [concat $path [list $inst]]]
          }
        }
      } elseif {[dict exists $expected $pin_name]} {
        if {[dict exists $found $pin_name]} {
          error "$pin_name is reached from [dict get $found $pin_name] and $clock_name"
        }
        dict set found $pin_name $clock_name
        lappend sinks($clock_name) [list $pin_name $kind $path]
      } else {
        error "clock $clock_name drives $pin_name, which is neither a sink nor a buffer, inverter or clock gate"
      }
    }
  }
}
set missing {}
foreach pin_name [dict keys $expected] {
  if {![dict exists $found $pin_name]} {
    lappend missing $pin_name
  }
}
if {[llength $missing] > 0} {
  error "clock pins reached from no clock port: [llength $missing], among them [join [lrange $missing 0 4] {, }]"
}

# ARRIVALS
# A sink's kind: SRAM pin, flop behind a clock gate, or plain flop. Its
# branch is the last cell on its path held by dont_touch, the end of the
# trunk that the clock tree stage builds.
proc path_text {path} {
  set counts {}
  set order {}
  foreach inst $path {
    set name [short_name [$inst getMaster]]
    if {![dict exists $counts $name]} {
      lappend order $name
    }
    dict incr counts $name
  }
  join [lmap name $order {format "%s x%d" $name [dict get $counts $name]}] ", "
}

proc spread {times} {
  set count [llength $times]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  format "%6d %8.3f %8.3f %8.3f %8.3f" $count $low $mean $high [expr {$high - $low}]
}

set lines {}
lappend lines "clock tree of [file tail $checked_db], corner $corner ([file rootname [file tail [lindex $corner_libs($corner) 0]]]), parasitics $parasitics"
lappend lines "arrival of the rising edge at each clock pin, midway between early and late (derate removed), in ns"
lappend lines ""
lappend lines [format "%-12s %-20s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
set detail {}
set clock_means {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  if {[llength $sinks($clock_name)] == 0} {
    error "clock $clock_name reaches no sink"
  }
  set all {}
  set by_kind [dict create flops {} {gated flops} {} {SRAM pins} {}]
  set by_branch {}
  set records {}
  foreach sink $sinks($clock_name) {
    lassign $sink pin_name kind path
    set time [rise_arrival $pin_name $edge]
    set gated 0
    set inverted 0
    set branch "(port)"
    foreach inst $path {
      lassign [dict get $network_cells [$inst getName]] cell_kind
      if {$cell_kind eq "is_clock_gate"} {
        set gated 1
      } elseif {$cell_kind eq "is_inverter"} {
        incr inverted
      }
      if {[$inst isDoNotTouch]} {
        set branch [$inst getName]
      }
    }
    if {$inverted % 2} {
      error "$pin_name is clocked through an odd number of inverters"
    }
    set sink_kind [expr {$kind eq "macro" ? "SRAM pins" : ($gated ? "gated flops" : "flops")}]
    lappend all $time
    dict lappend by_kind $sink_kind $time
    dict lappend by_branch $branch $time
    lappend records [list $time $pin_name $sink_kind $path]
  }
  lappend lines [format "%-12s %-20s %s" $clock_name "all" [spread $all]]
  dict for {sink_kind times} $by_kind {
    if {[llength $times] > 0} {
      lappend lines [format "%-12s %-20s %s" $clock_name $sink_kind [spread $times]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  dict set clock_means $clock_name [list [llength $all] $mean]

  # Paths to the earliest and latest sink
  set records [lsort -real -index 0 $records]
  foreach {label record} [list earliest [lindex $records 0] latest [lindex $records end]] {
    lassign $record time pin_name sink_kind path
    lappend detail ""
    lappend detail [format "%s %s sink of %s: %s (%s) at %.3f ns, depth %d: %s" $clock_name $label $clock_name \
      $pin_name $sink_kind $time [llength $path] [path_text $path]]
    set previous 0.0
    foreach inst $path {
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [get_full_name [sta::db_to_sta_pin $iterm]]
        }
      }
      set at [rise_arrival $output $edge]
      lassign [$inst getLocation] x y
      lappend detail [format "  %-58s %-18s %8.1f %8.1f um %8.3f ns  +%.3f" [$inst getName] \
        [short_name [$inst getMaster]] [microns $x] [microns $y] $at [expr {$at - $previous}]]
      set previous $at
    }
    lappend detail [format "  %-58s %-18s %31s %8.3f ns  +%.3f" $pin_name "" "" $time [expr {$time - $previous}]]
  }

  # Branches, from the earliest
  lappend detail ""
  lappend detail [format "%s branches (last cell held by dont_touch), ns:" $clock_name]
  lappend detail [format "  %-44s %6s %8s %8s %8s %8s" branch count min mean max skew]
  set branch_rows {}
  dict for {branch times} $by_branch {
    lappend branch_rows [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [format "  %-44s %s" $branch [spread $times]]]
  }
  foreach row [lsort -real -index 0 $branch_rows] {
    lappend detail [lindex $row 1]
  }

  # SRAM pins against the clock's mean
  set macro_rows {}
  foreach record $records {
    lassign $record time pin_name sink_kind path
    if {$sink_kind eq "SRAM pins"} {
      lappend macro_rows [format "  %-52s %8.3f ns  %+.3f  depth %d: %s" $pin_name $time [expr {$time - $mean}] \
        [llength $path] [path_text $path]]
    }
  }
  if {[llength $macro_rows] > 0} {
    lappend detail ""
    lappend detail [format "%s SRAM clock pins, arrival and offset from the mean of all %s sinks:" $clock_name $clock_name]
    lappend detail {*}[lsort $macro_rows]
  }
}

# Clocks against the one with the most sinks, for the paths between them
set reference [lindex [lsort -integer -decreasing -index 1 [lmap {name entry} $clock_means {list $name [lindex $entry 0]}]] 0 0]
set reference_mean [lindex [dict get $clock_means $reference] 1]
lappend lines ""
foreach {clock_name entry} $clock_means {
  if {$clock_name ne $reference} {
    lappend lines [format "mean arrival of %s %+.3f ns from that of %s" $clock_name \
      [expr {[lindex $entry 1] - $reference_mean}] $reference]
  }
}

# Paths that the skew budgets protect
# The worst register-to-register path of each pair of clocks, setup at the
# slow corner and hold at the fast one, with the clock's arrival at its
# launch and capture pins.
set check [expr {$corner eq "slow" ? "max" : "min"}]
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
lappend lines ""
lappend lines [format "worst %s paths by clock pair, with the clock arrival at launch and capture:" \
  [expr {$check eq "max" ? "setup" : "hold"}]]
foreach {from to} {clk clk s_axi_aclk clk clk s_axi_aclk s_axi_aclk s_axi_aclk} {
  set from_clock [get_clocks -quiet $from]
  set to_clock [get_clocks -quiet $to]
  if {$from_clock eq "" || $to_clock eq ""} {
    error "clock $from or $to is not defined"
  }
  set found [find_timing_paths -from [all_registers -clock $from_clock -clock_pins] \
    -to [all_registers -clock $to_clock -data_pins] -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  if {[llength $found] == 0} {
    lappend lines [format "  %-22s no path" "$from to $to"]
    continue
  }
  set path [lindex $found 0]
  set launch_cell [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  set launch_pin [expr {[dict exists $register_clock_pins $launch_cell] ? [dict get $register_clock_pins $launch_cell] : ""}]
  if {$launch_pin eq ""} {
    error "no clock pin on the startpoint [get_full_name [get_property $path startpoint]]"
  }
  set capture_pin [get_full_name [get_property $path endpoint_clock_pin]]
  set launch_edge [sta::time_sta_ui [lindex [$from_clock waveform] 0]]
  set capture_edge [sta::time_sta_ui [lindex [$to_clock waveform] 0]]
  set launch_at [rise_arrival $launch_pin $launch_edge]
  set capture_at [rise_arrival $capture_pin $capture_edge]
  lappend lines [format "  %-22s slack %+.3f ns, clock at launch %.3f ns, at capture %.3f ns (%+.3f), %s to %s" \
    "$from to $to" [get_property $path slack] $launch_at $capture_at [expr {$capture_at - $launch_at}] \
    $launch_pin [get_full_name [get_property $path endpoint]]]
}

# Cells of the clock network
set cell_counts {}
foreach {name entry} $network_cells {
  dict incr cell_counts [lindex $entry 1]
}
lappend lines ""
lappend lines "spare flops, their clock pins tied low and left out: $spare_clock_pins"
lappend lines "clock network cells: [dict size $network_cells] ([join [lmap {name count} [lsort -stride 2 $cell_counts] {format "%s %d" $name $count}] ", "]), antenna diodes $diodes"
lappend lines {*}$detail

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
