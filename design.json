{
  "top": "wakefield_dq",
  "files": [
    "rtl/dq_pkg.sv",
    "rtl/dq_sync.sv",
    "rtl/dq_reset_sync.sv",
    "rtl/dq_clock_gate.sv",
    "rtl/dq_isolate.sv",
    "rtl/dq_revision.sv",
    "rtl/dq_sram_128x64.sv",
    "rtl/dq_sram_64x64.sv",
    "rtl/dq_cdc.sv",
    "rtl/dq_counters.sv",
    "rtl/dq_regs.sv",
    "rtl/dq_tracker.sv",
    "rtl/dq_capture.sv",
    "rtl/dq_slice_buffer.sv",
    "rtl/dq_store_check.sv",
    "rtl/dq_sequencer.sv",
    "rtl/wakefield_dq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "fab_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fab_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wakefield_dq_tb",
    "files": [
      "model/dq_model.sv",
      "tb/dq_bench_pkg.sv",
      "tb/wakefield_dq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=fill_latency",
      "+test=decision",
      "+test=stores",
      "+test=full",
      "+test=replay_miss",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_fabric +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+13",
      "+test=ahb",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dq_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
