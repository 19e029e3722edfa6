source [file join [file dirname [info script]] settings.tcl]

set results_dir [file normalize $::env(FLOW_DIR)]
set stage $::env(STAGE)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $results_dir/$stage.def

# The pictures are drawn by the layout viewer, which runs the script below
# once it is up and closes after it.
set picture_file $results_dir/$stage.png
set congestion_file $results_dir/reports/congestion.rpt
set congestion_picture $results_dir/${stage}_congestion.png
set units_picture $results_dir/${stage}_units.png

# Instances of each unit by name, one highlight colour a group: input units
# west, east and local, queue control, switch and VC allocators, output units
set unit_groups {
  {g_port??[0-3]??.u_input*} 0
  {g_port??[4-7]??.u_input*} 1
  {g_port??8??.u_input*} 2
  {g_port*u_queue_control*} 3
  {u_switch_allocator*} 4
  {u_vc_allocator*} 5
  {u_credit_matrix*} 6
  {g_port*u_output*} 7
}
# Congested gcells of the global route estimate, read as markers
set congestion_markers "NULL"
if {[file exists $congestion_file]} {
  set congestion_markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $congestion_file]
}

set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]] / 1000.0}]
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $picture_file

  foreach {pattern group} $unit_groups {
    select -type Inst -name $pattern -highlight $group
  }
  save_image -resolution $resolution $units_picture
  gui::clear_highlights -1
  gui::clear_selections

  if {$congestion_markers ne "NULL"} {
    gui::select_marker_category $congestion_markers
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    save_image -resolution $resolution $congestion_picture
  }
} false
