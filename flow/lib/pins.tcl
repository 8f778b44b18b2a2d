proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    error "port_names: no port matches $patterns"
  }
  return $names
}

# ports of one interface on a stretch of one edge, in microns from its start
proc edge_ports {edge begin end patterns} {
  set_io_pin_constraint -pin_names [port_names $patterns] -region $edge:[format %.2f $begin]-[format %.2f $end]
}
