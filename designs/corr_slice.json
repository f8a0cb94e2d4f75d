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
    "top": "corr_slice_tb",
    "files": [
      "tb/corr_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=blocks",
      "+test=narrow",
      "+test=saturate",
      "+test=reset",
      "+test=reset_sweep"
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
