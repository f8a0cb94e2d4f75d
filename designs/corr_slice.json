{
  "top": "corr_slice",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sram_2p_256x32.v",
    "rtl/corr_delay_line.v",
    "rtl/corr_adder_tree.v",
    "rtl/corr_accumulator.v",
    "rtl/corr_energy.v",
    "rtl/corr_noise.v",
    "rtl/corr_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.013,
      "target_ns": 8.013
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rxbb_tb",
    "files": [
      "rtl/adc_frontend.v",
      "rtl/async_fifo.v",
      "rtl/cfg_transfer.v",
      "rtl/clock_buffer.v",
      "rtl/clock_gate_latch.v",
      "rtl/clock_mux2.v",
      "rtl/clock_or2.v",
      "rtl/cmd_decoder.v",
      "rtl/est_read_transfer.v",
      "rtl/peak_detector.v",
      "rtl/rake.v",
      "rtl/rake_finger.v",
      "rtl/rate_clock_mux.v",
      "rtl/reg_file.v",
      "rtl/reset_sync.v",
      "rtl/rx_core.v",
      "rtl/rx_output.v",
      "rtl/rx_sequencer.v",
      "rtl/rx_word_merge.v",
      "rtl/rxbb.v",
      "rtl/sample_buffer.v",
      "rtl/sram_1p_256x64.v",
      "rtl/sync_bit.v",
      "rtl/tap_memory.v",
      "tb/rxbb_tb_pkg.sv",
      "tb/rxbb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=narrow",
      "+test=commands",
      "+test=estimate",
      "+test=saturate",
      "+test=backpressure",
      "+test=reset_smp",
      "+test=reset_sys",
      "+test=reset_min",
      "+test=back_to_back"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxbb_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/corr_slice.mk",
    "sdc": [
      "constraints/corr_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
