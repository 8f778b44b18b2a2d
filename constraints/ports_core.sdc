source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# request and response, 65% of the period outside
set budget [expr {65 * $core_period / 100.0}]
set request_inputs [get_ports -filter "direction == input" {req_* rsp_*}]
set response_outputs [get_ports -filter "direction == output" {req_* rsp_*}]
if {$sru_mode eq "shift"} {
  # the tester holds the request inputs still during shift
  set_case_analysis 0 $request_inputs
} else {
  set_input_delay {*}$outside -max $budget $request_inputs
  set_input_delay {*}$outside -min 0.0 $request_inputs
}
set_output_delay {*}$outside -max $budget $response_outputs
set_output_delay {*}$outside -min 0.0 $response_outputs

# status, 45%
set budget [expr {45 * $core_period / 100.0}]
set status_outputs [get_ports {sts_* cfg_phase}]
set_output_delay {*}$outside -max $budget $status_outputs
set_output_delay {*}$outside -min 0.0 $status_outputs

# scan, 40%
set budget [expr {40 * $core_period / 100.0}]
set scan_inputs [get_ports -filter "direction == input" scan_*]
set scan_outputs [get_ports scan_out*]
if {$sru_mode in {shift flow}} {
  set_input_delay {*}$outside -max $budget $scan_inputs
  set_input_delay {*}$outside -min 0.0 $scan_inputs
} else {
  # the tester holds scan_in still outside shift, where no chain head selects it
  set_case_analysis 0 [get_ports scan_in*]
}
if {$sru_mode in {shift capture flow}} {
  set_output_delay {*}$outside -max $budget $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
}
