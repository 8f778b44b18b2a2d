kind = "block"
kit = "ihp-sg13g2"
# twice the planned 105,000 cells
cells = 210000

[limits]
# 2% at 1.25 times the BIST power; static drop scales with current, so 1.6% at the power measured
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# scan shift clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]
optional = true

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "capture", "bist", "tap"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func", "capture", "bist", "tap"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

# test access clock
[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "bist", "tap"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# scan pins
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

# request and response
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func", "capture", "bist", "tap"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# configuration
[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_2"
load_ff = 10.0

# interrupt and status
[[timing.port]]
name = ["irq", "sts_*", "cfg_phase"]
modes = ["func", "capture", "bist", "tap"]
output_pct = [0.0, 45.0]
load_ff = 10.0

# test access port
[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
modes = ["func", "shift", "capture", "bist", "tap"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

# clocks and resets
[[timing.port]]
name = ["clk_core", "tck"]
modes = ["func", "shift", "capture", "bist", "tap"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["por_n", "rst_core_n", "rst_cfg_n", "trst_n"]
modes = ["func", "shift", "capture", "bist", "tap"]
driver = "sg13g2_buf_2"

# outline
[[goal]]
figure = "die_area_um2"
max = 7000000.0

# outline at RTL freeze: 2271.84 x 2952.18 um, the 62% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 6687000.0
max = 6727000.0

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.29
max = 1.31

# throughput, latency and BIST length from the bench
[[goal]]
figure = "bench_lines_per_kcycle"
min = 1000.0

[[goal]]
figure = "bench_clean_read_cycles"
max = 7.0

[[goal]]
figure = "bench_corrected_read_cycles"
max = 22.0

[[goal]]
figure = "bench_bist_cycles"
max = 5999.0
