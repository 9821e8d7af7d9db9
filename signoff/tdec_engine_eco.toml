include = "signoff/tdec_engine.limits.toml"
name = "tdec_engine_eco"
design = "$engine_design"

# make eco-designs writes the description from the engine's own, with the patched sources.
[vars]
engine_design = "build/eco/designs/tdec_engine.json"

# The synthesis of the patched engine (make eco-engine-synth) is the reference of the ECO's
# equivalence. The ECO's routed DEF and filled GDS are still to be filled in (def, gds).
[files]
synth = "build/eco/tdec_engine/synth/tdec_engine.v"

# FROZEN LAYOUT
# Still to be filled in with the ECO's layout: start is release 1.0.1's routed engine, keep holds
# the checks that a metal-only change keeps (placement, base_layers, pins, pin_order, outline),
# layers the metal and via layers that the ECO rewires, and except the spare cells it takes up,
# with the reason.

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
input_pct = [0.0, 55.0]
output_pct = [0.0, 37.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 37.5]
output_pct = [0.0, 37.5]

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
# Still to be filled in: the feed points (sources.VDD and sources.VSS), written by
# flow/scripts/engine_feed_points.py from the routed top that holds the ECO's engines.

[[allow]]
what = "latch"
names = ["scan_lockup_in_*", "scan_lockup_out_*"]
reason = "lockup latches at both ends of each scan chain, open while the clock is low, so that the top's registers on other clock branches see scan data half a period later"

# Density is checked after fill, which the flow adds to the GDS alone.
[decks]
density = true
