source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_frame_facts.tcl

# FACTS OF 1.0
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
write_facts [frame_facts] $reports_dir/frame_base.txt

# FRAME
# Only the SRAMs, taps, ports and power grid stay. The ECO's floorplan stage
# draws the blockages again, so they are left out.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
write_def $results_dir/frame.def

# The clock tree stage makes its non-default rule again under the next free
# name, so 1.0's rule is left out rather than kept unused beside it.
set handle [open $results_dir/frame.def]
set frame [read $handle]
close $handle
if {![regsub {\nNONDEFAULTRULES \d+ ;\n.*?\nEND NONDEFAULTRULES} $frame {} frame]} {
  puts "no non-default rule in 1.0's database"
}
set handle [open $results_dir/frame.def w]
puts -nonewline $handle $frame
close $handle
puts "frame of $::env(ECO_BASE_DB): [llength [$block getInsts]] instances kept, $removed removed"
