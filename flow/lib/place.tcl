source flow/lib/setup.tcl
source flow/$block/settings_place.tcl

read_def $build/floorplan/$block.def
read_sdc $::env(FLOW_SDC)
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# sign-off wants a buffer between every switching port and the logic
buffer_ports -inputs -outputs

if {[info exists anchor_groups]} {
  source flow/$block/anchors.tcl
  set anchored [anchor_slice_registers]
  if {[info exists anchor_chains] && $anchor_chains} {
    lappend anchored {*}[anchor_syndrome_chain]
  }
}
set placement_modes [list -timing_driven {*}[expr {$place_routability ? "-routability_driven" : ""}]]
global_placement {*}$placement_modes -density $place_density
if {[info exists compact_units]} {
  foreach {pattern box} $compact_units {
    lappend anchored {*}[compact_unit $pattern $box]
  }
  global_placement {*}$placement_modes -density $place_density
}
if {[info exists anchor_groups]} {
  release_anchors $anchored
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
detailed_placement
estimate_parasitics -placement
report_stage place/design_repair

# setup repair on placement wires; hold waits for the clock tree
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
write_def $build/place/$block.def
