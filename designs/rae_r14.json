{
  "top": "rae",
  "files": [
    "build/r14-source/rtl/rae_pkg.sv",
    "build/r14-source/rtl/rae_clock_gate.sv",
    "build/r14-source/rtl/rae_sram_64x256.sv",
    "build/r14-source/rtl/rae_sram_256x128.sv",
    "build/r14-source/rtl/rae_fifo.sv",
    "build/r14-source/rtl/rae_arbiter.sv",
    "build/r14-source/rtl/rae_alu.sv",
    "build/r14-source/rtl/rae_iot.sv",
    "build/r14-source/rtl/rae_pipe.sv",
    "build/r14-source/rtl/rae_replay.sv",
    "build/r14-source/rtl/rae_tracker.sv",
    "build/r14-source/rtl/rae_write_queue.sv",
    "build/r14-source/rtl/rae_miss.sv",
    "build/r14-source/rtl/rae_invalidate.sv",
    "build/r14-source/rtl/rae_slice.sv",
    "build/r14-source/rtl/rae_clock_mux.sv",
    "build/r14-source/rtl/rae_sync.sv",
    "build/r14-source/rtl/rae_hash.sv",
    "build/r14-source/rtl/rae_error_counter.sv",
    "build/r14-source/rtl/rae_config.sv",
    "build/r14-source/rtl/rae_dispatch.sv",
    "build/r14-source/rtl/rae_merge.sv",
    "build/r14-source/rtl/rae_axi.sv",
    "build/r14-source/rtl/rae.sv"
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
      "build/r14-source/tb/rae_tb_pkg.sv",
      "build/r14-source/tb/rae_tb_memory.sv",
      "build/r14-source/tb/rae_tb.sv"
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
      "+test=error_count",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/r14-source/model/rae_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "rae_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_rae.tcl",
    "sdc": [
      "build/r14-source/constraints/rae_func.sdc"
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
