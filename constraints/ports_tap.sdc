source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tck]

# tms and tdi are sampled on the rising edge of tck
# tdo and tdo_en change on the falling edge and are sampled outside on the next rising edge
set budget [expr {40 * $tck_period / 100.0}]
set_input_delay {*}$outside -max $budget [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max $budget [get_ports {tdo tdo_en}]
set_output_delay {*}$outside -min 0.0 [get_ports {tdo tdo_en}]
