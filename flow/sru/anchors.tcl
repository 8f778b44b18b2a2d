# registers that hold or move one slice of the line are held in that slice's rows while the rest of the
# logic is placed around them, because the placer otherwise gathers the response places and the request
# and encoder registers into a few blocks of the west strip and runs their bits vertically

# a slice's band is the stretch of the west edge that its data pins take; the check strip's is its channel
proc slice_bands {} {
  set layout [ord::get_db_block]
  set dbu [$layout getDbUnitsPerMicron]
  set bands {}
  foreach bterm [$layout getBTerms] {
    if {![regexp {^(req_wdata|rsp_rdata)\[(\d+)\]$} [$bterm getName] -> - bit]} {
      continue
    }
    set y [expr {[[$bterm getBBox] yMin] / double($dbu)}]
    set strip [expr {$bit / 64}]
    if {[dict exists $bands $strip]} {
      lassign [dict get $bands $strip] low high
      dict set bands $strip [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
    } else {
      dict set bands $strip [list $y $y]
    }
  }
  set entries_top 0
  foreach inst [$layout getInsts] {
    set box [$inst getBBox]
    if {[string match *u_table* [$inst getName]] && [[$inst getMaster] isBlock]} {
      set entries_top [expr {max($entries_top, [$box yMax] / double($dbu))}]
    } elseif {[string match u_bank0.u_strip8.* [$inst getName]] && [[$inst getMaster] isBlock]} {
      set check_bottom [expr {[$box yMin] / double($dbu)}]
    }
  }
  dict set bands 8 [list $entries_top $check_bottom]
  return $bands
}

# pin edge of each strip's macros, and its direction into the channel
proc strip_edges {} {
  set layout [ord::get_db_block]
  set dbu [$layout getDbUnitsPerMicron]
  set edges {}
  foreach inst [$layout getInsts] {
    if {[regexp {u_bank(\d)\.u_strip(\d)\.u_sram\.u_macro} [$inst getName] -> bank strip]} {
      set box [$inst getBBox]
      if {[$inst getOrient] eq "R0"} {
        dict set edges $bank $strip [list [expr {[$box yMin] / double($dbu)}] -1 [$box xMin] [$box xMax]]
      } else {
        dict set edges $bank $strip [list [expr {[$box yMax] / double($dbu)}] 1 [$box xMin] [$box xMax]]
      }
    }
  }
  return $edges
}

proc anchor_slice_registers {} {
  global anchor_groups halo_pin
  set layout [ord::get_db_block]
  set dbu [$layout getDbUnitsPerMicron]
  set core_lx [expr {[[$layout getCoreArea] xMin] / double($dbu)}]
  set bands [slice_bands]
  set edges [strip_edges]

  set anchored {}
  foreach inst [$layout getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach {pattern zone offset kind} $anchor_groups {
      if {![regexp $pattern $name -> first second]} {
        continue
      }
      # the bit of the line that the register stands for, and its place in the response queue; the
      # syndromes belong to the middle row with the check strip
      set place ""
      switch $kind {
        bit {set bit $first}
        check {set bit [expr {512 + $first}]}
        place {lassign [list $first $second] place bit}
        symbol {set bit [expr {8 * $first + ($second eq "" ? 3 : $second % 8)}]}
      }
      set strip [expr {min($bit / 64, 8)}]
      if {$zone eq "west"} {
        # across the west strip by place, down the band by bit
        lassign [dict get $bands $strip] low high
        set y [expr {$high - (($bit % 64) + 0.5) * ($high - $low) / 64.0}]
        set x [expr {$core_lx + $offset + ($place eq "" ? 0 : 45.0 * $place)}]
      } elseif {[string match west? $zone]} {
        # in the channel at the west end of the bank's column, by bit
        lassign [dict get $edges [string index $zone end] $strip] edge direction x_low
        set x [expr {$x_low / double($dbu) + 10.0 + 6.0 * ($bit % 8)}]
        set y [expr {$edge + $direction * ($halo_pin + $offset + 4.0 * (($bit % 64) / 8))}]
      } else {
        # along the pin edge of the strip's macro in the bank's column
        lassign [dict get $edges $zone $strip] edge direction x_low x_high
        set x_low [expr {$x_low / double($dbu)}]
        set x_high [expr {$x_high / double($dbu)}]
        set x [expr {$x_low + 10.0 + (($bit % 64) + 0.5) * ($x_high - $x_low - 20.0) / 64.0}]
        set y [expr {$edge + $direction * ($halo_pin + $offset)}]
      }
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      lappend anchored $inst
      break
    }
  }
  puts "anchors: [llength $anchored] slice registers held in their rows"
  return $anchored
}

proc release_anchors {anchored} {
  foreach inst $anchored {
    $inst setPlacementStatus PLACED
  }
}

# a unit that the first placement spread over the die is drawn into its box: its registers keep their
# order from that placement, scaled into the box, and stay there through a second placement
proc compact_unit {pattern box} {
  set layout [ord::get_db_block]
  set dbu [$layout getDbUnitsPerMicron]
  set members {}
  foreach inst [$layout getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    error "compact_unit: no instance matches $pattern"
  }
  set xs [lmap inst $members {lindex [$inst getLocation] 0}]
  set ys [lmap inst $members {lindex [$inst getLocation] 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]
  lassign [lmap value $box {expr {round($value * $dbu)}}] box_x_low box_y_low box_x_high box_y_high
  foreach inst $members x $xs y $ys {
    set x [expr {$box_x_low + ($x - $x_low) * ($box_x_high - $box_x_low) / double($x_span)}]
    set y [expr {$box_y_low + ($y - $y_low) * ($box_y_high - $box_y_low) / double($y_span)}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus FIRM
  }
  puts [format "compacted: %d registers of %s from %.0f x %.0f um into %s" [llength $members] $pattern \
    [expr {$x_span / double($dbu)}] [expr {$y_span / double($dbu)}] $box]
  return $members
}

# the last gates of each strip's partial syndrome, which pass the sum to the next strip, sit at the west
# end of the strip's band, so that the sums run between the rows in the west strip for bank 0 and in the
# rows between the columns for bank 1
proc anchor_syndrome_chain {} {
  global halo_pin
  set layout [ord::get_db_block]
  set dbu [$layout getDbUnitsPerMicron]
  set edges [strip_edges]
  set anchored {}
  set counts {}
  foreach net [$layout getNets] {
    set driver ""
    set leaves 0
    foreach term [$net getITerms] {
      set name [[$term getInst] getName]
      if {[$term isOutputSignal] && [regexp {^u_bank(\d)\.u_strip(\d)\.u_partial/} $name -> bank strip]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    foreach term [$net getITerms] {
      if {![string match "u_bank$bank.u_strip$strip.u_partial/*" [[$term getInst] getName]]} {
        set leaves 1
      }
    }
    if {!$leaves} {
      continue
    }
    set index [expr {[dict exists $counts $bank$strip] ? [dict get $counts $bank$strip] : 0}]
    dict set counts $bank$strip [expr {$index + 1}]
    lassign [dict get $edges $bank $strip] edge direction x_low
    set x [expr {$x_low / double($dbu) + 10.0 + 6.0 * ($index % 8)}]
    set y [expr {$edge + $direction * ($halo_pin + 8.0 + 4.0 * ($index / 8))}]
    $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $driver setPlacementStatus FIRM
    lappend anchored $driver
  }
  puts "anchors: [llength $anchored] gates passing partial syndromes held at the west ends of their bands"
  return $anchored
}
