include = "signoff/rxbb.limits.toml"
design = "design.json"

# the slice's views from its finished layout; an early run of the top takes those of its placed
# database instead (-D slice_views=build/rxbb/views)
[vars]
slice_views = "build/corr_slice/views"

[files]
synth = "build/rxbb/synth.v"
def = "build/rxbb/final.def"
gds = "build/rxbb/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the correlator slice, hardened once and placed four times
[[macro]]
name = "corr_slice"
lef = "$slice_views/corr_slice.lef"
gds = "build/corr_slice/final.gds"
lib = { slow = "$slice_views/corr_slice_slow.lib", typical = "$slice_views/corr_slice_typ.lib", fast = "$slice_views/corr_slice_fast.lib" }

# one SDC a mode, with case analysis on the clock muxes and the scan controls
[[mode]]
name = "full"
sdc = ["constraints/rxbb_full.sdc"]

[[mode]]
name = "narrow"
sdc = ["constraints/rxbb_narrow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxbb_shift.sdc"]

# scan flops, chains and lockup latches come with the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from the sample tree to the system tree"

# both sample clocks run at the rate mux in every mode, the unselected one up to its closed gate
[[timing.clock]]
name = "clk_fs"
modes = ["narrow", "shift"]
period_ns = 8.013
uncertainty_ns = [0.05, 0.241]

[[timing.clock]]
name = "clk_fs2"
modes = ["full", "shift"]
period_ns = 16.026
uncertainty_ns = [0.05, 0.481]

# in shift the tester drives and reads the functional ports on clk_scan, as it does the scan pins
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# outside shift the chain ends keep the scan budget, on the mode's sample clock
[[timing.port]]
name = "scan_out*"
modes = ["full", "narrow"]
output_ns = [0.0, 10.0]
