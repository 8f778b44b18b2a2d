source flow/lib/setup.tcl
source flow/$block/settings_place.tcl
source flow/$block/settings_route.tcl

read_def $build/place/$block.def
read_sdc $::env(FLOW_SDC)
source $rc_file
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -verbose -congestion_iterations $congestion_iterations \
  -congestion_report_file $build/groute/congestion.rpt \
  -guide_file $build/groute/$block.guide

estimate_parasitics -global_routing
report_stage groute
