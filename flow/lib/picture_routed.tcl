set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set pictures runs/pictures
source flow/$block/setup.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_def $build/final/$block.def

# the routed layout, with the router's violations as markers
set layout [ord::get_db_block]
set violations [odb::dbMarkerCategory_fromTR [$layout getChip] route $build/final/drc.rpt]
puts "router violations drawn: [$violations getMarkerCount]"
proc draw_pictures {} {
  global pictures block violations
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Layers/TopMetal2" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 900 $pictures/${block}_routed.png
  gui::select_marker_category $violations
  gui::set_display_controls "Layers/*" visible false
  save_image -width 900 $pictures/${block}_violations.png
}
gui::show "draw_pictures" false
