source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/eco_frame_facts.tcl

set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results_dir/9_final.odb"}]
set base_file $reports_dir/frame_base.txt
foreach file_name [list $checked_db $base_file] {
  if {![file readable $file_name]} {
    error "cannot read $file_name"
  }
}
read_db $checked_db
set base_facts [read_facts $base_file]
set now_facts [frame_facts]

# Each kind of fact against 1.0's, with the first lines that differ
set failures 0
foreach kind $frame_kinds {
  set base [facts_of $base_facts $kind]
  set now [facts_of $now_facts $kind]
  lassign [frame_differences $base $now] only_base only_now
  set passed [expr {[llength $only_base] + [llength $only_now] == 0 && [llength $base] > 0}]
  set detail [format "%d lines in 1.0, %d in the ECO, %d only in 1.0, %d only in the ECO" \
    [llength $base] [llength $now] [llength $only_base] [llength $only_now]]
  foreach {side lines} [list "1.0" $only_base "ECO" $only_now] {
    if {[llength $lines] > 0} {
      append detail "; $side: [join [lrange $lines 0 1] {, }]"
    }
  }
  puts [format "%-4s %-12s %s" [expr {$passed ? "ok" : "FAIL"}] $kind $detail]
  incr failures [expr {!$passed}]
}

if {$failures > 0} {
  puts "frame check FAILED: $failures kinds differ from 1.0's in $checked_db"
  exit 1
}
puts "the frame of $checked_db is 1.0's"
