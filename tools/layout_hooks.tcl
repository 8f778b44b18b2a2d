# extraction for timing; this form also reads a layout that still has shorts
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# the router's guard on its own run time, as arguments of detailed_route
proc route_time_limit {seconds} {
  return [list -droute_time_limit $seconds]
}
