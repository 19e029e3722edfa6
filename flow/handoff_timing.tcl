source [file join [file dirname [info script]] corners.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set corner $::env(CHECK_CORNER)
set failures 0

proc check {name passed detail} {
  puts [format "%-4s %-34s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc lines_of {file_name} {
  if {![file readable $file_name]} {
    error "cannot read $file_name"
  }
  set handle [open $file_name]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  return $lines
}

proc finish {what} {
  puts [expr {$::failures == 0 ? "$what read back" : "$what FAILED: $::failures checks"}]
  exit [expr {$::failures > 0}]
}

# Worst clock-to-output delay of a timing model, from its text
proc worst_clock_to_output {file_name} {
  set worst ""
  set in_arc 0
  set in_delay 0
  foreach line [lines_of $file_name] {
    set line [string trim $line]
    if {[regexp {^timing_type : (\w+);} $line -> type]} {
      set in_arc [expr {$type in {rising_edge falling_edge}}]
    } elseif {[regexp {^timing\(\)} $line]} {
      set in_arc 0
    } elseif {[regexp {^(cell_rise|cell_fall)\(} $line]} {
      set in_delay 1
    } elseif {[string match "*\}" $line]} {
      set in_delay 0
    }
    if {$in_arc && $in_delay} {
      foreach {- row} [regexp -all -inline {"([^"]*)"} $line] {
        foreach number [split $row ","] {
          if {$worst eq "" || $number > $worst} {
            set worst [string trim $number]
          }
        }
      }
    }
  }
  if {$worst eq ""} {
    error "$file_name has no clock-to-output arc"
  }
  return $worst
}

switch $::env(READBACK) {
  liberty {
    # TIMING MODEL
    # The model is linked as a cell under a small top and timed through one
    # link port each way. report_lib_cell is not used: it crashes on the
    # model's clock tree path arcs.
    set model_lib $handoff_dir/router_$corner.lib
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
    read_liberty $model_lib
    set cell [get_lib_cells -quiet router_$corner/router]
    if {$cell eq ""} {
      error "$model_lib has no cell router in library router_$corner"
    }

    set ports {}
    foreach line [lines_of $handoff_dir/router_pins.csv] {
      lassign [split $line ","] name direction use
      if {$name ne "name" && $use ni {power ground}} {
        dict set ports $name $direction
      }
    }
    set differing {}
    set found 0
    foreach pin [get_lib_pins router_$corner/router/*] {
      set name [get_property $pin name]
      if {[dict exists $ports $name]} {
        incr found
        if {[get_property $pin direction] ne [dict get $ports $name]} {
          lappend differing $name
        }
      }
    }
    check "model pins" [expr {$found == [dict size $ports] && [llength $differing] == 0}] \
      "[expr {[dict size $ports] - $found + [llength $differing]}] missing or of another direction among [dict size $ports] signal ports"

    set top $work_dir/model_top_$corner.v
    set handle [open $top w]
    puts $handle "module model_top (clk, data_in, data_out);"
    puts $handle "  input clk;"
    puts $handle "  input data_in;"
    puts $handle "  output data_out;"
    puts $handle "  router u_router (.clk(clk), .link0_rx_valid(data_in), .link0_tx_valid(data_out));"
    puts $handle "endmodule"
    close $handle
    read_verilog $top
    link_design -no_black_boxes model_top
    set period 9.523                ;# the main clock's
    create_clock -name clk -period $period [get_ports clk]
    set_input_delay 0 -clock clk [get_ports data_in]
    set_output_delay 0 -clock clk [get_ports data_out]
    report_checks -from [get_ports data_in] -digits 3
    report_checks -to [get_ports data_out] -digits 3
    set slacks {}
    foreach {direction port} {from data_in to data_out} {
      foreach path [find_timing_paths -$direction [get_ports $port]] {
        lappend slacks [format %.3f [get_property $path slack]]
      }
    }
    check "model in timing" [expr {[llength $slacks] == 2}] \
      "[expr {2 - [llength $slacks]}] untimed of 2 paths through link0_rx_valid and link0_tx_valid, slacks [join $slacks { and }] ns"

    # The fast model must not carry slower delays than the others: with
    # several corners in one session the writer gives it the slow ones.
    set worst [worst_clock_to_output $model_lib]
    if {$corner eq "fast"} {
      set typical [worst_clock_to_output $handoff_dir/router_typical.lib]
      set slow [worst_clock_to_output $handoff_dir/router_slow.lib]
      set faults [expr {($worst >= $typical) + ($typical >= $slow)}]
      check "corner order" [expr {$faults == 0}] \
        "$faults faults, worst clock to output fast $worst, typical $typical, slow $slow ns"
    } else {
      puts "worst clock to output $worst ns"
    }
    finish "timing model $corner"
  }
  timing {
    # CONSTRAINTS AS TEXT
    # Plain numbers only: no file sourced or read, no variable, no path. A
    # '$' inside braces is part of an object's name.
    set mode $::env(CHECK_MODE)
    set sdc_file $handoff_dir/router_$mode.sdc
    set tainted {}
    set braced_dollars 0
    foreach line [lines_of $sdc_file] {
      set bare [regsub -all {\{[^\}]*\}} $line {{}}]
      if {[string first "\$" $line] >= 0 && [string first "\$" $bare] < 0} {
        incr braced_dollars
      }
      if {[regexp {\$|/|\m(source|read_\w+|include|open|exec|file|glob|info|env)\M} $bare]} {
        lappend tainted $line
      }
    }
    check "sdc plain" [expr {[llength $tainted] == 0}] \
      "[llength $tainted] lines with a variable, path or file command; $braced_dollars names hold a '\$'"
    foreach line [lrange $tainted 0 9] {
      puts "       $line"
    }

    # NETLIST, PARASITICS AND CONSTRAINTS
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
    read_verilog $handoff_dir/router.v
    link_design -no_black_boxes router
    read_spef $handoff_dir/router_$corner.spef
    report_parasitic_annotation -report_unannotated > $work_dir/annotation_${corner}_$mode.rpt
    # A driver of no load (an SRAM's unused read port, a spare output) has
    # no wire and is left out of the SPEF.
    set reported {}
    set unannotated {}
    set spare_outputs 0
    foreach line [lines_of $work_dir/annotation_${corner}_$mode.rpt] {
      set line [string trim $line]
      if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        lappend reported "$count $kind"
      } elseif {[llength $reported] > 0 && $line ne ""} {
        set pin [get_pins -quiet $line]
        set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
        if {$pin eq "" || ($net ni {"" NULL} &&
            [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
            [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0)} {
          lappend unannotated $line
        } elseif {[string match spare_* $line]} {
          incr spare_outputs
        }
      }
    }
    check "parasitics" [expr {[llength $reported] == 2 && [llength $unannotated] == 0}] \
      "[llength $unannotated] drivers with loads not fully annotated (found [join $reported {, }]), $spare_outputs spare outputs among those without loads"
    foreach name [lrange $unannotated 0 9] {
      puts "       $name"
    }

    read_sdc $sdc_file
    check_setup -verbose > $work_dir/setup_${corner}_$mode.rpt
    set sections {}
    foreach line [lines_of $work_dir/setup_${corner}_$mode.rpt] {
      if {[string match " *" $line] && [llength $sections] > 0} {
        set section [lindex $sections end]
        lappend section $line
        lset sections end $section
      } else {
        lappend sections [list $line]
      }
    }

    # Spare flops are unclocked by design. The clock pin of a spare flop is
    # left out when a tie cell holds it low, and every other pin still fails.
    set tie_cell sky130_fd_sc_hd__conb_1
    set warnings {}
    set spare_clocks 0
    foreach section $sections {
      set header [lindex $section 0]
      set pins [lrange $section 1 end]
      if {[string match "*unclocked register/latch pin*" $header]} {
        set others {}
        foreach line $pins {
          set pin [get_pins -quiet [string trim $line]]
          set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
          set drivers [expr {$net in {"" NULL} ? "" : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
          if {[string match "spare_*" [string trim $line]] && [llength $drivers] == 1 &&
              [get_property $pin is_register_clock] &&
              [get_property [get_cells -of_objects $drivers] ref_name] eq $tie_cell &&
              [get_property $drivers lib_pin_name] eq "LO"} {
            incr spare_clocks
          } else {
            lappend others $line
          }
        }
        if {[llength $others] == 0 && [llength $pins] > 0} {
          continue
        }
        set pins $others
      }
      lappend warnings $header {*}$pins
    }
    check "constraints" [expr {[llength $warnings] == 0}] \
      "[llength $warnings] lines of check_setup (unconstrained endpoints and the rest), $spare_clocks spare flop clock pins left out"
    foreach line [lrange $warnings 0 9] {
      puts "       $line"
    }

    report_checks -path_delay max -digits 3
    report_checks -path_delay min -digits 3
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    finish "netlist, SPEF and SDC at $corner in $mode"
  }
  default {
    error "no read-back $::env(READBACK); they are liberty and timing"
  }
}
