{
  "top": "stronsay_bft",
  "files": [
    "rtl/sbft_clock_gate.v",
    "rtl/sbft_sync.v",
    "rtl/sbft_reset_sync.v",
    "rtl/sbft_sram.v",
    "rtl/sbft_notch.v",
    "rtl/sbft_dbuf.v",
    "rtl/sbft_xpoint.v",
    "rtl/sbft_detector.v",
    "rtl/sbft_trigger.v",
    "rtl/sbft_regs.v",
    "rtl/sbft_apb.v",
    "rtl/stronsay_bft.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stronsay_bft_tb",
    "files": [
      "tb/stronsay_bft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=2",
      "+test=notch_follow",
      "+test=fifo +seed=3",
      "+test=apb",
      "+test=notch_carrier",
      "+test=notch_lms",
      "+test=noise",
      "+test=resets +seed=4",
      "+test=holdoff",
      "+test=apb_transfers +seed=5",
      "+test=apb_resets +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sbft_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
