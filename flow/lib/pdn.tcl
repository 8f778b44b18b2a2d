source flow/lib/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on Metal1, and straps over the whole core on TopMetal1 and TopMetal2, VDD and VSS alternating
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $strap_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps across the macros' upright Metal4 supply pins
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# tap points for the drop analysis: each rail's southmost and northmost TopMetal2 strap, as drawn, where
# the chip's straps cross it
set taps [open $build/floorplan/power_sources.txt w]
foreach name {VDD VSS} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"
          && [$wire yMax] - [$wire yMin] == round($top_strap_width * $dbu)} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if {[llength $straps] < 2} {
    error "pdn: $name has [llength $straps] TopMetal2 straps"
  }
  set straps [lsort -integer -index 1 $straps]
  foreach strap [list [lindex $straps 0] [lindex $straps end]] {
    lassign $strap x_low y_low x_high y_high
    foreach x $tap_columns {
      if {$x * $dbu <= $x_low || $x * $dbu >= $x_high} {
        error "pdn: tap column $x is off the $name strap"
      }
      puts $taps [format "%s TopMetal2 %.2f %.2f" $name $x [expr {($y_low + $y_high) / 2.0 / $dbu}]]
    }
  }
}
close $taps
