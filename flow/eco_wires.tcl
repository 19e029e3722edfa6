# RESERVED TRACKS AND OBSTRUCTIONS
proc reserved_centre {x} {
  return [expr {$::origin + round(double($x - $::origin) / $::pitch) * $::pitch}]
}

# met4 obstructions of a macro instance and its pins other than one, in
# block coordinates, each with the spacing that it needs. An obstruction
# between two pins joins the one above it, so its width for the table is
# its own width along the edge.
proc macro_obstructions {inst {own ""}} {
  set transform [$inst getTransform]
  set boxes {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] eq $own} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $::met4} {
          set rect [$box getBox]
          $transform apply $rect
          lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $::met4_spacing]
        }
      }
    }
  }
  set rects {}
  foreach box [[$inst getMaster] getObstructions] {
    if {[$box getTechLayer] eq $::met4} {
      set rect [$box getBox]
      $transform apply $rect
      lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach rect $rects {
    lassign $rect x_low y_low x_high y_high
    set width [expr {min($x_high - $x_low, $y_high - $y_low)}]
    foreach other $rects {
      lassign $other other_x_low other_y_low other_x_high other_y_high
      if {($other_y_low == $y_high || $other_y_high == $y_low) && $other_x_low <= $x_low && $other_x_high >= $x_high} {
        set width [expr {$x_high - $x_low}]
      }
    }
    lappend boxes [list {*}$rect [expr {$width >= $::wide_width ? $::wide_spacing : $::met4_spacing}]]
  }
  return $boxes
}

proc wide_clear {boxes x_low y_low x_high y_high} {
  foreach box $boxes {
    lassign $box box_x_low box_y_low box_x_high box_y_high needed
    set dx [expr {max(0, max($box_x_low - $x_high, $x_low - $box_x_high))}]
    set dy [expr {max(0, max($box_y_low - $y_high, $y_low - $box_y_high))}]
    if {hypot($dx, $dy) < $needed} {
      return 0
    }
  }
  return 1
}

# WIRE STEPS
# A net's wire as the list of encoder steps that make it, each point and via
# with its junction id, so that a wire can be edited and encoded anew with
# its branches intact
proc wire_steps {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set steps {}
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    switch $op {
      0 - 1 - 2 - 3 {
        set kind [lindex {path junction short virtual} $op]
        set junction [expr {$op == 0 ? "" : [$decoder getJunctionValue]}]
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set rule ""
        if {[$decoder peek] == 11} {
          $decoder next
          set rule [$decoder getRule]
        }
        lappend steps [list $kind $junction $layer $type $rule]
      }
      4 - 5 {
        set point [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}]
        lappend steps [list point [$decoder getJunctionId] {*}$point]
      }
      6 {
        lappend steps [list via [$decoder getJunctionId] [$decoder getVia]]
      }
      7 {
        lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
      }
      8 {
        lappend steps [list rect "" {*}[$decoder getRect]]
      }
      9 {
        lappend steps [list iterm "" [$decoder getITerm]]
      }
      10 {
        lappend steps [list bterm "" [$decoder getBTerm]]
      }
      default {
        error "unexpected wire step $op in [$net getName]"
      }
    }
  }
  return $steps
}

proc encode_steps {net steps} {
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  foreach step $steps {
    lassign $step kind id
    set arguments [lrange $step 2 end]
    switch $kind {
      path - junction - short - virtual {
        lassign $arguments layer type rule
        set start [expr {$kind eq "path" ? $layer : [dict get $junctions $id]}]
        set command [dict get {path newPath junction newPath short newPathShort virtual newPathVirtualWire} $kind]
        set call [list $encoder $command $start]
        if {$kind in {short virtual}} {
          lappend call $layer
        }
        lappend call $type
        if {$rule ne ""} {
          lappend call $rule
        }
        {*}$call
      }
      point {
        if {[llength $arguments] == 3} {
          set new [$encoder addPoint {*}$arguments 0]
        } else {
          set new [$encoder addPoint {*}$arguments]
        }
      }
      via {
        set new [$encoder addVia {*}$arguments]
      }
      tech_via {
        set new [$encoder addTechVia {*}$arguments]
      }
      rect {
        $encoder addRect {*}$arguments
      }
      iterm {
        $encoder addITerm {*}$arguments
      }
      bterm {
        $encoder addBTerm {*}$arguments
      }
    }
    if {$kind in {point via tech_via} && $id ne ""} {
      dict set junctions $id $new
    }
  }
  $encoder end
}

