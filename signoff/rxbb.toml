include = "signoff/rxbb.limits.toml"
design = "design.json"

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

# design.json's bench list is full at the command's twelve runs, so the case of a search stopped in the last
# symbol of a block runs as a bench of its own
[[extra_bench]]
top = "rxbb_tb"
files = ["tb/rxbb_tb_pkg.sv", "tb/rxbb_tb.sv"]
plusargs = ["+test=stop_last_symbol"]

# crossings between the system and the sample domains, as the specification lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_transfer.request", "u_cfg_transfer.acknowledge", "u_cfg_transfer.stale", "u_est_transfer.request",
        "u_est_transfer.acknowledge", "u_reg_file.ctrl[0]", "u_rx_fifo.wr_gray", "u_rx_fifo.rd_gray"]
reason = "register copy and estimate read toggles, the RX_EN level and the FIFO's Gray pointers, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_sys_n"]
reason = "asynchronous resets, released through a reset synchronizer in each domain that they reach"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.gen_word[*].word", "u_cfg_transfer.snapshot", "u_est_transfer.address"]
reason = "FIFO words written before the pointer that covers them, register copy data and the estimate read address held stable from the request until its acknowledge"

# Each side of the rate mux samples the select and both stages of the other side in its first
# stage, so that a select that reverses mid-switch cannot open both gates, and its second stage
# reads the same want through the majority. The other side's stages change only while this side's
# gate is closed.
[[crossing]]
scheme = "other"
from = ["u_cfg_transfer.copy_rate", "u_rate_mux.fs_stage1", "u_rate_mux.fs_stage2", "u_rate_mux.fs2_stage1",
        "u_rate_mux.fs2_stage2"]
to = ["u_rate_mux.fs_stage1", "u_rate_mux.fs2_stage1", "u_rate_mux.fs_stage2", "u_rate_mux.fs2_stage2"]
reason = "the glitch-free rate mux's break-before-make enables; the rate mux proof (make rate-mux-proof) shows that either value sampled is safe"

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
