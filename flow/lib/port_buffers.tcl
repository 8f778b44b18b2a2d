# setup repair may take an input port's buffer out where the port's budget is tight (tdi in release 1.1),
# and sign-off wants a buffer between every switching port and the logic, so the port gets one back
proc restore_port_buffers {buffer_cell} {
  set layout [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set restored {}
  foreach port [$layout getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || $name in $clock_ports} {
      continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
      continue
    }
    if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set pins {}
    foreach term $loads {
      lappend pins [get_pins [string map {: /} [$term getName]]]
    }
    set box [$port getBBox]
    set dbu [$layout getDbUnitsPerMicron]
    set core [$layout getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    set base port_buffer_[regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
      -buffer_name $base -net_name $base
    lappend restored $name
  }
  puts "port buffers restored: [llength $restored] $restored"
}
