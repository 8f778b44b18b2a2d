# extraction for timing; this form also reads a layout that still has shorts
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# the router's guard on its own run time, as arguments of detailed_route
proc route_time_limit {seconds} {
  return [list -droute_time_limit $seconds]
}

# setup and hold repair on the routed design: each round extracts with the rules, repairs and routes again
proc repair_on_routed {rounds setup_margin hold_margin rules route_args} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args $route_args
}
