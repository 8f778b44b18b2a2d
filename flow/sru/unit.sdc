# one unit alone, its ports registered on the far side
create_clock -name clk_core -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0.0 -clock clk_core $data_inputs
set_output_delay 0.0 -clock clk_core [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 $data_inputs
set_load 0.01 [all_outputs]
