include = "signoff/sru.limits.toml"
design = "design.json"

[vars]
# the routed layout; CI points it at the placed one for the supply and macro checks
layout = "build/flow/final/sru.def"

[files]
synth = "build/flow/synth-c1/sru.v"
def = "$layout"
gds = "build/flow/final/sru.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
