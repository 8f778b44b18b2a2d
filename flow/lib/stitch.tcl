source flow/lib/setup.tcl
source flow/$block/stitch.tcl

read_def $::env(FLOW_PLACED_DEF)
read_sdc $::env(FLOW_SDC)
source $rc_file

set db [ord::get_db]
set layout [ord::get_db_block]

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  lassign [center_of $first] x1 y1
  lassign [center_of $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc is_buffer {inst} {
  string match {sg13g2_buf_*} [master_of $inst]
}

proc is_inverter {inst} {
  string match {sg13g2_inv_*} [master_of $inst]
}

# new cells go down at a spot near their loads, detailed placement makes them legal
proc add_cell {master name location} {
  global db layout
  set inst [odb::dbInst_create $layout [$db findMaster $master] $name]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  global layout
  odb::dbNet_create $layout $name
}

proc attach {inst pin net} {
  set term [$inst findITerm $pin]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [add_net [$inst getName]_$pin]
    $term connect $net
  }
  return $net
}

# clock domain of a flop: the port behind its clock and whether the cfg gate lies on the way
proc clock_domain {inst} {
  global scan_cfg_gate domain_of_net
  set net [[$inst findITerm CLK] getNet]
  set visited {}
  set gated 0
  while {1} {
    if {[dict exists $domain_of_net $net]} {
      set found [dict get $domain_of_net $net]
      break
    }
    lappend visited $net
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set found [[lindex $ports 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "stitch: the clock of [$inst getName] comes from no port"
    }
    set source [$driver getInst]
    if {[is_buffer $source] || [is_inverter $source]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match {sg13g2_*lgcp*} [master_of $source]]} {
      if {[string match $scan_cfg_gate [$source getName]]} {
        set gated 1
      }
      set net [[$source findITerm CLK] getNet]
    } else {
      error "stitch: the clock of [$inst getName] passes through [master_of $source] [$source getName]"
    }
  }
  if {$gated && $found ne "clk_cfg"} {
    set found clk_cfg
  }
  foreach net $visited {
    dict set domain_of_net $net $found
  }
  return $found
}

# snake through rows: bottom up when rising, else top down, turning at each row
proc snake {flops rising} {
  set rows {}
  foreach flop $flops {
    lassign [center_of $flop] x y
    dict lappend rows $y [list $x $flop]
  }
  set order [lsort -integer [dict keys $rows]]
  if {!$rising} {
    set order [lreverse $order]
  }
  set walk {}
  set forward 1
  foreach y $order {
    set row [lsort -integer -index 0 [dict get $rows $y]]
    if {!$forward} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend walk [lindex $item 1]
    }
    set forward [expr {!$forward}]
  }
  return $walk
}

