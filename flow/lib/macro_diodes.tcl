# Antenna diodes at the SRAM macros, placed before global routing.
#
# A macro input leads to gates inside the macro behind a wire of the macro's own, which takes up to 41%
# of the antenna limit. A driver protects a net only from the metal layer that joins it, so a route that
# joins its driver on a high layer leaves the macro's gates with all the metal below: on release 1.7's
# layout the strict antenna deck read two macro inputs over the limit (run B0). So every macro input gets
# a diode beside its pin, whatever the route turns out to be: a new route moves the faults to other nets. An input held by a tie cell of its own
# gets that tie cell beside it instead, since the tie cell's output is a diffusion that joins the net
# there. The macros' outputs get none: their LEF gives each output pin the diffusion of its driver on
# the pin's own layer, Metal2, so the gates that they drive are protected from there on.
#
# Each diode goes on the free sites nearest its pin, so that no placed cell moves: legalizing diodes
# dropped among the placed cells moved 146,314 cells, half of them by 7 um or more, and put the diodes a
# median 84 um from their pins (run A1).
#
# macro_diodes MASTER PREFIX places the diodes (named PREFIX<n>, status PLACED) and moves the tie cells;
# the caller connects the supplies and checks the placement. It prints the counts and how far the
# diodes and tie cells lie from their pins, and returns the number of diodes placed.

namespace eval macro_diodes {
  variable rows {}
  variable row_orient {}
  variable site_x0 0
  variable site_y0 0
  variable site_w 0
  variable row_h 0
  variable regions {}
}

# free sites as one string a row, "0" free and "1" taken, on the rows' common site grid
proc macro_diodes::map_sites {layout} {
  variable rows
  variable row_orient
  variable site_x0
  variable site_y0
  variable site_w
  variable row_h
  set rows {}
  set row_orient {}
  set segments [$layout getRows]
  set first [lindex $segments 0]
  set site_w [[$first getSite] getWidth]
  set row_h [[$first getSite] getHeight]
  set die [$layout getDieArea]
  set site_x0 [expr {[[$layout getCoreArea] xMin]}]
  set site_y0 [expr {[[$layout getCoreArea] yMin]}]
  set columns [expr {([$die xMax] - $site_x0) / $site_w + 1}]
  set empty [string repeat 1 $columns]
  foreach row $segments {
    lassign [$row getOrigin] x y
    if {($x - $site_x0) % $site_w != 0 || ($y - $site_y0) % $row_h != 0} {
      error "macro_diodes: row [$row getName] is off the site grid"
    }
    set r [expr {($y - $site_y0) / $row_h}]
    if {![dict exists $rows $r]} {
      dict set rows $r $empty
      dict set row_orient $r [$row getOrient]
    }
    set s [expr {($x - $site_x0) / $site_w}]
    set n [$row getSiteCount]
    dict set rows $r [string replace [dict get $rows $r] $s [expr {$s + $n - 1}] [string repeat 0 $n]]
  }
  variable regions
  set regions {}
  foreach region [$layout getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] != 1} {
      error "macro_diodes: region [$region getName] has [llength $groups] groups"
    }
    foreach box [$region getBoundaries] {
      lappend regions [lindex $groups 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$layout getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      take $box
    }
  }
  foreach inst [$layout getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      take [$inst getBBox]
    }
  }
}

# marks the sites under a box as taken
proc macro_diodes::take {box} {
  variable rows
  variable site_x0
  variable site_y0
  variable site_w
  variable row_h
  set r0 [expr {int(floor(double([$box yMin] - $site_y0) / $row_h))}]
  set r1 [expr {int(ceil(double([$box yMax] - $site_y0) / $row_h)) - 1}]
  set s0 [expr {int(floor(double([$box xMin] - $site_x0) / $site_w))}]
  set s1 [expr {int(ceil(double([$box xMax] - $site_x0) / $site_w)) - 1}]
  for {set r $r0} {$r <= $r1} {incr r} {
    if {[dict exists $rows $r]} {
      set line [dict get $rows $r]
      set a [expr {max($s0, 0)}]
      set b [expr {min($s1, [string length $line] - 1)}]
      if {$b >= $a} {
        dict set rows $r [string replace $line $a $b [string repeat 1 [expr {$b - $a + 1}]]]
      }
    }
  }
}

