# floorplan
set utilization 0.62
set aspect_ratio 1.30
set max_die_area 7000000.0
# outline at RTL freeze, from the 62% rule on the netlist of that day
set frozen_die {2271.84 2952.18}
set core_margin_x 10.08
set core_margin_y 11.34
# keep-outs: deeper on the macros' pin edges, where the router reaches the pins
set halo_pin 10.0
set halo_back 5.0
set macro_halo $halo_back
# slice rows north to south, the seam under the table and log row, and the rows between the columns
set slice_rows {strip0 strip1 strip2 strip3 strip8 entries strip4 strip5 strip6 strip7}
set entry_seam 20.0
# the gap between the columns runs on through the table and log row, between the two banks' pairs
set entry_slot 40.0
set column_gap 40.0
set min_west_strip 600.0
# each strip's registers in a band along its macro's pins, at this fill (0: no bands)
set strip_band_fill 0.5
set max_region_density 0.80
set region_size 100.0

# macros and pin edges
set data_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set entry_macro RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_orientations {R0 MX}

# routing
set signal_layers Metal2-Metal5
set lowest_layer Metal1
set highest_layer Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# pin edges
set pin_edges {
  left {clk_core por_n rst_core_n req_* rsp_*}
  top {s_axi_* rst_cfg_n irq sts_* cfg_phase}
  bottom {tck tms tdi trst_n tdo tdo_en scan_*}
}
set pin_size {0.72 0.2}

# power grid
set rail_width 0.44
# the straps that carry the north-south current from the edge taps (run Q: 1.97% drop with 4 um)
set strap_width 10.0
set strap_pitch 100.0
set strap_offset 20.0
set strap_via_columns 4
set top_strap_width 10.0
set top_strap_pitch 120.0
set top_strap_offset 10.0
set macro_strap_width 2.0
set macro_strap_pitch 40.0

# scan
# keep the test exit history and the reset synchronizers off the chains, because a load left in them
# would shorten or skip the reset after test mode
set scan_exclude {u_tap.* u_clocks.test_history* u_clocks.u_core_reset.* u_clocks.u_cfg_reset.*}
set scan_enable_gate u_clocks.*
