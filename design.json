{
  "top": "rxbb",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_gate_latch.v",
    "rtl/clock_or2.v",
    "rtl/clock_buffer.v",
    "rtl/clock_mux2.v",
    "rtl/rate_clock_mux.v",
    "rtl/reset_sync.v",
    "rtl/reset_cross_sync.v",
    "rtl/sync_bit.v",
    "rtl/sram_2p_256x32.v",
    "rtl/sram_1p_256x64.v",
    "rtl/corr_delay_line.v",
    "rtl/corr_adder_tree.v",
    "rtl/corr_accumulator.v",
    "rtl/corr_energy.v",
    "rtl/corr_noise.v",
    "rtl/corr_slice.v",
    "rtl/adc_frontend.v",
    "rtl/rx_sequencer.v",
    "rtl/peak_detector.v",
    "rtl/sample_buffer.v",
    "rtl/tap_memory.v",
    "rtl/rake_finger.v",
    "rtl/rake.v",
    "rtl/rx_word_merge.v",
    "rtl/rx_core.v",
    "rtl/async_fifo.v",
    "rtl/cfg_transfer.v",
    "rtl/est_read_transfer.v",
    "rtl/cmd_decoder.v",
    "rtl/reg_file.v",
    "rtl/rx_output.v",
    "rtl/rxbb.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_fs", "period_ns": 8.013, "target_ns": 8.013},
    {"port": "clk_fs2", "period_ns": 16.026, "target_ns": 16.026},
    {"port": "clk_sys", "period_ns": 26.042, "target_ns": 26.042},
    {"port": "clk_scan", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_smp_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_sys_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rxbb_tb",
    "files": ["tb/rxbb_tb_pkg.sv", "tb/rxbb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=narrow", "+test=commands", "+test=estimate", "+test=saturate",
                 "+test=backpressure", "+test=reset_smp", "+test=reset_sys", "+test=reset_min", "+test=back_to_back",
                 "+test=reset_phase_smp", "+test=reset_phase_sys"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxbb_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "corr_slice"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rxbb.mk", "sdc": ["constraints/rxbb.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
