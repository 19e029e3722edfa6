source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/eco_frame_facts.tcl

set checked_db $::env(CHECK_DB)
if {![file readable $checked_db]} {
  error "cannot read $checked_db"
}
read_db $checked_db
set facts [frame_facts]
write_facts $facts $::env(FACTS_FILE)
puts "frame facts of $checked_db: [llength $facts] lines in $::env(FACTS_FILE)"
