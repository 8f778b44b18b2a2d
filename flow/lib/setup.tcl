set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)

source flow/$block/setup.tcl
source flow/$block/settings.tcl
source flow/lib/report.tcl
source $::env(FLOW_HOOKS)

foreach lef $lef_files {
  read_lef $lef
}

source flow/lib/lef_resistance.tcl
# stages from the clock tree on time and repair the slow and fast corners together
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
  define_corners {*}$::env(FLOW_CORNERS)
  foreach corner $::env(FLOW_CORNERS) {
    foreach liberty [dict get $corner_liberty $corner] {
      read_liberty -corner $corner $liberty
    }
  }
} else {
  foreach liberty $liberty_files {
    read_liberty $liberty
  }
}
