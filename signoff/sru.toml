include = "signoff/sru.limits.toml"
design = "design.json"

[vars]
# the routed layout; CI points it at the placed one for the supply and macro checks
layout = "build/flow/final/sru.def"
synth = "build/flow/synth-c1/sru.v"
gds = "build/flow/final/sru.gds"
# power window
# the workload run ends with a BIST phase, the power peak, and prints the start and end of both that
# phase and the random traffic before it. -D power_window=traffic measures the traffic instead.
power_window = "bist"

[files]
synth = "$synth"
def = "$layout"
gds = "$gds"

# the platform's copy of this Liberty limits A_DOUT to 6.4e-14 pF, a unit slip for the 0.064 pF of
# the kit's own copy, which is otherwise the same, so the kit's copy is read at every corner
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/models/sram_macros.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/models/sram_macros.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL carries the scan ports with scan_out tied low"

# the locked limits budget the functional outputs only in the functional modes; in shift the scan
# registers drive them, and in capture scan_out, so each gets its interface's budget there too
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["shift"]
output_pct = [0.0, 65.0]
load_ff = 20.0

[[timing.port]]
name = ["s_axi_*", "irq", "sts_*", "cfg_phase"]
modes = ["shift"]
output_pct = [0.0, 45.0]
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["capture"]
output_pct = [0.0, 40.0]
load_ff = 10.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches (sg13g2_dllrq_1, RESET_B tied high) that stitching puts where a chain passes between the clk_core and clk_cfg trees"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32 bits wide at word-aligned offsets, so the two low byte-address bits select nothing"

# tck against clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_toggle"]
to = ["u_bist.u_tap_sync.stage1"]
reason = "a TAP start of BIST toggles once per Update-DR and is taken into clk_core by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done"]
to = ["u_tap.u_done_sync.stage1"]
reason = "BIST done is a level that stays until the next start or core reset, taken into tck by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail", "u_bank*.u_strip*.u_collar.fail", "u_bank*.u_strip*.u_collar.fail_address", "u_remap*.u_table.u_collar.fail", "u_remap*.u_table.u_collar.fail_address", "u_log*.u_log.u_collar.fail", "u_log*.u_log.u_collar.fail_address"]
to = ["u_tap.shift"]
reason = "BIST results are final a core cycle before done rises and clear a core cycle after it falls. The TAP loads them into shift at the edge into Select-DR while the synchronized done (u_tap.u_done_sync) is high, and Capture-DR keeps them only if done, as that synchronizer sampled it at the same edge, is high"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode*"]
reason = "test_mode changes only with the block idle and scan_en low, and every mode holds it by case analysis"

# reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_clocks.u_core_sync.stage1"]
reason = "the core reset is sampled as data by a two-flop synchronizer in clk_core and acts synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["rst_cfg_n"]
to = ["u_clocks.u_cfg_sync.stage1"]
reason = "the configuration reset is sampled as data by a two-flop synchronizer in clk_cfg and acts synchronously"

[[crossing]]
scheme = "other"
from = ["por_n", "trst_n"]
to = ["u_tap.*"]
reason = "the TAP is reset asynchronously as IEEE 1149.1 allows, and released while tms is high, where every TAP register's next state is its reset state"

[[crossing]]
scheme = "reset"
from = ["por_n"]
to = ["u_clocks.u_core_reset.*", "u_clocks.u_cfg_reset.*"]
modes = ["func", "bist", "tap"]
reason = "por_n clears the reset synchronizers of clk_core and clk_cfg, which release it two edges later"

[[crossing]]
scheme = "other"
from = ["por_n"]
modes = ["capture", "shift"]
reason = "in test mode the core and cfg resets come straight from por_n, which the tester changes only with the clocks stopped"

# the kit's extra rules, the minimum metal areas among them, are run on every sign-off run; a release
# run leaves them out above 10,000 cells
[decks]
extra_rules = true

[power]
workload = "test=workload"
from_ns = "${power_window}_start_ns"
to_ns = "${power_window}_end_ns"

# written by scripts/power_sources.py from the floorplan's tap points, which move with the die size
[power.sources]
VDD = [
  ["TopMetal2", 378.72, 21.34],
  ["TopMetal2", 1135.68, 21.34],
  ["TopMetal2", 1893.12, 21.34],
  ["TopMetal2", 378.72, 2901.34],
  ["TopMetal2", 1135.68, 2901.34],
  ["TopMetal2", 1893.12, 2901.34],
]
VSS = [
  ["TopMetal2", 378.72, 81.34],
  ["TopMetal2", 1135.68, 81.34],
  ["TopMetal2", 1893.12, 81.34],
  ["TopMetal2", 378.72, 2841.34],
  ["TopMetal2", 1135.68, 2841.34],
  ["TopMetal2", 1893.12, 2841.34],
]

[[coverage.exclude]]
module = "sru_bist"
text = ["default: begin"]
reason = "phase takes five of the eight codes of its three-bit type; it is reset to IDLE and assigned only named phases, so no input reaches the default arm, which only recovers from an upset"

[[coverage.exclude]]
module = "sru_window"
text = ["default: begin"]
reason = "state takes five of the eight codes of its three-bit type; it is reset to IDLE and assigned only named states, so no input reaches the default arm, which only recovers from an upset"
