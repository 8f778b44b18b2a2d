# crossings and asynchronous inputs are held to one clk_core period, measured without clock latency
set crossing_bound 8.0

# asynchronous resets
# por_n is released through the reset synchronizers in the functional modes, and straight from the
# pin in test mode with the clocks stopped; bound it and drop its removal checks
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports por_n]
set_false_path -hold -from [get_ports por_n]

# trst_n releases the TAP asynchronously while tck is idle or tms is high, which holds
# Test-Logic-Reset; bound it and drop its removal checks
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# rst_core_n and rst_cfg_n are asynchronous to the block and enter through two-flop synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# tck to clk_core
# the BIST start toggle enters the core through a two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_cells u_bist.u_tap_sync.stage1*]
set_false_path -hold -from [get_clocks tck] -to [get_cells u_bist.u_tap_sync.stage1*]

# clk_core to tck
# BIST done enters the TAP through a two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $synchronous_clocks] -to [get_cells u_tap.u_done_sync.stage1*]
set_false_path -hold -from [get_clocks $synchronous_clocks] -to [get_cells u_tap.u_done_sync.stage1*]

# the BIST results are final a core cycle before done rises and clear a core cycle after it falls. The
# TAP loads them at the tck edge at which its synchronizer samples done and keeps them only if that
# sample is high, so they arrive without synchronizers, bounded like done to one core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $synchronous_clocks] -to [get_cells u_tap.shift*]
set_false_path -hold -from [get_clocks $synchronous_clocks] -to [get_cells u_tap.shift*]