proc by_x {flops} {
  set items {}
  foreach flop $flops {
    lappend items [list [lindex [center_of $flop] 0] $flop]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $items] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# n items into parts counts, the first ones one larger
proc split_counts {n parts} {
  set counts {}
  for {set i 0} {$i < $parts} {incr i} {
    lappend counts [expr {$n / $parts + ($i < $n % $parts ? 1 : 0)}]
  }
  return $counts
}

# a synchronizer's first stage may feed only its second stage, so it neither ends a chain nor stands
# before a lockup latch at the end of a clock domain's section
proc keep_off_end {flops} {
  global chain_end_exclude
  set last [expr {[llength $flops] - 1}]
  set end $last
  while {$end >= 0} {
    set excluded 0
    foreach pattern $chain_end_exclude {
      if {[string match $pattern [[lindex $flops $end] getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      break
    }
    incr end -1
  }
  if {$last >= 0 && $end < 0} {
    error "stitch: a section holds only flops that must not end it"
  }
  if {$end != $last} {
    set moved [lindex $flops $end]
    set flops [lreplace $flops $end $end]
    lappend flops $moved
  }
  return $flops
}

# scan flops by clock domain
set domain_of_net {}
set core_flops {}
set cfg_flops {}
foreach inst [$layout getInsts] {
  if {![string match {sg13g2_sdf*} [master_of $inst]]} {
    continue
  }
  switch [clock_domain $inst] {
    clk_core {
      lappend core_flops $inst
    }
    clk_cfg {
      lappend cfg_flops $inst
    }
    default {
      error "stitch: scan flop [$inst getName] is clocked by [clock_domain $inst]"
    }
  }
}
set total [expr {[llength $core_flops] + [llength $cfg_flops]}]
puts "scan flops: [llength $core_flops] of clk_core, [llength $cfg_flops] of clk_cfg"

# chain lengths within one flop; each chain takes its share of clk_cfg flops as one section
set lengths [split_counts $total $scan_chains]
set cfg_counts [lreverse [split_counts [llength $cfg_flops] $scan_chains]]
set core_counts {}
foreach length $lengths cfg $cfg_counts {
  lappend core_counts [expr {$length - $cfg}]
}

# vertical strips of equal count; each chain runs up the west half of its strip,
# through its clk_cfg section and down the east half, so that it ends near the scan ports
set core_sorted [by_x $core_flops]
set cfg_sorted [by_x $cfg_flops]
set chains {}
set core_start 0
set cfg_start 0
for {set i 0} {$i < $scan_chains} {incr i} {
  set count [lindex $core_counts $i]
  set strip [lrange $core_sorted $core_start [expr {$core_start + $count - 1}]]
  incr core_start $count
  set half [expr {($count + 1) / 2}]
  set up [snake [lrange $strip 0 [expr {$half - 1}]] 1]
  set down [snake [lrange $strip $half end] 0]

  set count [lindex $cfg_counts $i]
  set section [snake [lrange $cfg_sorted $cfg_start [expr {$cfg_start + $count - 1}]] 0]
  incr cfg_start $count

  set chain [concat [keep_off_end $up] [keep_off_end $section] [keep_off_end $down]]
  lappend chains $chain
}

# a buffer near the driver of a hop; at the fanout limit it takes the nearest load along
proc hop_buffer {data previous chain} {
  global scan_hop_buffer fanout_limit long_hops moved_loads
  set name "scan_hop_${chain}_$long_hops"
  set buffer [add_cell $scan_hop_buffer ${name}_buffer [center_of $previous]]
  set nearest ""
  if {[load_count $data] >= $fanout_limit} {
    foreach term [$data getITerms] {
      if {![$term isOutputSignal] && ($nearest eq "" || [distance $previous [$term getInst]] < [distance $previous [$nearest getInst]])} {
        set nearest $term
      }
    }
  }
  attach $buffer A $data
  set data [add_net $name]
  attach $buffer X $data
  if {$nearest ne ""} {
    $nearest disconnect
    $nearest connect $data
    incr moved_loads
  }
  incr long_hops
  return $data
}

proc load_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# chains, with a lockup latch wherever the clock domain changes
set chain_ends {}
set latches 0
set long_hops 0
set moved_loads 0
set hop_limit [expr {$scan_hop_limit * [$layout getDbUnitsPerMicron]}]
set domain_of {}
foreach flop $cfg_flops {
  dict set domain_of [$flop getName] clk_cfg
}
for {set i 0} {$i < $scan_chains} {incr i} {
  set port [$layout findBTerm "scan_in\[$i\]"]
  set data [$port getNet]
  if {$data eq "NULL"} {
    set data [add_net "scan_in\[$i\]"]
    $port connect $data
  }
  # the port meets a buffer beside its pin, and the chain starts behind it
  set pin [$port getBBox]
  set buffer [add_cell $scan_port_buffer scan_in_buffer_$i \
    [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$pin yMax] + 2000}]]]
  attach $buffer A $data
  set data [add_net scan_in_$i]
  attach $buffer X $data
  set previous ""
  set crossings 0
  set hops_before $long_hops
  foreach flop [lindex $chains $i] {
    set domain [expr {[dict exists $domain_of [$flop getName]] ? "clk_cfg" : "clk_core"}]
    set crossing [expr {$previous ne "" && $domain ne $previous_domain}]
    if {$crossing && [load_count $data] >= $fanout_limit} {
      set data [hop_buffer $data $previous $i]
    }
    if {$crossing} {
      set name "scan_lockup_${i}_$crossings"
      set latch [add_cell $lockup_latch $name [center_of $previous]]
      set tie [add_cell [lindex $tie_high 0] ${name}_tie [center_of $previous]]
      attach $latch D $data
      attach $latch GATE_N [[$previous findITerm CLK] getNet]
      set high [add_net ${name}_high]
      attach $tie [lindex $tie_high 1] $high
      attach $latch RESET_B $high
      set data [add_net ${name}_q]
      attach $latch Q $data
      incr crossings
      incr latches
    }
    if {$previous ne "" && ([distance $previous $flop] > $hop_limit || [load_count $data] >= $fanout_limit)} {
      set data [hop_buffer $data $previous $i]
    }
    attach $flop SCD $data
    set data [output_net $flop Q]
    set previous $flop
    set previous_domain $domain
  }
  puts "chain $i: [llength [lindex $chains $i]] flops, $crossings lockup latches, [expr {$long_hops - $hops_before}] hops buffered, ends on [$previous getName]"
  lappend chain_ends $previous
}
puts "lockup latches: $latches, hops buffered: $long_hops, loads moved behind them: $moved_loads"

# scan_out follows its chain only while the internal scan enable is high, which needs test mode. The
# static test_mode register changes on a tck edge, so gating by it would move scan_out off the clk_core edges
set unused {}
set scan_out_gates {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set port [$layout findBTerm "scan_out\[$i\]"]
  set net [$port getNet]
  set driver [driver_of $net]
  if {$driver ne ""} {
    lappend unused [[$driver getInst] getName]
    $driver disconnect
  }
  set pin [$port getBBox]
  set location [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$pin yMax] + 2000}]]
  set gate [add_cell $scan_out_gate scan_out_gate_$i $location]
  set end [lindex $chain_ends $i]
  set buffer [add_cell $scan_port_buffer scan_end_buffer_$i [center_of $end]]
  attach $buffer A [output_net $end Q]
  set tail [add_net scan_end_$i]
  attach $buffer X $tail
  attach $gate A $tail
  # and the port is driven by a buffer beside its pin, behind the gate
  set gated [add_net scan_out_gated_$i]
  attach $gate X $gated
  set out_buffer [add_cell $scan_port_buffer scan_out_buffer_$i $location]
  attach $out_buffer A $gated
  attach $out_buffer X $net
  lappend scan_out_gates $gate
}

