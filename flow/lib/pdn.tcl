source flow/lib/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

set core_box [[ord::get_db_block] getCoreArea]
set grid_lx [expr {[$core_box xMin] / double($dbu)}]
set grid_ly [expr {[$core_box yMin] / double($dbu)}]
set grid_width [expr {[$core_box dx] / double($dbu)}]
set grid_height [expr {[$core_box dy] / double($dbu)}]

# pairs of straps at a pitch, filling a stretch measured from the core's edge
proc add_straps {grid layer width pitch from to} {
  set count [expr {int(($to - $from) / $pitch)}]
  if {$count < 1} {
    return
  }
  set offset [expr {$from + ($to - $from - $count * $pitch) / 2.0 + ($pitch / 2.0 - $width) / 2.0}]
  add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -offset $offset -number_of_straps [expr {2 * $count}]
}

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# TopMetal1 trunks under the taps, VDD west of VSS, and straps between them
set from 0.0
foreach {center width} $power_trunks {
  set trunk [expr {$center - $grid_lx - $width - $trunk_spacing / 2.0}]
  add_straps core TopMetal1 $strap_width $strap_pitch $from [expr {$trunk - $strap_pitch / 4.0}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing $trunk_spacing \
    -pitch $grid_width -offset $trunk -number_of_straps 2
  set from [expr {$trunk + 2 * $width + $trunk_spacing + $strap_pitch / 4.0}]
}
add_straps core TopMetal1 $strap_width $strap_pitch $from $grid_width

# TopMetal2 straps, with wide ones along the north and south edges where the taps are
add_pdn_stripe -grid core -layer TopMetal2 -width $edge_strap_width -spacing $trunk_spacing \
  -pitch $grid_height -offset 0 -number_of_straps 2
add_straps core TopMetal2 $top_strap_width $top_strap_pitch \
  [expr {2 * $edge_strap_width + $trunk_spacing + $top_strap_pitch / 4.0}] \
  [expr {$grid_height - 2 * $edge_strap_width - $trunk_spacing - $top_strap_pitch / 4.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $edge_strap_width -spacing $trunk_spacing \
  -pitch $grid_height -offset [expr {$grid_height - 2 * $edge_strap_width - $trunk_spacing}] -number_of_straps 2

add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $strap_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps across the macros' upright Metal4 supply pins
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# tap points for the drop analysis: trunk centres on the edge straps
set taps [open $build/floorplan/power_sources.txt w]
foreach {center width} $power_trunks {
  set vdd_x [expr {$center - $trunk_spacing / 2.0 - $width / 2.0}]
  set vss_x [expr {$center + $trunk_spacing / 2.0 + $width / 2.0}]
  set south_vdd [expr {$grid_ly + $edge_strap_width / 2.0}]
  set south_vss [expr {$grid_ly + $edge_strap_width * 1.5 + $trunk_spacing}]
  set north_vss [expr {$grid_ly + $grid_height - $edge_strap_width / 2.0}]
  set north_vdd [expr {$grid_ly + $grid_height - $edge_strap_width * 1.5 - $trunk_spacing}]
  puts $taps [format "VDD TopMetal2 %.2f %.2f" $vdd_x $south_vdd]
  puts $taps [format "VDD TopMetal2 %.2f %.2f" $vdd_x $north_vdd]
  puts $taps [format "VSS TopMetal2 %.2f %.2f" $vss_x $south_vss]
  puts $taps [format "VSS TopMetal2 %.2f %.2f" $vss_x $north_vss]
}
close $taps
