source flow/lib/setup.tcl
source flow/$block/settings_cts.tcl
source flow/$block/settings_route.tcl

read_db $build/route/$block.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $rc_file
set_dont_use $dont_use_cells
set_clock_uncertainty -hold $macro_hold_margin [get_pins *.u_macro/A_CLK]

# the last setup and hold misses, repaired on extracted wires and routed again
repair_on_routed $eco_rounds 0.0 $cts_hold_margin $platform/rcx_patterns.rules \
  [list -droute_end_iter $route_iterations {*}[route_time_limit $eco_route_seconds]]
source flow/lib/supplies.tcl
write_db $build/eco/$block.odb
