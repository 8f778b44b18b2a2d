source flow/lib/setup.tcl
set views $::env(FLOW_VIEWS)

read_db $::env(FLOW_FINAL_INPUT)
source flow/lib/supplies.tcl

# abstract with pins, obstructions and the grid's supply pins
write_abstract_lef -bloat_occupied_layers $views/$block.lef

# netlist with supply connections for the chip's LVS
write_verilog -include_pwr_gnd $views/${block}_pwr.v
