# figures of a stage; timing only once the cells are placed
proc report_stage {stage {timed 1}} {
  global build
  set folder $build/$stage
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  if {$timed} {
    report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 > $folder/setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $folder/hold_paths.txt
    report_checks -path_delay max -group_path_count 5000 -format end -digits 3 > $folder/setup_ends.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt
  }

  # utilization as the floorplan rule counts it: cells over the core outside the macros
  set cells 0
  set buffers 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      continue
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match sg13g2_buf_* [$master getName]]} {
        incr buffers
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set die [$block getDieArea]

  set figures [open $folder/figures.txt w]
  puts $figures "stage $stage"
  if {$timed} {
    puts $figures [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
    puts $figures [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
    puts $figures [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
  }
  puts $figures "cells $cells"
  puts $figures "buffers $buffers"
  puts $figures [format "cell_area_um2 %.0f" $cell_area]
  puts $figures [format "macro_area_um2 %.0f" $macro_area]
  puts $figures [format "die_um %.2f %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  puts $figures [format "core_um %.2f %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  puts $figures [format "utilization %.4f" [expr {$cell_area / ($core_area - $macro_area)}]]
  close $figures
  puts [read [open $folder/figures.txt]]
}
