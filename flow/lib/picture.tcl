set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set pictures runs/pictures
source flow/$block/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $build/place/$block.def

# congested gcells as the global route reported them, drawn as markers
set layout [ord::get_db_block]
set congestion [odb::dbMarkerCategory_fromTR [$layout getChip] congestion $build/groute/congestion.rpt]
puts "congested gcells drawn: [$congestion getMarkerCount]"

proc draw_pictures {} {
  global pictures block congestion
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # registers of the main units by colour over the macros: strips green, correctors red, response places
  # yellow, scrubbers magenta
  gui::set_display_controls "Instances/StdCells/*" visible false
  select -name "u_bank*" -type Inst -highlight 0
  select -name "u_corrector_pool*" -type Inst -highlight 4
  select -name "u_rsp_queue*" -type Inst -highlight 1
  select -name "u_scrub*" -type Inst -highlight 3
  save_image -width 700 $pictures/${block}_placement.png
  gui::clear_highlights -1
  gui::clear_selections

  gui::select_marker_category $congestion
  save_image -width 700 $pictures/${block}_congestion.png
}

gui::show "draw_pictures" false
