include = "signoff/tdec_engine.limits.toml"
design = "designs/tdec_engine.json"

[files]
synth = "build/tdec_engine/synth/tdec_engine.v"
def = "build/tdec_engine/11_final.def"
gds = "build/tdec_engine/tdec_engine.gds"

# The kit's own LEFs, which hold the TopMetal1 via rules that the grid uses
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["flow/constraints/tdec_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tdec_engine.shift.sdc"]

# Port budgets of the engine links, from the mean clock arrival
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["in_*", "out_*"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset, released by the engine's own two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[power]
workload = "test=workload,seed=1"

[[allow]]
what = "latch"
names = ["scan_lockup_in_*", "scan_lockup_out_*"]
reason = "lockup latches at both ends of each scan chain, open while the clock is low, so that the top's registers on other clock branches see scan data half a period later"
