set sru_mode bist
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]

# test controls
# test_mode comes from a TAP register and reaches the core and cfg domains without a synchronizer.
# it changes only with the block idle and scan_en low, so it is static and held at the register output.
set_case_analysis 0 [get_pins u_tap.test_mode*/Q]
# scan_en is held low during BIST
set_case_analysis 0 [get_ports scan_en]

# every macro runs from its BIST port
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set_case_analysis 1 [get_pins -of_objects $macros -filter "name == A_BIST_EN"]

source [file join $sdc_dir common.sdc]
source [file join $sdc_dir ports_core.sdc]
source [file join $sdc_dir ports_cfg.sdc]
source [file join $sdc_dir ports_tap.sdc]
source [file join $sdc_dir exceptions.sdc]
