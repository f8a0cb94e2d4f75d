include = "signoff/rxbb.limits.toml"
# release 1.4: the ECO on release 1.3's routed top, judged against the patched sources
design = "build/rxbb_eco/source/design.json"

# the top with its four slices takes several times a block's time in each tool
patience = 3

# block power at the full-rate workload, three quarters of release 1.1's 153.7 mW, each slice
# counted with its own run
[[goal]]
figure = "power_mw"
max = 115.0

# the slice's views from its finished layout; an early run of the top takes those of its placed
# database instead (-D slice_views=build/rxbb/views)
[vars]
slice_views = "build/corr_slice/views"

[files]
synth = "build/rxbb_eco/synth.v"
def = "build/rxbb_eco/final.def"
gds = "build/rxbb_eco/final.gds"

# Release 1.3's routed top is the start. The ECO adds its own cells and buffers, which move nothing,
# and removes the cells that its rewiring leaves driving nothing, which its edit stage lists in its log.
[frozen]
start = "build/rxbb/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
    "_12211_", "_12291_", "_12294_", "_12296_", "_12300_", "_12302_", "_12303_", "_12304_", "_12307_",
    "_12308_", "_12309_", "_12310_", "_12312_", "_12313_", "_12314_", "_12459_", "_13696_", "_13697_",
    "_13704_", "_13705_", "_13707_", "_13960_", "_13963_", "_13970_", "_13974_", "_13976_", "_13978_",
    "_13980_", "_13982_", "_13984_", "_13986_", "_20875_", "_20879_", "_20883_", "_20885_", "_20888_",
    "_20889_", "_20890_", "_20891_", "_20893_", "_20894_", "_20895_", "_20898_", "_20902_", "_20908_",
    "_20910_", "_23215_", "_23220_", "_23222_", "_23225_", "_23275_", "_23314_", "_23315_",
    "u_sys_cross_rst_sync.stage1$_DFF_PN0__14125", "rebuffer15327", "hold19481", "rebuffer5970",
    "rebuffer9493", "_12290_", "_12293_", "_12295_", "_13703_", "_13706_", "_13959_", "_13962_", "_13969_",
    "_13973_", "_13975_", "_13977_", "_13979_", "_13981_", "_13983_", "_13985_", "_20878_", "_20882_",
    "rebuffer15794", "_20884_", "_20887_", "_12446_", "_20892_", "_20897_", "_20901_", "_20907_", "_20909_",
    "_23214_", "_23221_", "_23224_", "_23223_", "_13961_", "_13968_", "hold18895", "rebuffer5954", "_12287_",
    "_13702_", "rebuffer15740", "rebuffer15739", "_20877_", "_13701_", "_13699_", "_20886_", "_12305_",
    "rebuffer15778", "_20904_", "_13953_", "_13967_", "_23216_", "_13689_", "_20876_", "_13700_", "_12299_",
    "rebuffer15777", "_13966_", "rebuffer4239", "_12298_", "_13688_", "_13965_", "_12207_", "remap16048",
    "_13687_", "_13964_", "_12206_", "_12285_", "_12200_", "_12198_", "_12199_", "_12197_", "_12284_",
    "_12196_", "_12194_"
]
reason = "the gates of the old cones, the tie cell of the old synchronizer inputs and the buffers of the old write-side reset, which drive nothing after the ECO"

# the ECO's own targets: a few cells, and no start cell moved
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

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

# scan flops, chains, lockup latches and the gates at the chain ends come with the layout; the
# slices' chain inputs, tied to 0 in the source, then carry the top's chains, which only shift reads
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from the sample tree to the system tree"

# crossings between the system and the sample domains, as the specification lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_transfer.request", "u_cfg_transfer.acknowledge", "u_cfg_transfer.stale", "u_est_transfer.request",
        "u_est_transfer.acknowledge", "u_reg_file.ctrl[0]", "u_rx_fifo.wr_gray", "u_rx_fifo.rd_gray", "u_sys_cross_rst_sync.stage2"]
reason = "register copy and estimate read toggles, the RX_EN level, the FIFO's Gray pointers and the read side's reset for the write side, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_sys_n"]
reason = "asynchronous resets, released through a reset synchronizer in each domain that they reach"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.gen_word[*].word", "u_cfg_transfer.snapshot", "u_est_transfer.address"]
reason = "FIFO words written before the pointer that covers them, register copy data and the estimate read address held stable from the request until its acknowledge"

# Each side of the rate mux samples the select and both stages of the other side in its first
# stage, so that a select that reverses mid-switch cannot open both gates. The other side's stages
# change only while this side's gate is closed.
[[crossing]]
scheme = "other"
from = ["u_cfg_transfer.copy_rate", "u_rate_mux.fs_stage1", "u_rate_mux.fs_stage2", "u_rate_mux.fs2_stage1",
        "u_rate_mux.fs2_stage2"]
to = ["u_rate_mux.fs_stage1", "u_rate_mux.fs2_stage1"]
reason = "the glitch-free rate mux's break-before-make enables, which the switching simulation covers"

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
