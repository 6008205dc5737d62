{
  "top": "ettringite_bin",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1rw_256x64.sv",
    "rtl/vertex_intake.sv",
    "rtl/face_setup.sv",
    "rtl/skew_queue.sv",
    "rtl/tile_walker.sv",
    "rtl/write_combiner.sv",
    "rtl/tail_unit.sv",
    "rtl/face_engine.sv",
    "rtl/face_pair.sv",
    "rtl/chunk_allocator.sv",
    "rtl/evict_arbiter.sv",
    "rtl/axi_write_master.sv",
    "rtl/ahb_regs.sv",
    "rtl/config_sync.sv",
    "rtl/status_sync.sv",
    "rtl/l2_return_stage.sv",
    "rtl/ettringite_bin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9433,
      "target_ns": 0.9433
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ettringite_bin_tb",
    "files": [
      "tb/axi_slave_model.sv",
      "tb/reset_window_checker.sv",
      "tb/ettringite_bin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2 +first_pass=1",
      "+test=workload",
      "+test=rollover",
      "+test=exhaust",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=resets_together",
      "+test=status",
      "+test=bus_errors",
      "+test=line_pressure,lockstep,lockstep_in_turn,lockstep_bursts,lockstep_first_shortage,miss_during_eviction"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/binning.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ettringite_bin.sdc"
    ]
  },
  "goal": {
    "figure": "bench_append_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
