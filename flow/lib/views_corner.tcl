set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set views $::env(FLOW_VIEWS)
source flow/$block/setup.tcl
source $::env(FLOW_HOOKS)
set corner $::env(FLOW_VIEW_CORNER)

# the flow times the slow and fast corners only; the typical views come from the platform and the kit
dict set corner_liberty typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $macros {
  dict lappend corner_liberty typical $pdk/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

# one corner a session, because a session with several gives every model the slow clock-to-output delays
foreach lef $lef_files {
  read_lef $lef
}
source flow/lib/lef_resistance.tcl
define_corners $corner
foreach liberty [dict get $corner_liberty $corner] {
  read_liberty -corner $corner $liberty
}
read_db $::env(FLOW_FINAL_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)
source $rc_file

# faults of the layout warn here instead of stopping the extraction, as in the final stage
extract_on_lef_resistance $platform/rcx_patterns.rules
write_spef $views/spef/${block}_$corner.spef

# the model is written from the parasitics as handed over, not from the extraction in memory
read_spef $views/spef/${block}_$corner.spef
write_timing_model -corner $corner -library_name ${block}_$corner $views/lib/${block}_$corner.lib
