{
  "top": "mvs_lane",
  "files": [
    "rtl/common/mvs_sram_64x256.sv",
    "rtl/common/mvs_clock_gate.sv",
    "rtl/lane/mvs_lane_link.sv",
    "rtl/lane/mvs_lane_qbuf.sv",
    "rtl/lane/mvs_lane_fifo.sv",
    "rtl/lane/mvs_lane_decode.sv",
    "rtl/lane/mvs_lane_mac.sv",
    "rtl/lane/mvs_lane_max.sv",
    "rtl/lane/mvs_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mvs_top_tb",
    "files": [
      "rtl/common/mvs_sram_256x256.sv",
      "rtl/common/mvs_sram_256x128.sv",
      "rtl/common/mvs_sram_256x34.sv",
      "rtl/common/mvs_sync2.sv",
      "rtl/common/mvs_reset_sync.sv",
      "rtl/top/mvs_ring_node.sv",
      "rtl/top/mvs_ring_regs.sv",
      "rtl/top/mvs_ring_link.sv",
      "rtl/top/mvs_ring_core.sv",
      "rtl/top/mvs_ring.sv",
      "rtl/top/mvs_passthru.sv",
      "rtl/top/mvs_doc_in.sv",
      "rtl/top/mvs_prune.sv",
      "rtl/top/mvs_staging.sv",
      "rtl/top/mvs_score_table.sv",
      "rtl/top/mvs_dispatch.sv",
      "rtl/top/mvs_merge.sv",
      "rtl/top/mvs_score_out.sv",
      "rtl/top/mvs_top.sv",
      "tb/mvs_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=settings",
      "+test=backpressure",
      "+test=order",
      "+test=reset_core"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/plan.rst",
  "model": "model/mvs_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mvs_lane/config.mk",
    "sdc": [
      "constraints/mvs_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_survivor_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low Power Multiply Accumulate Unit (MAC) for DSP"
    ]
  }
}
