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

# two macro columns on the east side, with the spine between them
set east_x [snap_down [expr {$core_ux - $east_margin - $macro_width}] $site_width]
set west_x [snap_down [expr {$east_x - $spine_width - $macro_width}] $site_width]
set west_strip [expr {$west_x - $macro_halo - $core_lx}]
if {$west_strip < $min_west_strip} {
  error "floorplan: west strip of [format %.0f $west_strip] um is under $min_west_strip um"
}
set center_y [expr {($core_ly + $core_uy) / 2.0}]

# banks: bank 0 north in R0 and bank 1 south in MX, so that the pins on each
# macro's bottom edge face the channel on its side toward the center line
set macro_pitch [expr {$macro_height + $channel_width}]
dict for {bank strips} [data_macros] {
  dict for {strip name} $strips {
    if {$strip == 8} {
      set ring 4
      set x $east_x
    } else {
      set ring [expr {$strip / 2}]
      set x [expr {$strip % 2 ? $east_x : $west_x}]
    }
    if {$bank == 0} {
      set top [expr {$core_uy - $macro_halo - $ring * $macro_pitch}]
      set y [expr {$core_ly + [snap_down [expr {$top - $macro_height - $core_ly}] $row_height]}]
      set orientation R0
    } else {
      set bottom [expr {$core_ly + $macro_halo + $ring * $macro_pitch}]
      set y [expr {$core_ly + $row_height * ceil(($bottom - $core_ly) / $row_height - 1e-9)}]
      set orientation MX
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }
}

# tables and logs at the west end of the center band, pins facing the center line
dict for {bank roles} [entry_macros] {
  dict for {role name} $roles {
    set x [expr {$role eq "table" ? $west_x : $west_x + [snap $entry_width $site_width] + [snap $table_gap $site_width]}]
    if {$bank == 0} {
      set y [expr {$core_ly + $row_height * ceil(($center_y + $center_channel_width / 2.0 - $core_ly) / $row_height - 1e-9)}]
      set orientation R0
    } else {
      set top [expr {$center_y - $center_channel_width / 2.0}]
      set y [expr {$core_ly + [snap_down [expr {$top - $entry_height - $core_ly}] $row_height]}]
      set orientation MX
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }
}

foreach inst [$layout getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# keep-out around every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# the registers of each macro's strip stay in a band of rows along its pins, as
# deep as they need at channel_fill, so that the rest of the channel stays free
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
  set rows [expr {max(2, int(ceil($area / ($width * $channel_fill) / $row_height)))}]
  set near [expr {round($macro_halo * $dbu)}]
  set far [expr {round(($macro_halo + $rows * $row_height) * $dbu)}]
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

# pins: request, response and clock mid-west, configuration and status north over
# the configuration unit, test access and scan south under the TAP
place_pin -pin_name clk_core -layer $pin_layer_horizontal -location [list 0 $center_y] -force_to_die_boundary
edge_ports left [expr {$center_y - $port_stretch / 2}] [expr {$center_y + $port_stretch / 2}] \
  [lsearch -all -inline -not [dict get $pin_edges left] clk_core]
edge_ports top $core_lx [expr {$core_lx + $west_strip}] [dict get $pin_edges top]
edge_ports bottom $core_lx [expr {$core_lx + $west_strip}] [dict get $pin_edges bottom]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20

# power taps at a sixth, a half and five sixths of the width, on both edges
set tap_columns {}
foreach fraction {0.16667 0.5 0.83333} {
  lappend tap_columns [snap [expr {$fraction * $die_width}] $site_width]
}
