# Every spare and tie cell of the final database, by name, cell and place
set db_file $::env(CHECK_DB)
set list_file $::env(SPARE_LIST)
if {![file readable $db_file]} {
  error "cannot read $db_file"
}
read_db $db_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set rows {}
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend rows [list [$inst getName] [[$inst getMaster] getName] \
      [format "%.3f" [expr {double($x) / $units}]] [format "%.3f" [expr {double($y) / $units}]] [$inst getOrient]]
  }
}
if {[llength $rows] == 0} {
  error "no spare cells in $db_file"
}

set handle [open $list_file w]
puts $handle "name,cell,x_um,y_um,orientation"
foreach row [lsort -index 0 -dictionary $rows] {
  puts $handle [join $row ","]
}
close $handle
puts "[llength $rows] spare and tie cells written to $list_file"
