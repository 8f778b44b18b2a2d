source /opt/signoff/sdc.tcl

# in shift the cfg registers run on clk_core through the open gate
if {$sru_mode eq "shift"} {
  set cfg_clock clk_core
  set cfg_clock_period $core_period
} else {
  set cfg_clock clk_cfg
  set cfg_clock_period $cfg_period
}
set outside [at_mean_arrival $cfg_clock]

# axi4-lite, 7.2 ns of the 16 ns cycle outside
set budget [expr {45 * $cfg_clock_period / 100.0}]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
if {$sru_mode eq "shift"} {
  # the tester holds the AXI4-Lite inputs still during shift
  set_case_analysis 0 $axi_inputs
} else {
  set_input_delay {*}$outside -max $budget $axi_inputs
  set_input_delay {*}$outside -min 0.0 $axi_inputs
}
set_output_delay {*}$outside -max $budget $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# interrupt, 45%
set_output_delay {*}$outside -max $budget [get_ports irq]
set_output_delay {*}$outside -min 0.0 [get_ports irq]
