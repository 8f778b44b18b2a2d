source flow/lib/setup.tcl
source flow/$block/settings_place.tcl
source flow/$block/settings_cts.tcl
source flow/$block/settings_route.tcl

read_db $build/cts/$block.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $rc_file
set_dont_use $dont_use_cells
set_clock_uncertainty -hold $macro_hold_margin [get_pins $macro_hold_pins]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# a diode, or the tie cell that holds it, beside every SRAM input, on free sites among the placed cells,
# before the nets are routed
source flow/lib/macro_diodes.tcl
macro_diodes $antenna_diode macro_diode_
source flow/lib/supplies.tcl
detailed_placement
check_placement -verbose

global_route -allow_congestion -verbose -congestion_iterations $congestion_iterations \
  -congestion_report_file $build/route/congestion.rpt
estimate_parasitics -global_routing
report_stage route/groute

# diodes on the global routes, with a margin for the detours of detailed routing
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# fillers go in before detailed routing, so that they are routed around
filler_placement $fill_cells
source flow/lib/supplies.tcl

# the passes go on from the first routing's wires in a second call: within one call they rip up and route
# again from the guides, which on the slice rows raised the violations instead
detailed_route -output_drc $build/route/drc_first.rpt -droute_end_iter 0 \
  {*}[route_time_limit $route_seconds] -bottom_routing_layer Metal1 -top_routing_layer $highest_layer
detailed_route -output_drc $build/route/drc.rpt -droute_end_iter $route_iterations \
  {*}[route_time_limit $route_seconds] -bottom_routing_layer Metal1 -top_routing_layer $highest_layer
write_db $build/route/$block.odb