# Boxes of a via's pads by layer, about its centre
proc via_pads {via} {
  set pads {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL"} {
      dict set pads [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $pads
}

# The two points of each one-segment path of a wire, by the index of its
# path step. The router writes every segment and via as a path of its own.
proc segments {steps} {
  set found {}
  set count [llength $steps]
  for {set index 0} {$index < $count - 2} {incr index} {
    set step [lindex $steps $index]
    if {[lindex $step 0] ne "path"} {
      continue
    }
    set first [lindex $steps [expr {$index + 1}]]
    set second [lindex $steps [expr {$index + 2}]]
    set after [lindex [lindex $steps [expr {$index + 3}]] 0]
    if {[lindex $first 0] eq "point" && [lindex $second 0] eq "point" && $after in {path junction short virtual ""}} {
      dict set found $index [list [lindex $step 2] [lrange $first 2 3] [lrange $second 2 3]]
    }
  }
  return $found
}

# DEEP VIAS
# A via3 that the router put deeper into the edge strip than the met3
# obstruction allows is lifted to inset_limit less 10 nm inside the edge,
# with the ends of the wires that meet it, where those wires are vertical.
proc lift_deep_via {steps pin_box edge inward} {
  set layer ""
  set previous ""
  set deep ""
  foreach step $steps {
    switch [lindex $step 0] {
      path - junction - short - virtual {
        set layer [lindex $step 2]
        set previous ""
      }
      point {
        set previous [lrange $step 2 3]
      }
      tech_via {
        set via [lindex $step 2]
        lassign $previous x y
        set depth [expr {($y - $edge) * $inward}]
        if {[$via getTopLayer] eq $::met4 && [$via getBottomLayer] eq $::met3 && $depth > $::inset_limit &&
            $depth < [$pin_box dy] && $x >= [$pin_box xMin] && $x <= [$pin_box xMax]} {
          set deep $previous
        }
      }
    }
  }
  if {$deep eq ""} {
    return ""
  }
  lassign $deep x y
  set lifted_y [expr {$edge + $inward * ($::inset_limit - [dbu 0.01])}]
  set moving [dict create]
  dict for {index segment} [segments $steps] {
    lassign $segment layer first second
    foreach point [list $first $second] other [list $second $first] {
      if {[lindex $point 1] == $y && abs([lindex $point 0] - $x) <= [$pin_box dx]} {
        set vertical [expr {[lindex $other 0] == [lindex $point 0]}]
        set along [expr {[lindex $other 1] == $y && abs([lindex $other 0] - $x) <= [$pin_box dx]}]
        if {!$vertical && !$along} {
          return ""
        }
        dict set moving [lindex $point 0] 1
      }
    }
  }
  set lifted {}
  foreach step $steps {
    if {[lindex $step 0] eq "point" && [lindex $step 3] == $y && [dict exists $moving [lindex $step 2]]} {
      lset step 3 $lifted_y
    }
    lappend lifted $step
  }
  return $lifted
}

# JOGS INTO THE PINS
# Elsewhere the router comes down a free met4 track and turns into the pin
# on a met3 track's height, too near the macro's obstructions, or comes
# straight down the reserved track. The way in is drawn anew: a jog 0.15 um
# inside the edge to a free track on the pin's side of the reserved track.
# Where the jog would come too near a wide obstruction, it steps down beyond
# the band to a wire 0.07 um inside the edge, whose lower half lies outside
# the footprint beside the band and which passes under the obstruction at
# its spacing. The two parts overlap by a wire width.
set jog_inset [dbu 0.15]
set low_inset [dbu 0.07]

# Points of the new jog from the pin to a track, as path steps, and the
# height at which the track wire ends
proc jog_shape {pin_x track_x centre side edge inward obstructions} {
  set half [expr {[$::met4 getWidth] / 2}]
  set upper_y [expr {$edge + $inward * $::jog_inset}]
  set lower_y [expr {$edge + $inward * $::low_inset}]
  set jog_box [list [expr {min($pin_x, $track_x) - $half}] [expr {$upper_y - $half}] \
    [expr {max($pin_x, $track_x) + $half}] [expr {$upper_y + $half}]]
  if {[wide_clear $obstructions {*}$jog_box]} {
    return [list [list [list point "" $pin_x $upper_y] [list point "" $track_x $upper_y]] $upper_y]
  }
  set step_x [expr {$centre + $side * ($::band_half + $half)}]
  set upper_end ""
  for {set end [expr {$step_x + $side * $half}]} {($track_x - $end) * $side > 0} {incr end [expr {$side * [dbu 0.005]}]} {
    set box [list [expr {min($pin_x - $half, $end)}] [expr {$upper_y - $half}] [expr {max($pin_x + $half, $end)}] \
      [expr {$upper_y + $half}]]
    if {![wide_clear $obstructions {*}$box]} {
      break
    }
    set upper_end $end
  }
  if {$upper_end eq "" || abs($upper_end - ($centre + $side * $::band_half)) < 2 * $half} {
    return ""
  }
  set lower_box [list [expr {min($step_x - $half, $track_x - $half)}] [expr {$lower_y - $half}] \
    [expr {max($step_x + $half, $track_x + $half)}] [expr {$lower_y + $half}]]
  if {![wide_clear $obstructions {*}$lower_box]} {
    return ""
  }
  return [list [list \
    [list point "" $pin_x $upper_y] [list point "" $step_x $upper_y [expr {abs($upper_end - $step_x)}]] \
    [list path "" $::met4 ROUTED ""] [list point "" $step_x $upper_y 0] [list point "" $step_x $lower_y 0] \
    [list path "" $::met4 ROUTED ""] [list point "" $step_x $lower_y] [list point "" $track_x $lower_y]] $lower_y]
}

# The router's met4 way into a pin: the jog (or none) and the track wire,
# as {jog_index pin_x track_x jog_y down_index}
proc find_access {runs pin_box edge inward} {
  dict for {index segment} $runs {
    lassign $segment layer first second
    lassign $first x0 y0
    lassign $second x1 y1
    set depth [expr {($y0 - $edge) * $inward}]
    if {$layer ne $::met4 || $y0 != $y1 || $depth <= 0 || $depth >= [$pin_box dy]} {
      continue
    }
    foreach pin_x [list $x0 $x1] track_x [list $x1 $x0] {
      if {$pin_x >= [$pin_box xMin] && $pin_x <= [$pin_box xMax] &&
          ($track_x < [$pin_box xMin] || $track_x > [$pin_box xMax])} {
        dict for {down wire} $runs {
          lassign $wire layer first second
          if {$layer eq $::met4 && [lindex $first 0] == $track_x && [lindex $second 0] == $track_x &&
              ([lindex $first 1] == $y0 || [lindex $second 1] == $y0)} {
            return [list $index $pin_x $track_x $y0 $down]
          }
        }
      }
    }
  }
  dict for {down wire} $runs {
    lassign $wire layer first second
    lassign $first x0 y0
    lassign $second x1 y1
    if {$layer ne $::met4 || $x0 != $x1 || $x0 < [$pin_box xMin] || $x0 > [$pin_box xMax]} {
      continue
    }
    foreach top [list $y0 $y1] foot [list $y1 $y0] {
      set depth [expr {($top - $edge) * $inward}]
      if {$depth > 0 && $depth < [$pin_box dy] && ($foot - $edge) * $inward < 0} {
        return [list "" $x0 $x0 $top $down]
      }
    }
  }
  return ""
}

proc rebuild_jog {steps pin_box edge inward obstructions} {
  set half [expr {[$::met4 getWidth] / 2}]
  set runs [segments $steps]
  set access [find_access $runs $pin_box $edge $inward]
  if {$access eq ""} {
    return ""
  }
  lassign $access jog_index pin_x track_x jog_y down
  set pin_centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set centre [reserved_centre $pin_centre]
  set sides [expr {$pin_centre >= $centre ? {1 -1} : {-1 1}}]
  if {abs($pin_centre - $centre) >= [dbu 0.05]} {
    set sides [lrange $sides 0 0]
  }
  foreach side $sides {
    if {($track_x - $centre) * $side >= $::band_half + $half} {
      set shape [jog_shape $pin_x $track_x $centre $side $edge $inward $obstructions]
      if {$shape ne ""} {
        return [redraw_access $steps $runs $access $track_x {*}$shape]
      }
    }
    set new_x [expr {$centre + $side * [$::met4 getPitch]}]
    set shape [jog_shape $pin_x $new_x $centre $side $edge $inward $obstructions]
    if {$shape ne ""} {
      set moved [redraw_access $steps $runs $access $new_x {*}$shape]
      if {$moved eq ""} {
        set moved [redraw_to_anchor $steps $runs $access $new_x $pin_box {*}$shape]
      }
      if {$moved ne ""} {
        return $moved
      }
    }
  }
  return ""
}

# The jog replaced, and the track wire ended at the new jog. A track wire
# that moves to another track takes the via3 at its foot along, and a met3
# piece joins the via to where it was.
proc redraw_access {steps runs access new_x replacement track_end} {
  lassign $access jog_index pin_x track_x jog_y down
  lassign [dict get $runs $down] layer first second
  set foot [expr {[lindex $first 1] == $jog_y ? $second : $first}]
  lassign $foot foot_x foot_y
  set type [lindex [lindex $steps $down] 3]
  set via_index ""
  if {$new_x != $track_x} {
    dict for {index segment} $runs {
      lassign $segment layer first second
      if {$index != $down && $layer eq $::met4 && ($first eq $foot || $second eq $foot)} {
        return ""
      }
    }
    set count [llength $steps]
    for {set index 1} {$index < $count} {incr index} {
      set step [lindex $steps $index]
      set before [lindex $steps [expr {$index - 1}]]
      if {[lindex $step 0] eq "tech_via" && [[lindex $step 2] getTopLayer] eq $::met4 &&
          [[lindex $step 2] getBottomLayer] eq $::met3 && [lindex $before 0] eq "point" &&
          [lrange $before 2 3] eq $foot} {
        set via_index [expr {$index - 1}]
      }
    }
    if {$via_index eq ""} {
      return ""
    }
  }
  set rebuilt {}
  set count [llength $steps]
  for {set index 0} {$index < $count} {incr index} {
    set step [lindex $steps $index]
    if {$jog_index ne "" && $index == $jog_index} {
      lappend rebuilt $step {*}$replacement
      incr index 2
      continue
    }
    if {$index == $down + 1 || $index == $down + 2} {
      set step [list point "" $new_x [expr {[lindex $step 3] == $jog_y ? $track_end : $foot_y}]]
    } elseif {$via_index ne "" && $index == $via_index} {
      set step [list point [lindex $step 1] $new_x $foot_y]
    }
    lappend rebuilt $step
  }
  if {$jog_index eq ""} {
    lappend rebuilt [list path "" $::met4 $type ""] {*}$replacement
  }
  if {$via_index ne ""} {
    lappend rebuilt [list path "" $::met3 $type ""] [list point "" $new_x $foot_y] [list point "" $foot_x $foot_y]
    set rebuilt [drop_patches $rebuilt $foot]
  }

  # The via's pad is wider than the wire. Where the pad ends nearer to the
  # jog than the spacing, a patch of the pad's width fills the notch.
  set half [expr {[$::met4 getWidth] / 2}]
  set jog_side [expr {$track_end > $foot_y ? 1 : -1}]
  set jog_face [expr {$track_end - $jog_side * $half}]
  set pad_face [expr {$foot_y + $jog_side * $::via_half}]
  if {$via_index ne "" || [foot_has_via $steps $foot]} {
    if {($jog_face - $pad_face) * $jog_side > 0 && ($jog_face - $pad_face) * $jog_side < $::met4_spacing} {
      lappend rebuilt [list path "" $::met4 $type ""] [list point "" $new_x $foot_y] \
        [list rect "" -$::via_half [expr {min(0, $track_end - $foot_y)}] $::via_half [expr {max(0, $track_end - $foot_y)}]]
    }
  }
  return $rebuilt
}

proc foot_has_via {steps foot} {
  set count [llength $steps]
  for {set index 1} {$index < $count} {incr index} {
    set step [lindex $steps $index]
    set before [lindex $steps [expr {$index - 1}]]
    if {[lindex $step 0] eq "tech_via" && [[lindex $step 2] getTopLayer] eq $::met4 &&
        [lindex $before 0] eq "point" && [lrange $before 2 3] eq $foot} {
      return 1
    }
  }
  return 0
}

# Where the track wire goes on over met4 or met5 pieces before it comes
# down to met3, the whole chain from the pin to that via3 is taken out, and
# the new track wire comes down to a via3 of its own beside it, joined on
# met3. A chain that reaches the new track ends there, and the new track
# wire meets it on met4. The chain must stay near the pin and must not
# branch.
proc redraw_to_anchor {steps runs access new_x pin_box replacement track_end} {
  lassign $access jog_index pin_x track_x jog_y down
  set reach [expr {5 * [$pin_box dy]}]
  set vias {}
  set count [llength $steps]
  for {set index 2} {$index < $count} {incr index} {
    set step [lindex $steps $index]
    set before [lindex $steps [expr {$index - 1}]]
    if {[lindex $step 0] eq "tech_via" && [lindex $before 0] eq "point" && [lindex [lindex $steps [expr {$index - 2}]] 0] eq "path"} {
      lappend vias [list [expr {$index - 2}] [lrange $before 2 3] [lindex $step 2]]
    }
  }
  lassign [dict get $runs $down] layer first second
  set foot [expr {[lindex $first 1] == $jog_y ? $second : $first}]
  set dropped [list $down]
  if {$jog_index ne ""} {
    lappend dropped $jog_index
  }
  set queue [list $foot]
  set seen [list $foot]
  set anchor ""
  while {[llength $queue] > 0} {
    set point [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign $point x y
    if {abs($x - $pin_x) > $reach || abs($y - $jog_y) > $reach} {
      return ""
    }
    if {$x == $new_x} {
      if {$anchor ne ""} {
        return ""
      }
      set anchor $point
      set anchor_via ""
      continue
    }
    foreach via $vias {
      lassign $via index where tech_via
      if {$where ne $point || $index in $dropped} {
        continue
      }
      lappend dropped $index
      if {[$tech_via getBottomLayer] eq $::met3} {
        if {$anchor ne ""} {
          return ""
        }
        set anchor $point
        set anchor_via $tech_via
      } elseif {[$tech_via getBottomLayer] ne $::met4} {
        return ""
      }
    }
    dict for {index segment} $runs {
      lassign $segment layer first second
      if {$index in $dropped || $layer ni [list $::met4 [[$::met4 getTech] findLayer met5]]} {
        continue
      }
      foreach end [list $first $second] other [list $second $first] {
        if {$end eq $point} {
          lappend dropped $index
          if {$other ni $seen} {
            lappend seen $other
            lappend queue $other
          }
        }
      }
    }
  }
  if {$anchor eq ""} {
    return ""
  }
  lassign $anchor anchor_x anchor_y
  set type [lindex [lindex $steps $down] 3]
  set rebuilt {}
  for {set index 0} {$index < $count} {incr index} {
    set step [lindex $steps $index]
    if {$index in $dropped} {
      incr index 2
      while {[lindex [lindex $steps [expr {$index + 1}]] 0] eq "rect"} {
        incr index
      }
      continue
    }
    lappend rebuilt $step
  }
  foreach point $seen {
    set rebuilt [drop_patches $rebuilt $point]
  }
  lappend rebuilt [list path "" $::met4 $type ""] {*}$replacement \
    [list path "" $::met4 $type ""] [list point "" $new_x $track_end] [list point "" $new_x $anchor_y]
  if {$anchor_via ne ""} {
    lappend rebuilt [list path "" $::met3 $type ""] [list point "" $new_x $anchor_y] [list tech_via "" $anchor_via] \
      [list path "" $::met3 $type ""] [list point "" $new_x $anchor_y] [list point "" $anchor_x $anchor_y]
  }
  return $rebuilt
}

# met3 pads of the vias of a wire within a spacing of one height, as
# {x x_low x_high y_low y_high}, x about the via's centre and y about that
# height. A patch
# that ends near one of them takes it in, so that no notch is left between.
proc met3_pads {steps y} {
  set pads {}
  set count [llength $steps]
  for {set index 1} {$index < $count} {incr index} {
    set step [lindex $steps $index]
    set before [lindex $steps [expr {$index - 1}]]
    if {[lindex $step 0] ni {via tech_via} || [lindex $before 0] ne "point" || abs([lindex $before 3] - $y) > $::met4_spacing} {
      continue
    }
    set via [lindex $step 2]
    if {[lindex $step 0] eq "via"} {
      set via [$via getTechVia]
    }
    set boxes [via_pads $via]
    if {[dict exists $boxes $::met3]} {
      lassign [dict get $boxes $::met3] x_low y_low x_high y_high
      set shift [expr {[lindex $before 3] - $y}]
      lappend pads [list [lindex $before 2] $x_low $x_high [expr {$y_low + $shift}] [expr {$y_high + $shift}]]
    }
  }
  return $pads
}

# Patches that the router hung on a point, left behind once a via moves off
# it
proc drop_patches {steps point} {
  set kept {}
  set count [llength $steps]
  for {set index 0} {$index < $count} {incr index} {
    set step [lindex $steps $index]
    set next [lindex $steps [expr {$index + 1}]]
    set after [lindex $steps [expr {$index + 2}]]
    if {[lindex $step 0] eq "path" && [lindex $next 0] eq "point" && [lrange $next 2 3] eq $point &&
        [lindex $after 0] eq "rect"} {
      incr index 2
      while {[lindex [lindex $steps [expr {$index + 1}]] 0] eq "rect"} {
        incr index
      }
      continue
    }
    lappend kept $step
  }
  return $kept
}

# met4 pieces that the router laid deep in the edge strip to reach the pin
# from a via on the track, left without use once the via has moved
proc drop_deep_pieces {steps pin_box edge inward} {
  set dropped {}
  dict for {index segment} [segments $steps] {
    lassign $segment layer first second
    set depths [list [expr {([lindex $first 1] - $edge) * $inward}] [expr {([lindex $second 1] - $edge) * $inward}]]
    set xs [list [lindex $first 0] [lindex $second 0]]
    if {$layer eq $::met4 && [tcl::mathfunc::min {*}$depths] > 0 && [tcl::mathfunc::max {*}$depths] > $::inset_limit &&
        [tcl::mathfunc::min {*}$xs] > [$pin_box xMin] - [$pin_box dy] && [tcl::mathfunc::max {*}$xs] < [$pin_box xMax] + [$pin_box dy]} {
      lappend dropped $index
    }
  }
  set kept {}
  set count [llength $steps]
  for {set index 0} {$index < $count} {incr index} {
    if {$index in $dropped} {
      incr index 2
      continue
    }
    lappend kept [lindex $steps $index]
  }
  return $kept
}

# VIAS ON THE PINS
# The router enters most of these pins by a via3 in the free met3 strip
# inside the edge, whose met4 pad ends on the reserved track just outside
# the footprint. Each such via moves along the strip to the pin's side of
# the track, until its met4 pad clears the track's band, and patches as tall
# as the pads join it to the pin on met4 and to the wire that came to it on
# met3. The met4 patch stops at the edge. A via that would come too near a
# wide obstruction of the macro stays.
proc slide_via {steps pin_box edge inward obstructions} {
  set edited {}
  set layer ""
  set previous ""
  set change ""
  foreach step $steps {
    set kind [lindex $step 0]
    if {$kind in {path junction short virtual}} {
      set layer [lindex $step 2]
      set previous ""
      lappend edited $step
      continue
    }
    if {$kind eq "point"} {
      set previous [lrange $step 2 3]
      lappend edited $step
      continue
    }
    if {$kind ni {tech_via via}} {
      lappend edited $step
      continue
    }
    set via [lindex $step 2]
    if {$kind eq "via"} {
      set via [$via getTechVia]
    }
    set other [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
    lassign $previous x y
    set pads [via_pads $via]
    set depth [expr {($y - $edge) * $inward}]
    if {$change ne "" || $kind ne "tech_via" || [$via getTopLayer] ne $::met4 || [$via getBottomLayer] ne $::met3 ||
        $depth <= 0 || $depth > $::inset_limit || $x <= [$pin_box xMin] - $::via_half || $x >= [$pin_box xMax] + $::via_half} {
      set layer $other
      lappend edited $step
      continue
    }
    lassign [dict get $pads $::met4] pad_x_low pad_y_low pad_x_high pad_y_high
    set pin_centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set centre [reserved_centre $pin_centre]
    if {$x + $pad_x_low >= $centre + $::band_half || $x + $pad_x_high <= $centre - $::band_half} {
      set layer $other
      lappend edited $step
      continue
    }
    set new_x [expr {$pin_centre >= $centre ? $centre + $::band_half - $pad_x_low : $centre - $::band_half - $pad_x_high}]
    if {![wide_clear $obstructions [expr {$new_x + $pad_x_low}] [expr {$y + $pad_y_low}] \
        [expr {$new_x + $pad_x_high}] [expr {$y + $pad_y_high}]]} {
      set layer $other
      lappend edited $step
      continue
    }
    set from_x [expr {min($x + $pad_x_low, $new_x) - $new_x}]
    set to_x [expr {max($x + $pad_x_high, $new_x) - $new_x}]
    if {$inward > 0} {
      set patch4 [list rect "" $from_x [expr {$edge - $y}] $to_x $pad_y_high]
    } else {
      set patch4 [list rect "" $from_x $pad_y_low $to_x [expr {$edge - $y}]]
    }
    lassign [dict get $pads $::met3] pad_x_low pad_y_low pad_x_high pad_y_high
    set from_x [expr {min($x + $pad_x_low, $new_x) - $new_x}]
    set to_x [expr {max($x + $pad_x_high, $new_x) - $new_x}]
    foreach row [met3_pads $steps $y] {
      lassign $row row_x row_low row_high row_y_low row_y_high
      if {$row_x + $row_high > $new_x + min($from_x, $pad_x_low) - $::met4_spacing &&
          $row_x + $row_low < $new_x + max($to_x, $pad_x_high) + $::met4_spacing} {
        set from_x [expr {min($from_x, $row_x + $row_low - $new_x)}]
        set to_x [expr {max($to_x, $row_x + $row_high - $new_x)}]
        set pad_y_low [expr {min($pad_y_low, $row_y_low)}]
        set pad_y_high [expr {max($pad_y_high, $row_y_high)}]
      }
    }
    set patch3 [list rect "" $from_x $pad_y_low $to_x $pad_y_high]
    # A via nearer the edge than the jog depth meets the pin by a jog at
    # that depth, which stays inside the footprint over the band.
    set jog_y [expr {$depth < $::jog_inset ? $edge + $inward * $::jog_inset : $y}]
    set jog [expr {$jog_y == $y ? {} : [list [list point "" $new_x $jog_y] [list point "" $x $jog_y]]}]
    if {$jog ne "" && ![wide_clear $obstructions [expr {min($x, $new_x) - $::via_half}] [expr {$jog_y - $::via_half}] \
        [expr {max($x, $new_x) + $::via_half}] [expr {$jog_y + $::via_half}]]} {
      lappend edited $step
      set layer $other
      continue
    }
    if {$layer eq $::met3} {
      lappend edited [list point "" $new_x $y] $patch3 $step $patch4
      if {$jog eq ""} {
        lappend edited [list point "" $x $y]
      } else {
        lappend edited {*}$jog
      }
    } else {
      if {$jog ne ""} {
        if {[lindex [lindex $edited end-1] 0] ne "path"} {
          lappend edited $step
          set layer $other
          continue
        }
        set edited [lrange $edited 0 end-1]
        lappend edited {*}[lreverse $jog]
      }
      lappend edited [list point "" $new_x $y] $patch4 $step $patch3 [list point "" $x $y]
    }
    set via_point [list $x $y]
    set change [format "via from x %.3f to %.3f" [microns $x] [microns $new_x]]
    set layer $other
  }
  if {$change eq ""} {
    return ""
  }
  return [list [drop_deep_pieces [drop_patches $edited $via_point] $pin_box $edge $inward] $change]
}

# CLOCK TRUNK BRIDGES
# A met3 piece of the trunk that crosses a reserved track cannot become a
# met4 jog. It is replaced by a met5 bridge between the free met4 tracks
# halfway to the next reserved tracks, where the via4 pads clear the bands.
# The bridge takes the nearest met5 track on which it keeps the trunk rule's
# spacing to every other net, the power straps included, and on which its
# met4 legs keep the rule's met4 spacing. Between two straps only one met5
# track keeps the rule's spacing, and another clock net often holds it, so
# failing that the bridge keeps the layer's own met5 spacing. Where the
# met4 tracks beside its legs are taken too, the bridge is drawn over the
# wires that the router may move, and the ECO's detailed route moves them.
# Pieces are given as {net x0 y0 x1 y1}.
proc box_distance {box x_low y_low x_high y_high} {
  lassign $box box_x_low box_y_low box_x_high box_y_high
  set dx [expr {max(0, max($box_x_low - $x_high, $x_low - $box_x_high))}]
  set dy [expr {max(0, max($box_y_low - $y_high, $y_low - $box_y_high))}]
  return [expr {hypot($dx, $dy)}]
}

# met4 and met5 shapes of every net, the power grid and the block's
# obstructions that lie within reach of one of the areas, by layer, each as
# {x_low y_low x_high y_high net_name movable}. The router may move the
# wires of a net that is neither power nor under dont_touch.
proc shapes_near {areas layers} {
  set found [dict create]
  foreach layer $layers {
    dict set found [$layer getName] {}
  }
  set keep {{box areas} {
    lassign $box x_low y_low x_high y_high
    foreach area $areas {
      lassign $area area_x_low area_y_low area_x_high area_y_high
      if {$x_high > $area_x_low && $x_low < $area_x_high && $y_high > $area_y_low && $y_low < $area_y_high} {
        return 1
      }
    }
    return 0
  }}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          foreach box [[$shape getTechVia] getBoxes] {
            if {[$box getTechLayer] in $layers} {
              lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        } elseif {[$shape getTechLayer] in $layers} {
          lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lassign [$box getViaXY] x y
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] in $layers} {
              lappend boxes [list [$via_box getTechLayer] [expr {$x + [$via_box xMin]}] \
                [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
            }
          }
        } elseif {[$box getTechLayer] in $layers} {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set movable [expr {![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}}]
    foreach box $boxes {
      if {[apply $keep [lrange $box 1 4] $areas]} {
        dict lappend found [[lindex $box 0] getName] [list {*}[lrange $box 1 4] [$net getName] $movable]
      }
    }
  }
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] in $layers} {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[apply $keep $rect $areas]} {
        dict lappend found [[$box getTechLayer] getName] [list {*}$rect "" 0]
      }
    }
  }
  foreach inst [sram_instances] {
    foreach box [macro_obstructions $inst] {
      set rect [lrange $box 0 3]
      if {[apply $keep $rect $areas]} {
        dict lappend found [$::met4 getName] [list {*}$rect "" 0]
      }
    }
  }
  return $found
}

