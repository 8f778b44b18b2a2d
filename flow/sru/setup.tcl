set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# the flow platform's views, as sign-off reads them, and the kit's where the platform has none
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set liberty_files [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
  if {[file exists $platform/lef/$macro.lef]} {
    lappend lef_files $platform/lef/$macro.lef
    lappend liberty_files $platform/lib/${macro}_slow_1p08V_125C.lib
  } else {
    lappend lef_files $pdk/sg13g2_sram/lef/$macro.lef
    lappend liberty_files $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
}

set rc_file $platform/setRC.tcl

set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlygate4sd1_1 sg13g2_antennanp}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