# the free run of SITES sites nearest to (x, y), taken; returns {x y orient distance}
proc macro_diodes::claim {x y sites} {
  variable rows
  variable row_orient
  variable site_x0
  variable site_y0
  variable site_w
  variable row_h
  set free [string repeat 0 $sites]
  set tr [expr {double($y - $site_y0) / $row_h}]
  set ts [expr {double($x - $site_x0) / $site_w - $sites / 2.0}]
  set best {}
  set best_cost inf
  set r_mid [expr {int(floor($tr))}]
  for {set d 0} {$d < 2000} {incr d} {
    set dy_min [expr {max(0.0, $d - 1) * $row_h}]
    if {$dy_min >= $best_cost} {
      break
    }
    foreach r [lsort -unique [list [expr {$r_mid - $d}] [expr {$r_mid + $d + 1}] [expr {$r_mid + $d}] [expr {$r_mid - $d + 1}]]] {
      if {![dict exists $rows $r]} {
        continue
      }
      set line [dict get $rows $r]
      set start [expr {max(0, int(round($ts)))}]
      set ahead [string first $free $line $start]
      set behind [string last $free $line [expr {min([string length $line] - 1, $start + $sites - 1)}]]
      foreach s [list $ahead $behind] {
        if {$s < 0} {
          continue
        }
        set cost [expr {abs($s - $ts) * $site_w + abs($r - $tr) * $row_h}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $r $s]
        }
      }
    }
  }
  if {$best eq ""} {
    error "macro_diodes: no free sites near ($x, $y)"
  }
  lassign $best r s
  set line [dict get $rows $r]
  dict set rows $r [string replace $line $s [expr {$s + $sites - 1}] [string repeat 1 $sites]]
  return [list [expr {$site_x0 + $s * $site_w}] [expr {$site_y0 + $r * $row_h}] [dict get $row_orient $r] $best_cost]
}

# the group whose region holds the box wholly, "" for none, or "part" where a region holds part of it
proc macro_diodes::region_of {xlo ylo xhi yhi} {
  variable regions
  foreach {group rxlo rylo rxhi ryhi} $regions {
    if {$xlo >= $rxlo && $xhi <= $rxhi && $ylo >= $rylo && $yhi <= $ryhi} {
      return $group
    }
    if {$xlo < $rxhi && $xhi > $rxlo && $ylo < $ryhi && $yhi > $rylo} {
      return part
    }
  }
  return ""
}

# puts a cell on the free sites nearest (x, y); the legalizer keeps a region's sites for its group's
# members, so a cell that falls wholly inside a strip's band joins that strip's group, and one across a
# band's edge is placed again; returns the distance moved from (x, y)
proc macro_diodes::settle {cell x y} {
  variable site_w
  set master [$cell getMaster]
  set sites [expr {[$master getWidth] / $site_w}]
  set width [$master getWidth]
  set height [$master getHeight]
  while {1} {
    lassign [claim $x $y $sites] px py orient cost
    set group [region_of $px $py [expr {$px + $width}] [expr {$py + $height}]]
    if {$group ne "part"} {
      break
    }
  }
  set old [$cell getGroup]
  if {$old ne "NULL" && $old ne $group} {
    $old removeInst $cell
  }
  $cell setOrient $orient
  $cell setLocation $px $py
  $cell setPlacementStatus PLACED
  if {$group ne "" && $old ne $group} {
    $group addInst $cell
  }
  return $cost
}

# a new diode beside the pin at (x, y), joined to its net
proc macro_diodes::place {layout master name net x y} {
  set inst [odb::dbInst_create $layout $master $name]
  set cost [settle $inst $x $y]
  set pin [$inst findITerm A]
  if {$pin eq "NULL"} {
    error "macro_diodes: [$master getName] has no pin A"
  }
  $pin connect $net
  return $cost
}

# the tie cell that alone drives a net with this one load, or ""
proc macro_diodes::lone_tie {net} {
  set terms [$net getITerms]
  if {[llength $terms] != 2 || [llength [$net getBTerms]] != 0} {
    return ""
  }
  foreach term $terms {
    set cell [$term getInst]
    if {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
      return $cell
    }
  }
  return ""
}

proc macro_diodes {master_name prefix} {
  set db [ord::get_db]
  set layout [ord::get_db_block]
  set dbu [$layout getDbUnitsPerMicron]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "macro_diodes: no master $master_name"
  }
  macro_diodes::map_sites $layout
  set diodes 0
  set ties 0
  set distances {}
  foreach macro [$layout getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach term [$macro getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$term getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set place [$term getAvgXY]
      if {[lindex $place 0] == 0} {
        error "macro_diodes: [$macro getName]/[[$term getMTerm] getName] has no pin shape"
      }
      lassign $place ok x y
      set tie [macro_diodes::lone_tie $net]
      if {$tie ne ""} {
        # the tie cell's output is itself a driver's diffusion: beside the pin it serves as the diode
        lappend distances [macro_diodes::settle $tie $x $y]
        incr ties
      } else {
        lappend distances [macro_diodes::place $layout $master $prefix$diodes $net $x $y]
        incr diodes
      }
    }
  }
  set distances [lsort -real $distances]
  set n [llength $distances]
  if {$n > 0} {
    puts [format "macro diodes: %d diodes at macro inputs, %d tie cells moved to the macro inputs that they hold; from the pin median %.1f um, 90%% within %.1f um, farthest %.1f um" \
      $diodes $ties [expr {[lindex $distances [expr {$n / 2}]] / $dbu}] \
      [expr {[lindex $distances [expr {int($n * 0.9)}]] / $dbu}] [expr {[lindex $distances end] / $dbu}]]
  }
  return $diodes
}
