source [file join [file dirname [info script]] common.tcl]

open_stage 4_tapcell
set block [ord::get_db_block]
set core [$block getCoreArea]

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# STANDARD CELL GRID
# Met4 straps stand midway between two reserved tracks, VPWR and VGND half a
# pitch apart, so that both stay clear of the reservation. The offset is that
# of the first strap's centre line from the core edge.
set strap4_pitch [expr {$strap4_pitch_tracks * $reserved_track_pitch}]
set strap4_centre [expr {$reserved_track_origin + $reserved_track_pitch / 2.0}]
set core_left [microns [$core xMin]]
set strap4_offset [expr {$strap4_centre - $core_left}]
while {$strap4_offset < $strap4_pitch / 4.0} {
  set strap4_offset [expr {$strap4_offset + $reserved_track_pitch}]
}

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch \
  -offset $strap4_offset -spacing [expr {$strap4_pitch / 2.0 - $strap4_width}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch \
  -offset [expr {$strap5_pitch / 2.0}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The met5 straps cross the SRAMs and land on their met4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# CHECKS
set strap_layer [[[ord::get_db] getTech] findLayer $reserved_layer]
set straps 0
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer} {
        continue
      }
      set x_low [microns [$box xMin]]
      set x_high [microns [$box xMax]]
      foreach track [reserved_tracks [expr {$x_low - 1.0}] [expr {$x_high + 1.0}]] {
        if {$x_high > $track - $reserved_clearance && $x_low < $track + $reserved_clearance} {
          error [format "%s strap at x %.3f..%.3f is on the reserved track at %.3f" $net_name $x_low $x_high $track]
        }
      }
      incr straps
    }
  }
}
# A strap too near an obstruction would be dropped unseen: each strap
# position outside the SRAM columns must hold at least one piece.
set sram_spans {}
foreach inst [sram_instances] {
  lappend sram_spans [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
}
set expected 0
set core_right [microns [$core xMax]]
for {set x [expr {$core_left + $strap4_offset}]} {$x < $core_right - $strap4_width} {set x [expr {$x + $strap4_pitch / 2.0}]} {
  set clear 1
  foreach span $sram_spans {
    if {$x > [lindex $span 0] - 5.0 && $x < [lindex $span 1] + 5.0} {
      set clear 0
    }
  }
  incr expected $clear
}
if {$straps < $expected} {
  error "only $straps met4 strap pieces, where $expected positions clear of the SRAMs need one each"
}

set sram_pins_joined 0
foreach inst [sram_instances] {
  foreach pin_name {vccd1 vssd1} {
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin_name has no supply net"
    }
    incr sram_pins_joined
  }
}
set report [open $reports_dir/pdn.rpt w]
puts $report [format "met4 straps %d, pitch %.2f um, first offset %.3f um from the core" $straps $strap4_pitch $strap4_offset]
puts $report "SRAM supply pins on the grid nets: $sram_pins_joined"
close $report
puts [exec cat $reports_dir/pdn.rpt]

save_stage 5_pdn
