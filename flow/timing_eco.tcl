source [file join [file dirname [info script]] common.tcl]

# CORNERS
set fast_libs [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib $sram_lib]
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $results_dir/9_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met4 met5}
set_dont_use $dont_use_cells
source $flow_dir/rules.tcl
set_placement_padding -masters $tie_master -left 1 -right 1
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

proc corner_slacks {} {
  set figures {}
  foreach corner {slow fast} {
    lappend figures $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]
  }
  return $figures
}

proc slack_lines {figures} {
  set lines {}
  foreach {corner setup setup_total hold hold_total} $figures {
    lappend lines [format "%-5s setup %8.3f ns, total %9.2f ns   hold %8.3f ns, total %8.2f ns" \
      $corner $setup $setup_total $hold $hold_total]
  }
  return [join $lines "\n"]
}

# Maximum RC rules at the slow corner, minimum at the fast one, as in the
# route and ECO stages
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
proc extracted_slacks {name} {
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::results_dir/${name}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::results_dir/${name}_$corner.spef
  }
  return [corner_slacks]
}

set final_slacks [extracted_slacks timing_eco_before]
puts "final stage, extracted:\n[slack_lines $final_slacks]"

# READ CLOCK DELAY
# The refill address paths end at an SRAM's read port, whose clock pin the
# tree reaches about 0.7 ns before the queue controls' registers, and after
# the ECO stage some still missed by up to 0.08 ns (the stage's repair made
# no further step). The read data paths that the same clock pin launches
# have more than 1 ns to spare, and the address pins' hold more than 0.4 ns
# at the fast corner. A clock delay buffer in front of the read clock pin of
# each SRAM whose address slack is under the margin moves slack from its
# read data to its address.
lassign [routing_classes] trunk_nets signal_nets
route_nets_on $clock_trunk_layers [get_nets $trunk_nets]
route_nets_on $signal_layers [get_nets $signal_nets]
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
remove_fillers
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set delay_master sky130_fd_sc_hd__clkdlybuf4s15_1
set address_margin 0.10
set data_margin 0.50
set delay_lines {}
global_route -start_incremental