# How one end of a bridge meets the wire, with its new met4 boxes: on a
# vertical wire of the net that already runs on the leg's track, by a stub
# from a vertical wire of the net through the piece's end, or by a stub at
# the piece's height and a leg up or down the leg's track. verticals are the
# net's vertical met4 wires as {x y_low y_high}.
proc bridge_end {verticals x leg_x y bridge_y} {
  set wire_half [expr {[$::met4 getWidth] / 2}]
  set via4 [[$::met4 getTech] findVia M4M5_PR]
  set pad_half [lindex [dict get [via_pads $via4] $::met4] 2]
  set pad [list [expr {$leg_x - $pad_half}] [expr {$bridge_y - $pad_half}] [expr {$leg_x + $pad_half}] \
    [expr {$bridge_y + $pad_half}]]
  foreach vertical $verticals {
    lassign $vertical wire_x y_low y_high
    if {$wire_x == $leg_x && $bridge_y >= $y_low && $bridge_y <= $y_high} {
      return [list on_leg [list $pad]]
    }
  }
  foreach vertical $verticals {
    lassign $vertical wire_x y_low y_high
    if {$wire_x == $x && $bridge_y >= $y_low && $bridge_y <= $y_high} {
      set stub [list [expr {min($x, $leg_x) - $wire_half}] [expr {$bridge_y - $wire_half}] \
        [expr {max($x, $leg_x) + $wire_half}] [expr {$bridge_y + $wire_half}]]
      return [list on_wire [list $stub $pad]]
    }
  }
  set stub [list [expr {min($x, $leg_x) - $wire_half}] [expr {$y - $wire_half}] \
    [expr {max($x, $leg_x) + $wire_half}] [expr {$y + $wire_half}]]
  set leg [list [expr {$leg_x - $wire_half}] [expr {min($y, $bridge_y) - $wire_half}] \
    [expr {$leg_x + $wire_half}] [expr {max($y, $bridge_y) + $wire_half}]]
  return [list leg [list $stub $leg $pad]]
}

