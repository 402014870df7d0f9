{
  "top": "mpu",
  "files": [
    "releases/1.0/rtl/mpu_pkg.sv",
    "releases/1.0/rtl/reset_sync.sv",
    "releases/1.0/rtl/reset_flag.sv",
    "releases/1.0/rtl/sync_2ff.sv",
    "releases/1.0/rtl/clock_gate.sv",
    "releases/1.0/rtl/sram_128x64.sv",
    "releases/1.0/rtl/sram_256x32.sv",
    "releases/1.0/rtl/crossing_timer.sv",
    "releases/1.0/rtl/link_unpacker.sv",
    "releases/1.0/rtl/align_buffer.sv",
    "releases/1.0/rtl/best_n_list.sv",
    "releases/1.0/rtl/station_converter.sv",
    "releases/1.0/rtl/ghost_cancel.sv",
    "releases/1.0/rtl/rank_sorter.sv",
    "releases/1.0/rtl/ahb_slave.sv",
    "releases/1.0/rtl/reg_bridge.sv",
    "releases/1.0/rtl/csr.sv",
    "releases/1.0/rtl/mpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7127,
      "target_ns": 0.7127
    },
    {
      "port": "ahb_hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mpu_tb",
    "files": [
      "tb/mpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=depth",
      "+test=bc0",
      "+test=cancel",
      "+test=random",
      "+test=ahb",
      "+test=reset_race"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mpu_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mpu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_crossing_cycles",
    "claimed": 35
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Global Muon Trigger, talk, 1999",
      "Global Muon Trigger Conceptual Design, 2000, section Matching Logic"
    ]
  }
}