include = "signoff/tdec.limits.toml"
name = "tdec_eco"
# make eco-designs writes the description from the top's own, with the patched sources.
design = "build/eco/design.json"
# Every tool time-out is tripled: the flat top holds four engines.
patience = 3

# Still to be filled in: synth, def and gds of the ECO's top. The top's synthesis holds the
# engines as black boxes, so its netlist does not change with the ECO.
[files]

# FROZEN LAYOUT
# Still to be filled in with the ECO's layout: start is release 1.0.1's routed top, keep holds the
# checks that the top keeps around its rewired engines (netlist, placement, base_layers, pins,
# pin_order, outline), and layers the metal and via layers that the change may touch.

# The kit's own LEFs, which hold the TopMetal1 via rules that the grid uses
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["flow/constraints/tdec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tdec.shift.sdc"]

[[macro]]
name = "tdec_engine"
# Still to be filled in: the ECO engine's routed views (gds, lef, and lib at slow, typical and
# fast), and its passing run, which the top's check of levels reads.

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_engine0.rst_n", "u_engine1.rst_n", "u_engine2.rst_n", "u_engine3.rst_n"]
reason = "each engine synchronizes rst_n with its own two-flop reset synchronizer, which the engine's own run checks"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset of the clk domain, released by the top's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hclk_running", "u_reset_sync.stage2"]
reason = "each domain's reset state, passed through a two-flop synchronizer into the other domain to abandon a transfer in flight"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.snapshot_request", "u_counters.snapshot_acknowledge", "u_depuncturer.fetch_request", "u_waveform_table.fetch_acknowledge"]
reason = "request and acknowledge toggles of the fetch and snapshot handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_depuncturer.fetch_number"]
to = ["u_waveform_table.fetch_answer"]
reason = "the waveform number is held from before the request toggles until the acknowledge returns, and the table side reads it only after its synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_waveform_table.fetch_answer"]
to = ["u_depuncturer.entry"]
reason = "the entry is written before the acknowledge toggles and taken only after the synchronized acknowledge arrives and the reset qualification window has passed"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.snapshot_select"]
to = ["u_counters.snapshot_answer"]
reason = "the register number is held from before the request toggles until the acknowledge returns, and the clk side reads it only after its synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_answer"]
to = ["u_ahb_slave.read_value"]
reason = "the counter value is written before the acknowledge toggles and taken only after the synchronized acknowledge arrives and the reset qualification window has passed"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's own chains are stitched by location after global placement"

[power]
workload = "test=workload,seed=1"
# Still to be filled in: the feed points (sources.VDD and sources.VSS), written by
# flow/scripts/top_feed_points.py from the ECO's routed top.

[[allow]]
what = "constant_output"
names = ["ahb_hresp", "ahb_hrdata[30]"]
reason = "the slave always answers OKAY, and no register has a bit 30 that reads as 1"

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_haddr[1]", "ahb_haddr[0]", "ahb_hwdata[31]", "ahb_hwdata[30]"]
reason = "every access is a word access and no register is wider than 30 bits; SEQ and NONSEQ are taken alike"

[decks]
density = true