# The ends of a bridge over the track at centre from x0 to x1 at height y,
# with its met5 wire at bridge_y, and its met5 box
proc bridge_shape {verticals centre x0 x1 y bridge_y} {
  set met5 [[$::met4 getTech] findLayer met5]
  set half_pitch [expr {$::pitch / 2}]
  set met5_half [expr {[$met5 getWidth] / 2}]
  set ends [list [bridge_end $verticals $x0 [expr {$centre - $half_pitch}] $y $bridge_y] \
    [bridge_end $verticals $x1 [expr {$centre + $half_pitch}] $y $bridge_y]]
  set met5_box [list [expr {$centre - $half_pitch - $met5_half}] [expr {$bridge_y - $met5_half}] \
    [expr {$centre + $half_pitch + $met5_half}] [expr {$bridge_y + $met5_half}]]
  return [list $ends $met5_box]
}

proc bridge_height {net_name verticals centre x0 x1 y shapes reach} {
  set met5 [[$::met4 getTech] findLayer met5]
  set met4_spacing [expr {2 * [$::met4 getSpacing]}]
  set met5_pitch [dbu 3.4]
  set met5_offset [dbu 1.7]
  set heights {}
  set first [expr {int(ceil(double($y - $reach - $met5_offset) / $met5_pitch))}]
  for {set k $first} {$met5_offset + $k * $met5_pitch <= $y + $reach} {incr k} {
    lappend heights [expr {$met5_offset + $k * $met5_pitch}]
  }
  set heights [lsort -command [list apply {{y a b} {expr {abs($a - $y) - abs($b - $y)}}} $y] $heights]
  set trials {}
  foreach {met5_spacing push} [list [expr {2 * [$met5 getSpacing]}] 0 [$met5 getSpacing] 0 [$met5 getSpacing] 1] {
    foreach bridge_y $heights {
      lappend trials $met5_spacing $push $bridge_y
    }
  }
  foreach {met5_spacing push bridge_y} $trials {
    lassign [bridge_shape $verticals $centre $x0 $x1 $y $bridge_y] ends met5_box
    set met4_boxes [concat [lindex $ends 0 1] [lindex $ends 1 1]]
    set clear 1
    foreach shape [dict get $shapes met5] {
      if {[lindex $shape 4] ne $net_name && [box_distance $shape {*}$met5_box] < $met5_spacing} {
        set clear 0
        break
      }
    }
    foreach shape [dict get $shapes met4] {
      if {!$clear} {
        break
      }
      if {[lindex $shape 4] eq $net_name || ($push && [lindex $shape 5])} {
        continue
      }
      foreach box $met4_boxes {
        if {[box_distance $shape {*}$box] < $met4_spacing} {
          set clear 0
          break
        }
      }
    }
    foreach box $met4_boxes {
      lassign $box x_low y_low x_high y_high
      for {set track [expr {[reserved_centre $x_low] - $::pitch}]} {$track < $x_high + $::pitch} {incr track $::pitch} {
        if {$x_high > $track - $::band_half && $x_low < $track + $::band_half} {
          set clear 0
        }
      }
    }
    if {$clear} {
      return [list $bridge_y $push]
    }
  }
  return ""
}

