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

  if {$congestion_markers ne "NULL"} {
    gui::select_marker_category $congestion_markers
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    save_image -resolution $resolution $congestion_picture
  }
} false
