{
  "top": "dre_top",
  "files": [
    "rtl/dre_pkg.sv",
    "rtl/dre_rf_64x64.sv",
    "rtl/dre_rf_128x64.sv",
    "rtl/dre_rf_32x46.sv",
    "rtl/dre_sp_256x64.sv",
    "rtl/dre_sync.sv",
    "rtl/dre_reset_sync.sv",
    "rtl/dre_clock_gate.sv",
    "rtl/dre_clock_mux.sv",
    "rtl/dre_reset_link.sv",
    "rtl/dre_ingest.sv",
    "rtl/dre_unpack.sv",
    "rtl/dre_cmd_queue.sv",
    "rtl/dre_bank_timer.sv",
    "rtl/dre_rank_timer.sv",
    "rtl/dre_refresh.sv",
    "rtl/dre_scheduler.sv",
    "rtl/dre_pattern.sv",
    "rtl/dre_compare.sv",
    "rtl/dre_channel.sv",
    "rtl/dre_mismatch.sv",
    "rtl/dre_regs_core.sv",
    "rtl/dre_regs.sv",
    "rtl/dre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dre_tb",
    "files": [
      "model/dre_model.sv",
      "tb/dre_traffic.sv",
      "tb/dre_apb_master.sv",
      "tb/dre_axis_source.sv",
      "tb/dre_axis_sink.sv",
      "tb/dre_lpddr4_checker.sv",
      "tb/dre_dfi_phy.sv",
      "tb/dre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 7,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_apb",
      "+test=restart",
      "+test=refresh",
      "+test=turnaround",
      "+test=short_reset",
      "+test=packet_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dre_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dre_top_func.sdc",
      "constraints/dre_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