# cells left without loads, back to the ties
set removed 0
while {[llength $unused]} {
  set inst [$layout findInst [lindex $unused 0]]
  set unused [lrange $unused 1 end]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set loaded 0
  set inputs {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        set loaded 1
      }
    } else {
      lappend inputs [$net getName]
    }
  }
  if {$loaded} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
      $term disconnect
      if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach name $inputs {
    set net [$layout findNet $name]
    if {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver ne ""} {
        lappend unused [[$driver getInst] getName]
      }
    }
  }
  incr removed
}
puts "cells behind the old scan_out ties removed: $removed"

# scan enable: the placer's repair tree, made of inverters, is replaced by a buffer tree,
# so that every SCE pin sees scan_en_int through buffers alone
set gate ""
foreach inst [$layout getInsts] {
  if {[master_of $inst] eq "sg13g2_slgcp_1" && [string match $scan_enable_gate [$inst getName]]} {
    set gate $inst
  }
}
set net [[$gate findITerm SCE] getNet]
set root $net
set inverted 0
while {1} {
  set driver [driver_of $net]
  set source [$driver getInst]
  if {![is_buffer $source] && ![is_inverter $source]} {
    break
  }
  if {[is_inverter $source]} {
    set inverted [expr {!$inverted}]
  }
  set net [[$source findITerm A] getNet]
  if {!$inverted} {
    set root $net
  }
}