# SLEW
# Some routed nets of repair buffers and read data come out over the SDC's
# slew limit on their extracted wires (0.92 ns against 0.75 ns at sign-off,
# on three pins of one net), which the repair before routing estimated
# shorter. A buffer that the design repair puts on such a net costs its
# path more than the slack it has, so the net's driver is sized up instead,
# to the next drive of its kind at twice the strength or more. The SRAM
# pins keep the SDC's limit in place of their own, as sign-off holds them.
# An SRAM output, which cannot be sized, gets a buffer after it. Where the
# driver is the strongest of its kind, the net is long: one buf_16 halfway
# between the driver and the loads over the limit drives those loads. In
# 1.4's first layout a buf_4 at each such load left the same 1 mm of wire
# on the inverter, and a buf_4 halfway still gave 0.91 ns on the 850 um
# that it drove.
set slew_buffer sky130_fd_sc_hd__buf_4
set long_net_buffer sky130_fd_sc_hd__buf_16
set slew_report $reports_dir/timing_eco_slew_before.rpt
report_check_types -max_slew -violators -digits 3 > $slew_report
set sized {}
set far_loads {}
set handle [open $slew_report]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin_name limit slew slack]} {
    continue
  }
  if {[string match *u_macro/* $pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    error "no driver for $pin_name, over the slew limit"
  }
  set inst [[sta::sta_to_db_pin $driver] getInst]
  if {[dict exists $sized [$inst getName]]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set index [dict size $sized]
    insert_buffer -buffer_cell $slew_buffer -net [get_full_name $net] -buffer_name slew_buffer_$index \
      -net_name slew_buffer_$index
    dict set sized [$inst getName] "buffered by $slew_buffer for $pin_name at $slew ns"
    continue
  }
  if {![regexp {^(.*_)(\d+)$} $master_name -> family drive]} {
    error "cannot size $master_name, the driver of $pin_name"
  }
  set stronger ""
  foreach candidate {2 3 4 6 8 12 16} {
    if {$candidate >= 2 * $drive && [[ord::get_db] findMaster $family$candidate] ne "NULL"} {
      set stronger $family$candidate
      break
    }
  }
  if {$stronger eq ""} {
    dict lappend far_loads [get_full_name $net] $pin_name
    dict set sized $pin_name "buffered by $long_net_buffer halfway from its driver, as $master_name is the strongest of its kind, at $slew ns"
    continue
  }
  replace_cell [$inst getName] $stronger
  dict set sized [$inst getName] "$master_name -> $stronger for $pin_name at $slew ns"
}
close $handle
dict for {net_name pin_names} $far_loads {
  set driver_pin [lindex [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] 0]
  lassign [[[sta::sta_to_db_pin $driver_pin] getInst] getLocation] driver_x driver_y
  set load_x 0
  set load_y 0
  foreach pin_name $pin_names {
    lassign [[[sta::sta_to_db_pin [get_pins $pin_name]] getInst] getLocation] x y
    set load_x [expr {$load_x + double($x) / [llength $pin_names]}]
    set load_y [expr {$load_y + double($y) / [llength $pin_names]}]
  }
  set location [list [ord::dbu_to_microns [expr {round(($driver_x + $load_x) / 2)}]] \
    [ord::dbu_to_microns [expr {round(($driver_y + $load_y) / 2)}]]]
  set index [dict size $sized]
  insert_buffer -buffer_cell $long_net_buffer -load_pins [get_pins $pin_names] -location $location \
    -buffer_name slew_buffer_$index -net_name slew_buffer_$index
  dict set sized $net_name "one $long_net_buffer at $location um for [llength $pin_names] loads"
}
puts "drivers sized up for slew: [dict size $sized]"
foreach inst [sram_instances] {
  set name [$inst getName]
  set address_slack [tcl::mathfunc::min {*}[lmap pin [get_pins "$name/addr1*"] {get_property $pin slack_max}]]
  set data_slack [tcl::mathfunc::min {*}[lmap pin [get_pins "$name/dout1*"] {get_property $pin slack_max}]]
  if {$address_slack >= $address_margin} {
    continue
  }
  if {$data_slack < $data_margin} {
    error [format "%s: read address slack %.3f ns, but only %.3f ns on its read data" $name $address_slack $data_slack]
  }
  set index [llength $delay_lines]
  insert_buffer -buffer_cell $delay_master -load_pins [get_pins "$name/clk1"] -buffer_name read_clock_delay_$index \
    -net_name read_clock_delay_$index
  lappend delay_lines [list $name $address_slack $data_slack]
}
# RELEASE FIELD TIES
# Placement's repair merges tie cells of one level, so a bit of the release
# field can lose its tie cell to another bit's. Each load of a field tie is
# traced forward to the read data registers it reaches, and a load that
# reaches another bit's register alone moves to a new tie cell named for
# that bit beside the old one, so that a metal change can turn each bit
# alone.
set field_prefix u_register_file.u_release_field.bit_
set field_base 24
set moved_loads {}
proc reached_bits {iterm depth} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} {
    if {[regexp {^u_register_file\.rd_data\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      return [list [expr {$index - $::field_base}]]
    }
    return {}
  }
  if {$depth == 0} {
    return {}
  }
  set bits {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend bits {*}[reached_bits $load [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $bits]
}
set tie_cell [[ord::get_db] findMaster $tie_master]
foreach tie [lmap inst [$block getInsts] {
  expr {[string match $field_prefix* [$inst getName]] ? $inst : [continue]}
}] {
  set own_bit [string range [$tie getName] [string length $field_prefix] end]
  foreach pin {HI LO} {
    set net [[$tie findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getInst] eq $tie} {
        continue
      }
      set bits [reached_bits $load 6]
      if {[llength $bits] != 1} {
        error "a load of [$tie getName] reaches the read data bits [list {*}$bits]"
      }
      set bit [lindex $bits 0]
      if {$bit == $own_bit} {
        continue
      }
      set new_tie [$block findInst $field_prefix$bit]
      if {$new_tie eq "NULL"} {
        set new_tie [odb::dbInst_create $block $tie_cell $field_prefix$bit]
        $new_tie setLocation {*}[$tie getLocation]
        $new_tie setPlacementStatus PLACED
        odb::dbNet_create $block ${field_prefix}${bit}_$pin
      }
      set new_net [$block findNet ${field_prefix}${bit}_$pin]
      if {[[$new_tie findITerm $pin] getNet] eq "NULL"} {
        [$new_tie findITerm $pin] connect $new_net
      }
      $load disconnect
      $load connect $new_net
      dict set changed_field_nets [$net getName] $net
      lappend moved_loads "[[$load getInst] getName]/[[$load getMTerm] getName] from [$tie getName] to bit $bit"
    }
  }
}
puts "release field ties: [llength $moved_loads] loads moved"

detailed_placement
check_placement -verbose
set changed_nets {}
set changed_cells 0
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  if {[info exists before($name)]} {
    incr changed_cells
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
if {[info exists changed_field_nets]} {
  set changed_nets [dict merge $changed_nets $changed_field_nets]
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental {*}$global_route_options
puts "read clock delay: $new_cells new cells, $changed_cells moved, [dict size $changed_nets] nets to route again"

# LAYER RANGES
# The router keeps a net's layer range only as far as it can. In 1.3's
# layout the first detailed route of this stage left 422 um of one routed
# net (a repair inverter's, whose loads had got slew buffers) on met5,
# above the signal layers, which the rule check failed. Routed again alone,
# the net kept to met1 to met4. After each detailed route, the nets outside
# the clock network with wire above the signal layers lose their wires and
# are routed again, twice at most; the stage stops if any is left.
set top_signal_level [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
proc nets_above_signal_layers {} {
  lassign [routing_classes] trunk_nets signal_nets
  set high {}
  foreach name $signal_nets {
    set net [$::block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $::top_signal_level} {
        lappend high $net
        break
      }
    }
  }
  return $high
}
proc route_within_signal_layers {violations_file} {
  for {set round 1} {$round <= 2} {incr round} {
    set high [nets_above_signal_layers]
    if {[llength $high] == 0} {
      return
    }
    puts "routed again within the signal layers: [lmap net $high {$net getName}]"
    lassign [routing_classes] trunk_nets signal_nets
    route_nets_on $::signal_layers [get_nets $signal_nets]
    global_route -start_incremental
    foreach net $high {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental {*}$::global_route_options
    detailed_route -output_drc $violations_file -verbose 1
  }
  set high [nets_above_signal_layers]
  if {[llength $high] > 0} {
    error "nets with wire above the signal layers after two routes: [lmap net $high {$net getName}]"
  }
}

# DETAILED ROUTE AND ANTENNAS
set violations_file $reports_dir/timing_eco_violations.rpt
detailed_route -output_drc $violations_file -verbose 1
route_within_signal_layers $violations_file
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_violations [check_antennas -report_file $reports_dir/timing_eco_antennas.rpt]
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
  route_within_signal_layers $violations_file
  set antenna_violations [check_antennas -report_file $reports_dir/timing_eco_antennas.rpt]
}
set router_violations 0
set handle [open $violations_file]
foreach line [split [read $handle] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr router_violations
  }
}
close $handle

# FILL AND SUPPLIES
filler_placement $fill_cells
check_placement -verbose
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are on no net"
}
write_db $results_dir/timing_eco.odb
write_def $results_dir/timing_eco.def

set eco_slacks [extracted_slacks timing_eco]
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports_dir/timing_eco_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports_dir/timing_eco_hold_$corner.rpt
}

# REPORT
set sram_lines {}
foreach line $delay_lines {
  lassign $line name address_before data_before
  set address_after [tcl::mathfunc::min {*}[lmap pin [get_pins "$name/addr1*"] {get_property $pin slack_max}]]
  set data_after [tcl::mathfunc::min {*}[lmap pin [get_pins "$name/dout1*"] {get_property $pin slack_max}]]
  set hold_after [tcl::mathfunc::min {*}[lmap pin [get_pins "$name/addr1*"] {get_property $pin slack_min}]]
  lappend sram_lines [format "%-36s address %6.3f -> %6.3f ns, read data %6.3f -> %6.3f ns, address hold %6.3f ns" \
    [string map {\\ {}} $name] $address_before $address_after $data_before $data_after $hold_after]
}
set report [open $reports_dir/timing_eco.rpt w]
puts $report "final stage, extracted:"
puts $report [slack_lines $final_slacks]
puts $report "after the repair and its detailed route:"
puts $report [slack_lines $eco_slacks]
puts $report [format "router violations            %d" $router_violations]
puts $report [format "antenna violations           %d" $antenna_violations]
puts $report "drivers sized up for slew:"
dict for {name line} $sized {
  puts $report "$name $line"
}
puts $report "release field loads moved to a tie cell of their own bit:"
puts $report [join $moved_loads "\n"]
puts $report "read clocks delayed by $delay_master:"
puts $report [join $sram_lines "\n"]
puts $report [format "new cells                    %d" $new_cells]
puts $report [format "moved cells                  %d" $changed_cells]
puts $report [format "nets routed again            %d" [dict size $changed_nets]]
close $report
puts [exec cat $reports_dir/timing_eco.rpt]
if {$router_violations > 0 || $antenna_violations > 0} {
  error "the timing ECO left $router_violations router and $antenna_violations antenna violations"
}
