# reset and constant trees: setup repair strings buffers and inverter pairs along a reset net, one level
# for each endpoint that it mends, until the tree is dozens of cells deep (44 in release 1.1), and it
# builds such trees behind tie cells too, where nothing is timed; both are taken down here, a reset net
# gets a tree of clustered buffers, and constants a tie cell for each cluster of loads

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^sg13g2_inv_} [[$inst getMaster] getName]
}

proc is_tie {inst} {
  regexp {^sg13g2_tie} [[$inst getMaster] getName]
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# the driver of a reset pin behind its repeaters, as the net that it drives; a port keeps its buffer
proc reset_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![is_repeater $inst] || [$inst isDoNotTouch]} {
      return $net
    }
    set input [[$inst findITerm A] getNet]
    if {[llength [$input getBTerms]]} {
      return $net
    }
    set net $input
  }
}

proc reset_roots {reset_pin min_loads} {
  set layout [ord::get_db_block]
  set counts {}
  foreach inst [$layout getInsts] {
    set term [$inst findITerm $reset_pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    set root [reset_root [$term getNet]]
    if {[net_driver $root] ne "NULL" && ![is_tie [[net_driver $root] getInst]]} {
      dict incr counts $root
    }
  }
  set roots {}
  dict for {net count} $counts {
    if {$count >= $min_loads} {
      lappend roots $net
    }
  }
  return $roots
}

# a port's buffer stays, as a load of the tree
proc drives_port {inst} {
  set out [output_term $inst]
  expr {$out ne "NULL" && [$out getNet] ne "NULL" && [llength [[$out getNet] getBTerms]]}
}

# the repeaters below a net, taken out, and its loads with their places and inversions on the way
proc strip_repeaters {root} {
  set repeaters {}
  set nets {}
  set loads {}
  set level [list [list $root 0]]
  while {[llength $level]} {
    set next {}
    foreach item $level {
      lassign $item net parity
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        if {[is_repeater $inst] && ![$inst isDoNotTouch] && ![drives_port $inst]} {
          lappend repeaters $inst
          set out [[output_term $inst] getNet]
          lappend nets $out
          lappend next [list $out [expr {$parity ^ [is_inverter $inst]}]]
        } else {
          lassign [$term getAvgXY] found x y
          if {!$found} {
            lassign [$inst getLocation] x y
          }
          lappend loads [list $x $y $term $parity]
        }
      }
    }
    set level $next
  }
  foreach load $loads {
    [lindex $load 2] disconnect
  }
  foreach inst $repeaters {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  return [list [llength $repeaters] $loads]
}

# groups of at most size items {x y ...}, split in halves across the wider side
proc cluster {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  concat [cluster [lrange $items 0 $half-1] $size] [cluster [lrange $items $half end] $size]
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

proc add_cell {master name x y} {
  set layout [ord::get_db_block]
  set cell [odb::dbInst_create $layout [[ord::get_db] findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# a tree of buffers from the root net to the loads {x y term}, clustered level by level
proc build_tree {root loads buffer fanout prefix} {
  set layout [ord::get_db_block]
  set items $loads
  set level 0
  set count 0
  while {[llength $items] > $fanout} {
    set next {}
    set index 0
    foreach group [cluster $items $fanout] {
      lassign [centroid $group] x y
      set name ${prefix}_${level}_$index
      set cell [add_cell $buffer $name $x $y]
      set net [odb::dbNet_create $layout ${name}_out]
      [output_term $cell] connect $net
      foreach item $group {
        [lindex $item 2] connect $net
      }
      lappend next [list $x $y [$cell findITerm A]]
      incr index
      incr count
    }
    set items $next
    incr level
  }
  foreach item $items {
    [lindex $item 2] connect $root
  }
  return $count
}

proc rebuild_reset_tree {root buffer inverter fanout} {
  set layout [ord::get_db_block]
  set driver [net_driver $root]
  lassign [strip_repeaters $root] removed loads
  set plain {}
  set inverted {}
  foreach load $loads {
    lassign $load x y term parity
    if {$parity} {
      lappend inverted [list $x $y $term]
    } else {
      lappend plain [list $x $y $term]
    }
  }
  set prefix reset_[$root getName]
  set added [build_tree $root $plain $buffer $fanout $prefix]
  if {[llength $inverted]} {
    set name ${prefix}_inverted
    lassign [[$driver getInst] getLocation] x y
    set cell [add_cell $inverter $name $x $y]
    [$cell findITerm A] connect $root
    set net [odb::dbNet_create $layout ${name}_out]
    [output_term $cell] connect $net
    incr added [build_tree $net $inverted $buffer $fanout ${prefix}_inverted]
  }
  puts "reset tree [$root getName]: $removed repeaters taken out, $added buffers for [llength $loads] loads"
}

# a tie cell whose loads lie behind repeaters gives way to one tie cell for each cluster of loads
proc rebuild_tie_tree {tie tie_high tie_low fanout} {
  set root [[output_term $tie] getNet]
  if {$root eq "NULL" || [llength [$root getBTerms]]} {
    return 0
  }
  set behind 0
  foreach term [$root getITerms] {
    if {[$term isInputSignal] && [is_repeater [$term getInst]] && ![drives_port [$term getInst]]} {
      set behind 1
    }
  }
  if {!$behind} {
    return 0
  }
  set tie_name [$tie getName]
  set value [expr {[[$tie getMaster] getName] eq [lindex $tie_high 0]}]
  lassign [strip_repeaters $root] removed loads
  set prefix tie_$tie_name
  set layout [ord::get_db_block]
  set index 0
  foreach constant {0 1} {
    set items {}
    foreach load $loads {
      lassign $load x y term parity
      if {($value ^ $parity) == $constant} {
        lappend items [list $x $y $term]
      }
    }
    set tie_cell [expr {$constant ? $tie_high : $tie_low}]
    foreach group [cluster $items $fanout] {
      if {![llength $group]} {
        continue
      }
      lassign [centroid $group] x y
      set name ${prefix}_$index
      set cell [add_cell [lindex $tie_cell 0] $name $x $y]
      set net [odb::dbNet_create $layout ${name}_out]
      [$cell findITerm [lindex $tie_cell 1]] connect $net
      foreach item $group {
        [lindex $item 2] connect $net
      }
      incr index
    }
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $root
  puts "constant tree $tie_name: $removed repeaters taken out, $index tie cells for [llength $loads] loads"
  return $index
}

proc rebuild_tie_trees {tie_high tie_low fanout} {
  set ties {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_tie $inst]} {
      lappend ties $inst
    }
  }
  set rebuilt 0
  foreach tie $ties {
    incr rebuilt [rebuild_tie_tree $tie $tie_high $tie_low $fanout]
  }
  return $rebuilt
}

# the nets of a reset tree, from its root through its repeaters
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      if {[$term isInputSignal] && [is_repeater [$term getInst]]} {
        set out [[output_term [$term getInst]] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

# every port stays, with its net, and every output port keeps a driver
proc check_ports {count} {
  set ports [[ord::get_db_block] getBTerms]
  if {[llength $ports] != $count} {
    error "[expr {$count - [llength $ports]}] of $count ports lost"
  }
  set lost {}
  foreach port $ports {
    set net [$port getNet]
    if {$net eq "NULL" || ([$port getIoType] eq "OUTPUT" && [net_driver $net] eq "NULL")} {
      lappend lost [$port getName]
    }
  }
  if {[llength $lost]} {
    error "ports without a net or driver: $lost"
  }
}