set sinks {}
set cone {}
set pending [list [list $root 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_buffer $inst] || [is_inverter $inst]} {
      lappend cone $inst
      lappend pending [list [[$inst findITerm [expr {[is_buffer $inst] ? "X" : "Y"}]] getNet] \
        [expr {[is_inverter $inst] ? !$inverted : $inverted}]]
    } elseif {$inverted || [[$term getMTerm] getName] ne "SCE"} {
      error "stitch: scan_en_int reaches [master_of $inst] [$inst getName] [[$term getMTerm] getName]"
    } else {
      lappend sinks $term
    }
  }
}
foreach inst $cone {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
      $term disconnect
      if {$net ne $root && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
}
puts "scan enable: [llength $sinks] pins, [llength $cone] repair cells removed"

# groups of at most fanout loads, split across the longer side
proc cluster {items fanout} {
  set count [llength $items]
  if {$count <= $fanout} {
    return [list $items]
  }
  set xs [lsort -integer -index 0 $items]
  set ys [lsort -integer -index 1 $items]
  set width [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
  set height [expr {[lindex $ys end 1] - [lindex $ys 0 1]}]
  set sorted [expr {$width >= $height ? $xs : $ys}]
  set cut [expr {$fanout * int(ceil($count / double($fanout) / 2.0))}]
  concat [cluster [lrange $sorted 0 [expr {$cut - 1}]] $fanout] [cluster [lrange $sorted $cut end] $fanout]
}

set items {}
foreach term $sinks {
  lassign [center_of [$term getInst]] x y
  lappend items [list $x $y $term]
  $term disconnect
}
set level 0
set added 0
while {1} {
  set master [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]
  set groups [cluster $items $fanout_limit]
  set last [expr {[llength $groups] == 1}]
  set items {}
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 0]
      incr y [lindex $item 1]
    }
    set location [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    if {$last} {
      set location [center_of [[driver_of $root] getInst]]
    }
    set name scan_enable_${level}_$index
    set buffer [add_cell $master ${name}_buffer $location]
    set net [add_net $name]
    attach $buffer X $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    lappend items [concat $location [list [$buffer findITerm A]]]
    incr index
    incr added
  }
  incr level
  if {$last} {
    break
  }
}
[lindex $items 0 2] connect $root
puts "scan enable tree: $added buffers in $level levels"
foreach gate $scan_out_gates {
  attach $gate B $root
}

# supplies of the new cells and legal places
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage stitch
write_def $build/stitch/$block.def
write_verilog $build/stitch/$block.v

# chain definition, traced back from each scan_out through the scan data pins and written in shift order
set entries {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set scan_in "scan_in\[$i\]"
  set net [[$layout findBTerm "scan_out\[$i\]"] getNet]
  set cells {}
  set latches {}
  while {$scan_in ni [lmap port [$net getBTerms] {$port getName}]} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "stitch: chain $i stops at [$net getName], which has no driver"
    }
    set inst [$driver getInst]
    set name [string map {\\ {}} [$inst getName]]
    set master [master_of $inst]
    if {[string match {sg13g2_sdf*} $master]} {
      lappend cells $name
      set pin SCD
    } elseif {$master eq $lockup_latch} {
      lappend latches [list $name [llength $cells]]
      set pin D
    } elseif {[is_buffer $inst] || [$inst getName] eq "scan_out_gate_$i"} {
      set pin A
    } else {
      error "stitch: chain $i passes through $master [$inst getName]"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "stitch: $pin of [$inst getName] on chain $i is not connected"
    }
  }
  set cells [lreverse $cells]
  set length [llength $cells]
  set placed {}
  foreach latch [lreverse $latches] {
    lassign $latch name downstream
    set next [expr {$length - $downstream}]
    lappend placed "\{\"cell\": \"$name\", \"after\": \"[lindex $cells $next-1]\", \"before\": \"[lindex $cells $next]\"\}"
  }
  set fields [list "\"chain\": $i" "\"scan_in\": \"$scan_in\"" "\"scan_out\": \"scan_out\[$i\]\"" "\"length\": $length" \
    "\"lockup_latches\": \[[join $placed {, }]\]" "\"cells\": \[\"[join $cells {", "}]\"\]"]
  lappend entries "  \{[join $fields {, }]\}"
}
set definition [open $build/stitch/scan_chains.json w]
puts $definition "\{\"design\": \"$block\", \"chains\": \[\n[join $entries ",\n"]\n\]\}"
close $definition
