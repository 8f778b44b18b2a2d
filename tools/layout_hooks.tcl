# extraction for timing; this form also reads a layout that still has shorts
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# the router's guard on its own run time, as arguments of detailed_route
proc route_time_limit {seconds} {
  return [list -droute_time_limit $seconds]
}

# the router's mending of the markers that detailed routing left on a routed design; returns the count left
proc finish_routing {} {
  return [finish_route]
}
