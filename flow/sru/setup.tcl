set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# standard cells from the flow platform, SRAMs from the kit
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set corner_liberty [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
set macro_conditions {slow slow_1p08V_125C fast fast_1p32V_m55C}

# the kit's SRAM views: the flow platform's Liberty of the 512x64 macro gives A_DOUT a load limit of
# 6.4e-14 pF where the kit's gives 0.064 pF, and is otherwise the same
foreach macro $macros {
  lappend lef_files $pdk/sg13g2_sram/lef/$macro.lef
  dict for {corner condition} $macro_conditions {
    dict lappend corner_liberty $corner $pdk/sg13g2_sram/lib/${macro}_$condition.lib
  }
}
set liberty_files [dict get $corner_liberty slow]

set rc_file $platform/setRC.tcl

set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlygate4sd1_1 sg13g2_antennanp}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
