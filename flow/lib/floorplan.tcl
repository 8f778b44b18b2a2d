source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $block
read_sdc $::env(FLOW_SDC)
source $rc_file
set_dont_use $dont_use_cells

# outline, scan flops, macros, keep-outs and pins of the block
source flow/$block/floorplan.tcl

source flow/lib/pdn.tcl

report_stage floorplan 0
write_def $build/floorplan/$block.def
