# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# uncertainty, setup 3% of the period
set_clock_uncertainty -setup [expr {3 * $core_period / 100.0}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {"clk_cfg" in $synchronous_clocks} {
  set_clock_uncertainty -setup [expr {3 * $cfg_period / 100.0}] [get_clocks clk_cfg]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]
}
set_clock_uncertainty -setup [expr {3 * $tck_period / 100.0}] [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# drivers of the inputs that the mode times
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core tck}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {por_n rst_core_n rst_cfg_n trst_n tms tdi}]
if {$sru_mode ne "shift"} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports -filter "direction == input" {req_* rsp_* s_axi_*}]
}
if {$sru_mode in {shift flow}} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports -filter "direction == input" scan_*]
}

# output loads in pF
set_load 0.020 [get_ports -filter "direction == output" {req_* rsp_*}]
set_load 0.010 [get_ports -filter "direction == output" {s_axi_* irq sts_* cfg_phase tdo tdo_en}]
if {$sru_mode in {shift capture flow}} {
  set_load 0.010 [get_ports scan_out*]
}
