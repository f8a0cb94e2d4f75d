include = "signoff/corr_slice.limits.toml"
design = "designs/corr_slice.json"

[files]
synth = "build/corr_slice/synth.v"
def = "build/corr_slice/final.def"
gds = "build/corr_slice/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# one SDC a mode, each with the clock that the top's muxes pass
[[mode]]
name = "full"
sdc = ["constraints/corr_slice_full.sdc"]

[[mode]]
name = "narrow"
sdc = ["constraints/corr_slice_narrow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_slice_shift.sdc"]

# port budgets: every port is registered at the edge, and the band below drives and captures it
[[timing.port]]
name = "*"
modes = ["full", "narrow"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# scan flops and chains come with the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "no logic of the slice reads it, and the port stays for the scan wiring of the top"

# the slice's share of the block's power bound of 115 mW at the full-rate workload, which leaves
# 35 mW for the top's own logic
[[goal]]
figure = "power_mw"
max = 20.0
