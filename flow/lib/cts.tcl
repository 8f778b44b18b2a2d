source flow/lib/setup.tcl
source flow/$block/settings_place.tcl
source flow/$block/settings_cts.tcl

read_def $::env(FLOW_CTS_INPUT)
read_sdc $::env(FLOW_SDC)
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the macro clock lead is built as skew, then taken out of the constraints
set macro_clocks [get_pins $macro_clock_pins]
puts "macro clock pins: [llength $macro_clocks]"
if {![llength $macro_clocks]} {
  error "cts: no macro clock pin matches $macro_clock_pins"
}
set_clock_latency [expr {-$macro_clock_lead}] $macro_clocks
clock_tree_synthesis -sink_clustering_size $cts_fanout -max_skew $cts_max_skew -max_slew $cts_max_slew -latency_as_skew

# the tree's buffers of drive 1 take the next size: behind them, clock pins in crowded channels reached
# 181 ps of slew at the typical corner against 150 ps (release 1.2)
set clock_upsized 0
set clock_master [[ord::get_db] findMaster $clock_min_buffer]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [[$inst getMaster] getName] in $clock_small_buffers} {
    $inst swapMaster $clock_master
    incr clock_upsized
  }
}
puts "clock tree: $clock_upsized buffers of drive 1 set to $clock_min_buffer"

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_stage cts/tree
report_clock_skew > $build/cts/tree/skew.txt

# reset and constant trees rebuilt
source flow/lib/reset_tree.tcl
set port_count [llength [[ord::get_db_block] getBTerms]]
set reset_roots [reset_roots $reset_pin $reset_tree_min_loads]
foreach root $reset_roots {
  rebuild_reset_tree $root $reset_buffer $reset_inverter $reset_fanout
}
rebuild_tie_trees $tie_high $tie_low $tie_fanout
check_ports $port_count
repair_design -slew_margin $slew_margin

# repair_design sizes for slew alone, and it took the tree's upper levels down to drive 1 behind the
# repeaters that it put on their long wires (run 1.4), so every buffer of the tree gets the tree's size
set held {}
foreach root $reset_roots {
  lappend held {*}[tree_nets $root]
}
set tree_master [[ord::get_db] findMaster $reset_buffer]
foreach net $held {
  set driver [net_driver $net]
  if {$driver ne "NULL" && [regexp {^sg13g2_buf_[12]$} [[[$driver getInst] getMaster] getName]]} {
    [$driver getInst] swapMaster $tree_master
  }
}
detailed_placement
estimate_parasitics -placement
report_stage cts/reset_tree

# the trees are held through both repairs
foreach net $held {
  $net setDoNotTouch 1
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    [$driver getInst] setDoNotTouch 1
  }
}

# hold margin at the macro inputs, which the kit's views need
set_clock_uncertainty -hold $macro_hold_margin [get_pins $macro_hold_pins]
repair_timing -setup -setup_margin $cts_setup_margin
source flow/lib/port_buffers.tcl
restore_port_buffers $port_buffer
repair_timing -hold -hold_margin $cts_hold_margin
foreach net $held {
  $net setDoNotTouch 0
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    [$driver getInst] setDoNotTouch 0
  }
}

# a clock port that the repairs left driving more cells than the fanout limit (the tree's root buffer
# taken out) gets buffers in front of its loads, a group of loads each, nearest first along the row
set layout [ord::get_db_block]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![get_property $source is_port]} {
      continue
    }
    set net [[$layout findBTerm [get_full_name $source]] getNet]
    set loads {}
    foreach term [$net getITerms] {
      lappend loads [list [lindex [$term getAvgXY] 1] [lindex [$term getAvgXY] 2] [$term getName]]
    }
    if {[llength $loads] <= $cts_fanout} {
      continue
    }
    set loads [lsort -real -index 0 $loads]
    set groups [expr {([llength $loads] + $cts_fanout - 1) / $cts_fanout}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set pins {}
      foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
        lappend pins [get_pins [string map {: /} [lindex $load 2]]]
      }
      insert_buffer -buffer_cell $clock_root_buffer -load_pins $pins \
        -buffer_name clkroot_[get_full_name $source]_$group -net_name clkroot_[get_full_name $source]_$group
    }
    puts "clock port [get_full_name $source]: [llength $loads] loads behind $groups buffers"
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts
report_clock_skew > $build/cts/skew.txt
write_db $build/cts/$block.odb
