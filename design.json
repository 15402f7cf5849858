{
  "top": "mlse_cluster",
  "files": [
    "rtl/mlse_reset_sync.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_window_ram.sv",
    "rtl/mlse_window_control.sv",
    "rtl/mlse_slot_control.sv",
    "rtl/mlse_level_table.sv",
    "rtl/mlse_bmu.sv",
    "rtl/mlse_acs.sv",
    "rtl/mlse_best_state.sv",
    "rtl/mlse_survivor_ram.sv",
    "rtl/mlse_traceback.sv",
    "rtl/mlse_decision_ram.sv",
    "rtl/mlse_result_port.sv",
    "rtl/mlse_engine.sv",
    "rtl/mlse_sync.sv",
    "rtl/mlse_fifo.sv",
    "rtl/mlse_feed.sv",
    "rtl/mlse_deskew.sv",
    "rtl/mlse_dealer.sv",
    "rtl/mlse_spine.sv",
    "rtl/mlse_collector.sv",
    "rtl/mlse_ahb_regs.sv",
    "rtl/mlse_update_send.sv",
    "rtl/mlse_update_receive.sv",
    "rtl/mlse_status_send.sv",
    "rtl/mlse_status_receive.sv",
    "rtl/mlse_tap_control.sv",
    "rtl/mlse_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlse_tb",
    "files": [
      "tb/mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=slow",
      "+test=streams",
      "+test=deskew",
      "+test=backpressure",
      "+test=taps",
      "+test=core_reset",
      "+test=registers",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=switches"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mlse.py",
  "macros": [
    "mlse_engine",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mlse_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
