{
  "top": "slider_ioat",
  "files": [
    "rtl/ioat_pkg.sv",
    "rtl/ioat_sync.sv",
    "rtl/ioat_reset_sync.sv",
    "rtl/ioat_clock_gate.sv",
    "rtl/ioat_sram_256x128.sv",
    "rtl/ioat_round_robin.sv",
    "rtl/ioat_request_queue.sv",
    "rtl/ioat_way_slice.sv",
    "rtl/ioat_walker_table.sv",
    "rtl/ioat_replay_buffer.sv",
    "rtl/ioat_lookup.sv",
    "rtl/ioat_response_queue.sv",
    "rtl/ioat_purge.sv",
    "rtl/ioat_walk_cache.sv",
    "rtl/ioat_walk_engine.sv",
    "rtl/ioat_axi_read.sv",
    "rtl/ioat_table_walker.sv",
    "rtl/ioat_ring_node.sv",
    "rtl/ioat_config.sv",
    "rtl/slider_ioat.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "por_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slider_ioat_tb",
    "files": [
      "tb/slider_ioat_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=backpressure",
      "+test=quiesce",
      "+test=errors",
      "+test=ring",
      "+test=resets",
      "+test=reset_ring",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=wakeup",
      "+test=sram_parity +sram_flip_bit=77"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ioat_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/slider_ioat_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_mtps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RH11/RH70 MASSBUS controllers workbook"
    ]
  }
}
