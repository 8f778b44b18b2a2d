set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)

source flow/$block/setup.tcl
source flow/$block/settings.tcl
source flow/lib/report.tcl

foreach lef $lef_files {
  read_lef $lef
}
foreach liberty $liberty_files {
  read_liberty $liberty
}