# Steps of a bridge from x0 to x1 at height y, with the met5 wire at
# bridge_y
proc bridge_steps {net verticals centre x0 x1 y bridge_y} {
  set met5 [[$::met4 getTech] findLayer met5]
  set via4 [[$::met4 getTech] findVia M4M5_PR]
  set ndr [$net getNonDefaultRule]
  set rules {}
  foreach layer [list $::met4 $met5] {
    set rule [expr {$ndr eq "NULL" ? "NULL" : [$ndr getLayerRule $layer]}]
    lappend rules [expr {$rule eq "NULL" ? "" : $rule}]
  }
  lassign $rules met4_rule met5_rule
  set half_pitch [expr {$::pitch / 2}]
  set left [expr {$centre - $half_pitch}]
  set right [expr {$centre + $half_pitch}]
  lassign [lindex [bridge_shape $verticals $centre $x0 $x1 $y $bridge_y] 0] left_end right_end
  set steps [list [list path "" $::met4 ROUTED $met4_rule]]
  switch [lindex $left_end 0] {
    on_leg {
      lappend steps [list point "" $left $bridge_y]
    }
    on_wire {
      lappend steps [list point "" $x0 $bridge_y] [list point "" $left $bridge_y]
    }
    leg {
      lappend steps [list point "" $x0 $y] [list point "" $left $y]
      if {$bridge_y != $y} {
        lappend steps [list point "" $left $bridge_y]
      }
    }
  }
  lappend steps [list tech_via "" $via4]
  lappend steps [list path "" $met5 ROUTED $met5_rule] [list point "" $left $bridge_y] \
    [list point "" $right $bridge_y] [list tech_via "" $via4]
  switch [lindex $right_end 0] {
    on_wire {
      lappend steps [list path "" $::met4 ROUTED $met4_rule] [list point "" $right $bridge_y] \
        [list point "" $x1 $bridge_y]
    }
    leg {
      lappend steps [list path "" $::met4 ROUTED $met4_rule] [list point "" $right $bridge_y]
      if {$bridge_y != $y} {
        lappend steps [list point "" $right $y]
      }
      lappend steps [list point "" $x1 $y]
    }
  }
  return $steps
}

