{
  "top": "mpu",
  "files": [
    "rtl/mpu_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_flag.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/crossing_timer.sv",
    "rtl/link_unpacker.sv",
    "rtl/align_buffer.sv",
    "rtl/best_n_list.sv",
    "rtl/station_converter.sv",
    "rtl/ghost_cancel.sv",
    "rtl/rank_sorter.sv",
    "rtl/ahb_slave.sv",
    "rtl/reg_bridge.sv",
    "rtl/csr.sv",
    "rtl/mpu.sv"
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
      "build/mpu_link_mask/source/tb/mpu_tb.sv"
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
      "+test=reset_race",
      "+test=link_mask"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/mpu_link_mask/source/model/mpu_model.py",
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