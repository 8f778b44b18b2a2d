# clk_core
# scan shift runs at 20 MHz from the tester
if {$sru_mode eq "shift"} {
  set core_period 50.0
} else {
  set core_period 8.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_cfg
# in shift the gate is held open by its test enable, so the cfg registers run on clk_core itself
if {$sru_mode eq "shift"} {
  set synchronous_clocks {clk_core}
} else {
  set cfg_period [expr {2 * $core_period}]
  # the gate passes every second clk_core pulse, so clk_cfg is defined at the gate cell's output
  create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} [get_pins u_clocks.u_cfg_gate.u_cell/GCLK]
  set synchronous_clocks {clk_core clk_cfg}
}

# tck
set tck_period 50.0
create_clock -name tck -period $tck_period [get_ports tck]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