# Each crossing piece on a bridge where one fits. Returns the bridged and
# the left pieces as report lines.
proc bridge_crossings {pieces} {
  set reach [dbu 20.0]
  set areas {}
  foreach piece $pieces {
    lassign $piece net_name x0 y0 x1 y1
    lappend areas [list [expr {min($x0, $x1) - $::pitch - $reach}] [expr {$y0 - $reach - [dbu 5.0]}] \
      [expr {max($x0, $x1) + $::pitch + $reach}] [expr {$y0 + $reach + [dbu 5.0]}]]
  }
  set met5 [[$::met4 getTech] findLayer met5]
  set shapes [shapes_near $areas [list $::met4 $met5]]
  set bridged {}
  set left {}
  set by_net [dict create]
  foreach piece $pieces {
    dict lappend by_net [lindex $piece 0] [lrange $piece 1 4]
  }
  dict for {net_name net_pieces} $by_net {
    set net [[ord::get_db_block] findNet $net_name]
    set steps [wire_steps $net]
    set count [llength $steps]
    set vias [dict create]
    for {set index 2} {$index < $count} {incr index} {
      set step [lindex $steps $index]
      set before [lindex $steps [expr {$index - 1}]]
      if {[lindex $step 0] eq "tech_via" && [[lindex $step 2] getBottomLayer] eq $::met3 &&
          [lindex $before 0] eq "point" && [lindex [lindex $steps [expr {$index - 2}]] 0] eq "path"} {
        dict set vias [lrange $before 2 3] [expr {$index - 2}]
      }
    }
    set referenced {}
    foreach step $steps {
      if {[lindex $step 0] in {junction short virtual}} {
        lappend referenced [lindex $step 1]
      }
    }
    set verticals {}
    dict for {index segment} [segments $steps] {
      lassign $segment layer first second
      if {$layer eq $::met4 && [lindex $first 0] == [lindex $second 0]} {
        lappend verticals [list [lindex $first 0] {*}[lsort -integer [list [lindex $first 1] [lindex $second 1]]]]
      }
    }
    set dropped {}
    set added {}
    dict for {index segment} [segments $steps] {
      lassign $segment layer first second
      if {$layer ne $::met3} {
        continue
      }
      lassign $first x0 y0
      lassign $second x1 y1
      set piece [list [expr {min($x0, $x1)}] $y0 [expr {max($x0, $x1)}] $y1]
      set line [format "%s: met3 %.3f %.3f to %.3f %.3f" $net_name [microns $x0] [microns $y0] [microns $x1] \
        [microns $y1]]
      set wanted 0
      foreach net_piece $net_pieces {
        lassign $net_piece piece_x0 piece_y0 piece_x1 piece_y1
        if {[lsort -integer [list $piece_x0 $piece_x1]] eq [lsort -integer [list $x0 $x1]] &&
            $piece_y0 == $y0 && $piece_y1 == $y1} {
          set wanted 1
        }
      }
      if {!$wanted} {
        continue
      }
      set indices [list $index]
      foreach point [list $first $second] {
        if {[dict exists $vias $point]} {
          lappend indices [dict get $vias $point]
        }
      }
      set centre [reserved_centre [expr {($x0 + $x1) / 2}]]
      set x_low [expr {min($x0, $x1)}]
      set x_high [expr {max($x0, $x1)}]
      set usable [expr {$y0 == $y1 && [llength $indices] == 3 && $x_low > $centre - $::pitch / 2 &&
        $x_high < $centre + $::pitch / 2}]
      foreach dropped_index $indices {
        for {set offset 0} {$offset < 3} {incr offset} {
          set id [lindex [lindex $steps [expr {$dropped_index + $offset}]] 1]
          if {$id ne "" && $id in $referenced} {
            set usable 0
          }
        }
      }
      set height [expr {$usable ? [bridge_height $net_name $verticals $centre $x_low $x_high $y0 $shapes $reach] : ""}]
      if {$height eq ""} {
        lappend left "$line, no room for a bridge"
        continue
      }
      lassign $height bridge_y push
      lappend dropped {*}$indices
      lappend added {*}[bridge_steps $net $verticals $centre $x_low $x_high $y0 $bridge_y]
      lappend bridged [format "%s, met5 bridge at y %.3f%s" $line [microns $bridge_y] \
        [expr {$push ? " over other nets' met4, left to the router" : ""}]]
      lassign [bridge_shape $verticals $centre $x_low $x_high $y0 $bridge_y] ends met5_box
      dict lappend shapes met5 [list {*}$met5_box $net_name 0]
      foreach box [concat [lindex $ends 0 1] [lindex $ends 1 1]] {
        dict lappend shapes met4 [list {*}$box $net_name 0]
      }
    }
    if {$added eq ""} {
      continue
    }
    set kept {}
    for {set index 0} {$index < $count} {incr index} {
      if {$index in $dropped} {
        incr index 2
        continue
      }
      lappend kept [lindex $steps $index]
    }
    encode_steps $net [concat $kept $added]
  }
  return [list $bridged $left]
}
