set sru_mode flow
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]
source [file join $sdc_dir common.sdc]
source [file join $sdc_dir ports_core.sdc]
source [file join $sdc_dir ports_cfg.sdc]
source [file join $sdc_dir ports_tap.sdc]
source [file join $sdc_dir exceptions.sdc]

# test_mode
# scan_en and test_mode stay free here so that the shift paths get hold repair. test_mode is static
# and reaches the core without a synchronizer, so it is bounded like a crossing and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_tap.test_mode*] -to [get_clocks $synchronous_clocks]
set_false_path -hold -from [get_cells u_tap.test_mode*] -to [get_clocks $synchronous_clocks]
