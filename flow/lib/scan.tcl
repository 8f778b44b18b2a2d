set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# flops that go on the chains, with their scan masters
proc scan_candidates {} {
  global scan_twins scan_exclude
  set kept {}
  foreach pin [all_registers -clock [get_clocks tck] -clock_pins] {
    dict set kept [get_full_name [$pin instance]] 1
  }
  set swaps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $kept $name]} {
      continue
    }
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend swaps $inst [dict get $scan_twins $master]
    }
  }
  return $swaps
}

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}
}

# standard-cell area once every candidate flop is a scan flop
proc scan_inserted_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  foreach {inst twin} [scan_candidates] {
    set area [expr {$area + [master_area [$db findMaster $twin]] - [master_area [$inst getMaster]]}]
  }
  return $area
}

# swap the flops and leave the chains open: scan data loops on each flop's own
# output until the chains are stitched after global placement
proc scan_swap {enable_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach {inst twin} [scan_candidates] {
    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
        dict set nets [[$term getMTerm] getName] $net
      }
    }

    # the scan twin has more pins, so it replaces the flop under the same name
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    [$scan findITerm SCD] connect [dict get $nets Q]
    incr count
  }
  return $count
}
