{
  "top": "rae",
  "files": [
    "rtl/rae_pkg.sv",
    "rtl/rae_clock_gate.sv",
    "rtl/rae_sram_64x256.sv",
    "rtl/rae_sram_256x128.sv",
    "rtl/rae_fifo.sv",
    "rtl/rae_arbiter.sv",
    "rtl/rae_alu.sv",
    "rtl/rae_iot.sv",
    "rtl/rae_pipe.sv",
    "rtl/rae_replay.sv",
    "rtl/rae_tracker.sv",
    "rtl/rae_write_queue.sv",
    "rtl/rae_miss.sv",
    "rtl/rae_invalidate.sv",
    "rtl/rae_slice.sv",
    "rtl/rae_clock_mux.sv",
    "rtl/rae_sync.sv",
    "rtl/rae_hash.sv",
    "rtl/rae_config.sv",
    "rtl/rae_dispatch.sv",
    "rtl/rae_merge.sv",
    "rtl/rae_axi.sv",
    "rtl/rae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rae_tb",
    "files": [
      "tb/rae_tb_pkg.sv",
      "tb/rae_tb_memory.sv",
      "tb/rae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=chains",
      "+test=misses",
      "+test=invalidate",
      "+test=replay",
      "+test=config",
      "+test=backpressure",
      "+test=errors",
      "+test=reset",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rae_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "rae_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_rae.tcl",
    "sdc": [
      "constraints/rae_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_atomic_mops",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
