source flow/lib/setup.tcl
source flow/$block/settings_place.tcl
source flow/$block/settings_cts.tcl
source flow/$block/settings_route.tcl

read_db $build/route/$block.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $rc_file
set_dont_use $dont_use_cells
set_clock_uncertainty -hold $macro_hold_margin [get_pins $macro_hold_pins]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set layout [ord::get_db_block]
set rules $platform/rcx_patterns.rules

proc eco_figures {label} {
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts [format "eco %s: setup %.3f ns, hold %.3f ns, %d slew and %d load violations" $label \
    [sta::worst_slack -max] [sta::worst_slack -min] $slews $loads]
}

source flow/lib/reset_tree.tcl

proc reset_tree_nets {} {
  global reset_pin reset_tree_min_loads
  set nets {}
  foreach root [reset_roots $reset_pin $reset_tree_min_loads] {
    lappend nets {*}[tree_nets $root]
  }
  return $nets
}

proc hold_nets {nets flag} {
  foreach net $nets {
    $net setDoNotTouch $flag
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      [$driver getInst] setDoNotTouch $flag
    }
  }
  if {$flag} {
    puts "eco: [llength $nets] nets of the reset trees held"
  }
}

proc cell_places {layout} {
  set places {}
  foreach inst [$layout getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
  return $places
}

# the new and resized cells are placed among the old ones, held still, and the nets on their pins are
# routed again from the incremental global route; a round of kind "repair" repairs limits, setup and hold
# and puts diodes on the detailed routes, one of kind "antenna" repairs antennas alone, with diodes and bridges
proc eco_round {round {kind repair}} {
  global layout rules fill_cells slew_margin cts_hold_margin route_iterations eco_route_seconds highest_layer
  global antenna_diode antenna_margin eco_setup_margin eco_slew_margin
  extract_on_lef_resistance $rules
  eco_figures "round $round before"
  set before [cell_places $layout]
  remove_fillers
  global_route -start_incremental
  if {$kind eq "repair"} {
    # the reset trees are held through the repairs: on routed wires repair_design strung repeaters along
    # them again, and recovery from por_n went from +2.233 ns after the clock tree to -1.009 ns (run X7)
    set held [reset_tree_nets]
    hold_nets $held 1
    repair_design -slew_margin $eco_slew_margin
    # setup on the extracted routes, cells held where they stand: after routing, weak drivers sat on long
    # wires that the router had taken round crowded places (run X7: -3.913 ns before the round)
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again -skip_remap
    repair_timing -hold -hold_margin $cts_hold_margin
    hold_nets $held 0
  }

  if {$kind eq "repair"} {
    # diodes from the detailed routes; their nets are routed again with the rest
    repair_antennas $antenna_diode -diode_only -ratio_margin $antenna_margin
  } else {
    # on the detailed routes, bridges to a higher layer beside the gates as well as diodes: with
    # diodes alone the repair could not mend 63 of 68 nets (run D1), and with bridges a repair and one
    # routing left 4 of 74 on release 1.7's layout (run A3)
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
  }
  set changed {}
  foreach inst [$layout getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$master getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$layout getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set nets {}
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco round $round: [llength $changed] cells new or changed, [dict size $nets] nets routed again"
  global_route -end_incremental
  filler_placement $fill_cells
  source flow/lib/supplies.tcl
  detailed_route -droute_end_iter $route_iterations {*}[route_time_limit $eco_route_seconds] \
    -bottom_routing_layer Metal1 -top_routing_layer $highest_layer
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  eco_round $round
}
# the repair rounds' routing moves wires and leaves nets over the antenna ratio again: antenna rounds on
# the routed wires, until check_antennas finds none or the rounds run out
for {set pass 1} {$pass <= $eco_antenna_rounds} {incr pass} {
  set nets [check_antennas]
  puts "eco antenna round $pass: $nets nets over the antenna ratio"
  if {$nets == 0} {
    break
  }
  eco_round "antenna $pass" antenna
}
puts "eco: [check_antennas] nets over the antenna ratio after the antenna rounds"
# the router's own mending of the markers that the last detailed route left
puts "eco: [finish_routing] router markers left after mending"
puts "eco: [check_antennas] nets over the antenna ratio after mending"
extract_on_lef_resistance $rules
eco_figures "after"
write_db $build/eco/$block.odb
