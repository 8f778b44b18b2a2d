set db [ord::get_db]
set layout [ord::get_db_block]
set dbu [$layout getDbUnitsPerMicron]
set site [[$db findMaster sg13g2_inv_1] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

proc size_of {master_name} {
  global db dbu
  set master [$db findMaster $master_name]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

# macros by master, indexed by the numbers in their names
proc data_macros {} {
  global data_macro layout
  set found {}
  foreach inst [$layout getInsts] {
    if {[[$inst getMaster] getName] ne $data_macro} {
      continue
    }
    set name [$inst getName]
    if {![regexp {bank(\d+)} $name -> bank] || ![regexp {strip(\d+)} $name -> strip]} {
      error "data macro $name has no bank and strip index"
    }
    dict set found $bank $strip $name
  }
  return $found
}

proc entry_macros {} {
  global entry_macro layout
  set found {}
  foreach inst [$layout getInsts] {
    if {[[$inst getMaster] getName] ne $entry_macro} {
      continue
    }
    set name [$inst getName]
    if {![regexp {^[^.]*?(\d+)\.} $name -> bank]} {
      error "table or log macro $name has no bank index"
    }
    set role [expr {[string match *table* $name] ? "table" : "log"}]
    dict set found $bank $role $name
  }
  return $found
}

lassign [size_of $data_macro] macro_width macro_height
lassign [size_of $entry_macro] entry_width entry_height

# outline from the utilization rule
set macro_area 0.0
foreach inst [$layout getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
  }
}
set cell_area [scan_inserted_area]
set core_target [expr {$cell_area / $utilization + $macro_area}]

# die height is aspect_ratio times its width, and the core sits inside it by the
# margins, which keep the rows and tracks on their grids
set a $aspect_ratio
set mx $core_margin_x
set my $core_margin_y
set b [expr {2*$my + 2*$a*$mx}]
set die_width [expr {($b + sqrt($b*$b - 4*$a*(4*$mx*$my - $core_target))) / (2*$a)}]
set core_width [snap [expr {$die_width - 2*$mx}] $site_width]
set core_height [snap [expr {$a*$die_width - 2*$my}] $row_height]
# the outline frozen with the RTL stays when later changes move the cell area
if {[info exists frozen_die]} {
  set core_width [snap [expr {[lindex $frozen_die 0] - 2*$mx}] $site_width]
  set core_height [snap [expr {[lindex $frozen_die 1] - 2*$my}] $row_height]
}
set die_width [expr {$core_width + 2*$mx}]
set die_height [expr {$core_height + 2*$my}]
set core_lx $mx
set core_ly $my
set core_ux [expr {$mx + $core_width}]
set core_uy [expr {$my + $core_height}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um (%.3f mm2)" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width*$die_height/1e6}]]
if {$die_width * $die_height > $max_die_area} {
  puts "WARNING: the die exceeds [expr {$max_die_area/1e6}] mm2 at [expr {$utilization*100}]% utilization; the netlist must shrink"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site [$site getName]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# internal scan enable, as the clock gate of clk_cfg gets it
set scan_enable_net {}
foreach inst [$layout getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match $scan_enable_gate [$inst getName]]} {
    set scan_enable_net [[$inst findITerm SCE] getNet]
  }
}
if {$scan_enable_net eq "" || $scan_enable_net eq "NULL"} {
  error "floorplan: no clock gate $scan_enable_gate with a test enable"
}

# scan flops in place of plain ones, before any instance is placed or grouped
puts "scan flops swapped: [scan_swap $scan_enable_net]"

# slice rows: strip k of both banks in one macro row, bank 0 in the west column and bank 1 in
# the east column at the core's east edge; pairs of rows face their pin edges across a channel
set east_x [snap_down [expr {$core_ux - $halo_back - $macro_width}] $site_width]
set west_x [snap_down [expr {$east_x - 2 * $halo_back - $column_gap - $macro_width}] $site_width]
set west_strip [expr {$west_x - $halo_back - $core_lx}]
if {$west_strip < $min_west_strip} {
  error "floorplan: west strip of [format %.0f $west_strip] um is under $min_west_strip um"
}

# row heights north to south, and the channel that the free height leaves each pair
set row_heights {}
foreach row $slice_rows {
  lappend row_heights [expr {$row eq "entries" ? $entry_height : $macro_height}]
}
set fixed [expr {2 * $halo_back + [tcl::mathop::+ {*}$row_heights]}]
set pairs [expr {[llength $slice_rows] / 2}]
for {set pair 1} {$pair < $pairs} {incr pair} {
  set below [lindex $slice_rows [expr {2 * $pair - 1}]]
  set fixed [expr {$fixed + ($below eq "entries" ? $entry_seam : 2 * $halo_back)}]
}
# each row's snap to the row grid can take up to a row height
set channel [expr {($core_uy - $core_ly - $fixed - [llength $slice_rows] * $row_height) / $pairs}]
puts [format "slice rows: %d pairs, channels of %.1f um between pin edges" $pairs $channel]

# each row's macros, north to south, on the row grid
set data [data_macros]
set entries [entry_macros]
set top [expr {$core_uy - $halo_back}]
set row_spans {}
for {set index 0} {$index < [llength $slice_rows]} {incr index} {
  set row [lindex $slice_rows $index]
  set height [lindex $row_heights $index]
  set orientation [lindex {R0 MX} [expr {$index % 2}]]
  set y [expr {$core_ly + [snap_down [expr {$top - $height - $core_ly}] $row_height]}]
  dict set row_spans $row [list $y [expr {$y + $height}] $orientation]
  if {$row eq "entries"} {
    # bank 1's pair against the east edge, bank 0's pair west of it over the west strip
    set x [expr {$core_ux - $halo_back}]
    foreach {bank role} {1 log 1 table 0 log 0 table} {
      set x [snap_down [expr {$x - $entry_width}] $site_width]
      place_macro -macro_name [dict get $entries $bank $role] -location [list $x $y] -orientation $orientation -exact
      set x [expr {$x - 2 * $halo_back - ($bank == 1 && $role eq "table" ? $entry_slot : 0)}]
    }
  } else {
    set strip [string range $row 5 end]
    place_macro -macro_name [dict get $data 0 $strip] -location [list $west_x $y] -orientation $orientation -exact
    place_macro -macro_name [dict get $data 1 $strip] -location [list $east_x $y] -orientation $orientation -exact
  }
  if {$orientation eq "R0"} {
    set top [expr {$y - $channel}]
  } else {
    set top [expr {$y - ($row eq "entries" ? $entry_seam : 2 * $halo_back)}]
  }
}
set bottom_margin [expr {[lindex [dict get $row_spans [lindex $slice_rows end]] 0] - $core_ly}]
if {$bottom_margin < $halo_back} {
  error "floorplan: the last row ends [format %.1f $bottom_margin] um above the core edge"
}
puts [format "slice rows: %.1f um left under the last row" $bottom_margin]

foreach inst [$layout getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# keep-out around every macro, deeper on the pin edge so that the router reaches the pins from the channel
cut_rows -halo_width_x $halo_back -halo_width_y $halo_back
foreach inst [$layout getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set near [expr {round($halo_back * $dbu)}]
  set far [expr {round($halo_pin * $dbu)}]
  set x_low [expr {[$box xMin] - $near}]
  set x_high [expr {[$box xMax] + $near}]
  if {[$inst getOrient] eq "R0"} {
    odb::dbBlockage_create $layout $x_low [expr {[$box yMin] - $far}] $x_high [$box yMin]
  } else {
    odb::dbBlockage_create $layout $x_low [$box yMax] $x_high [expr {[$box yMax] + $far}]
  }
}

# no cells in the rows left under the last row and over the first row beside the columns, which the wires
# could reach only round the macros' ends
foreach {low high} [list $core_ly [lindex [dict get $row_spans [lindex $slice_rows end]] 0] \
    [lindex [dict get $row_spans [lindex $slice_rows 0]] 1] $core_uy] {
  if {$high > $low} {
    odb::dbBlockage_create $layout [expr {round(($west_x - $halo_back) * $dbu)}] [expr {round($low * $dbu)}] \
      [expr {round($core_ux * $dbu)}] [expr {round($high * $dbu)}]
  }
}

# the rows between the columns take repair buffers only, since the placer would otherwise fill them
# with logic that the vertical wires of bank 1 then have to pass
set gap_blockage [odb::dbBlockage_create $layout [expr {round(($west_x + $macro_width + $halo_back) * $dbu)}] \
  [expr {round($core_ly * $dbu)}] [expr {round(($east_x - $halo_back) * $dbu)}] [expr {round($core_uy * $dbu)}]]
$gap_blockage setSoft

# the slot through the table and log row and the seam under it, where the gap's signals turn west into
# the slot, take repair buffers only as well: the placer had filled the slot with 386 cells, 236 of them
# logic, and the router's violations gathered there (release 1.3: 1,265 of 1,776 in the gap and the slot);
# with the slot kept for buffers the routing stage left 597 violations against 2,459 (runs X13 and X12)
set slot_west [expr {[[[$layout findInst [dict get $entries 0 log]] getBBox] xMax] / double($dbu) + $halo_back}]
lassign [dict get $row_spans entries] entries_low entries_high
set slot_blockage [odb::dbBlockage_create $layout [expr {round($slot_west * $dbu)}] \
  [expr {round(($entries_low - $entry_seam) * $dbu)}] [expr {round(($east_x - $halo_back) * $dbu)}] \
  [expr {round($entries_high * $dbu)}]]
$slot_blockage setSoft

# each strip's own registers in a band along its macro's pins, filled to strip_band_fill
if {$strip_band_fill > 0} {
  set members {}
  foreach inst [$layout getInsts] {
    set strip [join [lrange [split [$inst getName] .] 0 1] .]
    if {![[$inst getMaster] isBlock]} {
      dict lappend members $strip $inst
    }
  }
  foreach macro [$layout getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set strip [regsub {\.u_sram\.u_macro$} [$macro getName] ""]
    set area 0.0
    foreach inst [dict get $members $strip] {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    set box [$macro getBBox]
    set width [expr {[$box dx] / double($dbu)}]
    set rows [expr {max(2, int(ceil($area / ($width * $strip_band_fill) / $row_height)))}]
    set near [expr {round($halo_pin * $dbu)}]
    set far [expr {round(($halo_pin + $rows * $row_height) * $dbu)}]
    if {[$macro getOrient] eq "R0"} {
      set band [list [$box xMin] [expr {[$box yMin] - $far}] [$box xMax] [expr {[$box yMin] - $near}]]
    } else {
      set band [list [$box xMin] [expr {[$box yMax] + $near}] [$box xMax] [expr {[$box yMax] + $far}]]
    }
    set region [odb::dbRegion_create $layout $strip]
    odb::dbBox_create $region {*}$band
    set group [odb::dbGroup_create $region $strip]
    foreach inst [dict get $members $strip] {
      $group addInst $inst
    }
  }
}

# west-edge pins by slice: request and response data bits 64k to 64k+63 in bit order over the
# height of strip k's row and the near half of its channel, north to south
set pin_pitch [expr {2 * $track_pitch_y}]
foreach row $slice_rows {
  if {![regexp {^strip([0-7])$} $row -> slice]} {
    continue
  }
  lassign [dict get $row_spans $row] y_low y_high orientation
  if {$orientation eq "R0"} {
    set y_low [expr {$y_low - $channel / 2.0}]
  } else {
    set y_high [expr {$y_high + $channel / 2.0}]
  }
  set step [expr {($y_high - $y_low) / 128.0}]
  set y [expr {$y_high - $step / 2.0}]
  for {set bit [expr {64 * $slice}]} {$bit < 64 * ($slice + 1)} {incr bit} {
    foreach port [list req_wdata\[$bit\] rsp_rdata\[$bit\]] {
      place_pin -pin_name $port -layer $pin_layer_horizontal -pin_size $pin_size \
        -location [list 0 [snap $y $track_pitch_y]] -force_to_die_boundary
      set y [expr {$y - $step}]
    }
  }
}

# control pins of both ports, the core clock and resets at mid-height, beside the middle channel
lassign [dict get $row_spans entries] entries_low entries_high
lassign [dict get $row_spans strip8] check_low check_high
set center_y [snap [expr {($entries_high + $check_low) / 2.0}] $track_pitch_y]
place_pin -pin_name clk_core -layer $pin_layer_horizontal -pin_size $pin_size -location [list 0 $center_y] -force_to_die_boundary
set control {}
foreach port [port_names [dict get $pin_edges left]] {
  if {$port ne "clk_core" && ![string match req_wdata* $port] && ![string match rsp_rdata* $port]} {
    lappend control $port
  }
}
set_io_pin_constraint -pin_names $control -region left:[format %.2f $entries_low]-[format %.2f $check_high]
edge_ports top $core_lx [expr {$core_lx + $west_strip}] [dict get $pin_edges top]
edge_ports bottom $core_lx [expr {$core_lx + $west_strip}] [dict get $pin_edges bottom]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20

# power taps at a sixth, a half and five sixths of the width, on both edges
set tap_columns {}
foreach fraction {0.16667 0.5 0.83333} {
  lappend tap_columns [snap [expr {$fraction * $die_width}] $site_width]
}
