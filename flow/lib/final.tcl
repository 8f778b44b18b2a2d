source flow/lib/setup.tcl
source flow/$block/settings_cts.tcl

read_db $::env(FLOW_FINAL_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $rc_file

source flow/lib/supplies.tcl

# timing on extracted wires
extract_for_timing $platform/rcx_patterns.rules
report_stage final
report_clock_skew > $build/final/skew.txt
drt::check_drc -output_file $build/final/drc.rpt
check_antennas -report_file $build/final/antenna.rpt

# clock arrival at every register and macro clock pin, at the slow corner
set arrivals [open $build/final/clock_arrivals.csv w]
puts $arrivals "pin,clock,arrival_ns"
foreach clock [all_clocks] {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  if {[get_name $clock] eq "clk_core"} {
    foreach pin [get_pins *.u_macro/A_CLK] {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach pin [dict values $sinks] {
    puts $arrivals [format "%s,%s,%.4f" [get_full_name $pin] [get_name $clock] [get_property $pin arrival_max_rise]]
  }
}
close $arrivals

# views for sign-off: the DEF before extraction, the netlist
write_def $build/final/$block.def
write_verilog $build/final/$block.v
