set top $env(SYNTH_TOP)
set netlist $env(SYNTH_NETLIST)
set reports [file dirname $netlist]
set pdk $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $env(SYNTH_THREADS)

# the flow platform's views as sign-off reads them, the kit's where it has none; macros last
read_liberty -dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*} \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  if {[file exists $platform/lef/$macro.lef]} {
    read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
    read_lef $platform/lef/$macro.lef
  } else {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_lef $pdk/sg13g2_sram/lef/$macro.lef
  }
}

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the parity terms of each slice stay whole, so that placement can keep them in their slice's rows
set_keep_hierarchy -in_place {sru_partial_syndrome sru_encoder_slice}

set parameters {}
foreach assignment $env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters -ignore_assertions {*}$env(SYNTH_FILES)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# inner stages guide the equivalence check and leave the netlist as it is
set stages {}
if {[info exists env(SYNTH_STAGES)] && $env(SYNTH_STAGES) ne ""} {
  set stages [list -stages $env(SYNTH_STAGES)]
}
synthesize {*}$stages
report_results > $reports/results.txt
report_results
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist $netlist
