set sru_mode shift
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]

# test controls
# test_mode comes from a TAP register and reaches the core and cfg domains without a synchronizer.
# it changes only with the block idle and scan_en low, so it is static and held at the register output.
set_case_analysis 1 [get_pins u_tap.test_mode*/Q]
# scan_en is high for the whole shift, but it is left free here so that its paths to the scan
# enables and to the cfg gate's test enable are timed against its input budget

source [file join $sdc_dir common.sdc]
source [file join $sdc_dir ports_core.sdc]
source [file join $sdc_dir ports_cfg.sdc]
source [file join $sdc_dir ports_tap.sdc]
source [file join $sdc_dir exceptions.sdc]
