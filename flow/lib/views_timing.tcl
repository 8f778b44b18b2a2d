set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set views $::env(FLOW_VIEWS)
source flow/$block/setup.tcl
set corner $::env(FLOW_VIEW_CORNER)

foreach lef $lef_files {
  read_lef $lef
}
define_corners $corner
foreach liberty [dict get $corner_liberty $corner] {
  read_liberty -corner $corner $liberty
}
read_db $::env(FLOW_FINAL_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)
read_spef $views/spef/${block}_$corner.spef

# clocks by the port at their root; a generated clock takes the clock port in its fanin
set clock_ports {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    dict set clock_ports [get_name $clock] [get_full_name [get_property $clock sources]]
  }
}
set clocks_of {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[dict exists $clock_ports $name]} {
    dict lappend clocks_of [dict get $clock_ports $name] $name
    continue
  }
  set roots {}
  foreach pin [get_fanin -to [get_property $clock sources] -startpoints_only] {
    set port [get_full_name $pin]
    if {$port in [dict values $clock_ports] && $port ni $roots} {
      lappend roots $port
    }
  }
  if {[llength $roots] != 1} {
    error "views: generated clock $name has the clock ports {$roots} in its fanin"
  }
  dict lappend clocks_of [lindex $roots 0] $name
}

# the worst path of each arc of the model, at both edges of the port
set report [open $::env(FLOW_VIEW_REPORT) w]
proc worst {title args} {
  global report
  if {[lsearch -exact $args {}] >= 0} {
    puts $report "== $title\nNo paths found."
    return
  }
  with_output_to_variable text [concat report_checks $args -format full -digits 5 -fields cap]
  puts $report "== $title"
  puts $report $text
}

proc clocks {related} {
  global clocks_of
  if {![dict exists $clocks_of $related]} {
    error "views: no clock has its root at $related"
  }
  dict get $clocks_of $related
}

set registers {}
proc registers {clock edge kind} {
  global registers
  if {![dict exists $registers $clock $edge $kind]} {
    dict set registers $clock $edge $kind [all_registers $edge $clock $kind]
  }
  dict get $registers $clock $edge $kind
}

# each clock of the root alone, because the worst slack over clocks of other periods need not be the
# worst figure of the arc
proc arc {port related type} {
  set edge [expr {[string match *falling* $type] ? "-fall_clock" : "-rise_clock"}]
  foreach data {rise fall} {
    switch -glob $type {
      setup_* - hold_* {
        set delay [expr {[string match setup_* $type] ? "max" : "min"}]
        foreach clock [clocks $related] {
          worst "$port $related $type $data $delay $clock" -${data}_from [get_ports $port] \
            -to [registers $clock $edge -data_pins] -path_delay $delay
        }
      }
      rising_edge - falling_edge {
        foreach delay {max min} {
          foreach clock [clocks $related] {
            worst "$port $related $type $data $delay $clock" -from [registers $clock $edge -clock_pins] \
              -${data}_to [get_ports $port] -path_delay $delay
          }
        }
      }
      combinational {
        foreach delay {max min} {
          worst "$port $related $type $data $delay" -from [get_ports $related] -${data}_to [get_ports $port] -path_delay $delay
        }
      }
      default {
        error "views: no comparison for $type arcs"
      }
    }
  }
}
source $::env(FLOW_VIEW_ARCS)
close $report
