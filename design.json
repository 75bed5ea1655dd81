{
  "top": "linnet_htv",
  "files": [
    "rtl/htv_pkg.sv",
    "rtl/htv_bank_arbiter.sv",
    "rtl/htv_cache_bank.sv",
    "rtl/htv_clock_gate.sv",
    "rtl/htv_config_shadow.sv",
    "rtl/htv_counters.sv",
    "rtl/htv_data_lane.sv",
    "rtl/htv_fill_engine.sv",
    "rtl/htv_lane_fifo.sv",
    "rtl/htv_miss_tracker.sv",
    "rtl/htv_page_cache.sv",
    "rtl/htv_pending_array.sv",
    "rtl/htv_pending_buf.sv",
    "rtl/htv_reset_sync.sv",
    "rtl/htv_ring_node.sv",
    "rtl/htv_sha256_core.sv",
    "rtl/htv_stream_dist.sv",
    "rtl/htv_sync.sv",
    "rtl/htv_tree_lane.sv",
    "rtl/htv_verdict_queue.sv",
    "rtl/linnet_htv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "linnet_htv_tb",
    "files": [
      "tb/linnet_htv_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=serial",
      "+test=cold",
      "+test=corrupt",
      "+test=framing",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min",
      "+test=config",
      "+test=backpressure",
      "+test=races",
      "+test=bank_contention"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/htv_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/linnet_htv_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}