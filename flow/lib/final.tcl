source flow/lib/setup.tcl
source flow/$block/settings_cts.tcl

read_db $::env(FLOW_FINAL_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $rc_file

source flow/lib/supplies.tcl

# timing on extracted wires
extract_on_lef_resistance $platform/rcx_patterns.rules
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

# a name with text after a bracket (the port buffers made behind the clock tree, port_buffer_req_addr[9]11603)
# is escaped apart in the netlist and in extracted parasitics, which then miss its nets (run 1.4), so
# its brackets become underscores
set layout [ord::get_db_block]
set renamed 0
foreach object [concat [$layout getInsts] [$layout getNets]] {
  set name [$object getName]
  if {[regexp {\][0-9A-Za-z_]} $name]} {
    $object rename [string map {[ _ ] _} $name]
    incr renamed
  }
}
puts "names with text after a bracket renamed: $renamed"

# views for sign-off: the DEF before extraction, the netlist
write_def $build/final/$block.def
write_verilog $build/final/$block.v

# the hand-off views are written from this database, with the same names
write_db $build/final/$block.odb
