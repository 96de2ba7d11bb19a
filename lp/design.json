{
  "top": "mdd",
  "files": [
    "build/mdd_lp/src/rtl/mdd_pkg.sv",
    "build/mdd_lp/src/rtl/mdd_sync.sv",
    "build/mdd_lp/src/rtl/mdd_reset_sync.sv",
    "build/mdd_lp/src/rtl/mdd_clock_gate.sv",
    "build/mdd_lp/src/rtl/mdd_sram_256x64.sv",
    "build/mdd_lp/src/rtl/mdd_sram_256x128.sv",
    "build/mdd_lp/src/rtl/mdd_sram_64x28.sv",
    "build/mdd_lp/src/rtl/mdd_lane_eb.sv",
    "build/mdd_lp/src/rtl/mdd_rx_header.sv",
    "build/mdd_lp/src/rtl/mdd_merge.sv",
    "build/mdd_lp/src/rtl/mdd_msg.sv",
    "build/mdd_lp/src/rtl/mdd_field_extract.sv",
    "build/mdd_lp/src/rtl/mdd_record.sv",
    "build/mdd_lp/src/rtl/mdd_ring.sv",
    "build/mdd_lp/src/rtl/mdd_regs.sv",
    "build/mdd_lp/src/rtl/mdd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "rxa_clk",
      "period_ns": 2.48244,
      "target_ns": 2.48244
    },
    {
      "port": "rxb_clk",
      "period_ns": 2.48244,
      "target_ns": 2.48244
    },
    {
      "port": "rxr_clk",
      "period_ns": 6.20617,
      "target_ns": 6.20617
    },
    {
      "port": "ring_clk",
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
      "port": "rxa_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxr_rst_n",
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
    "top": "mdd_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_64x28.v",
      "build/mdd_lp/src/tb/mdd_ref_pkg.sv",
      "build/mdd_lp/src/tb/mdd_stim_pkg.sv",
      "build/mdd_lp/src/tb/mdd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=skew,clear_refused",
      "+test=loss",
      "+test=badcopy,clear",
      "+test=gap_noise,clear_sweep",
      "+test=workload",
      "+test=wrap,clear_reset",
      "+test=replay",
      "+test=schema",
      "+test=resets",
      "+test=stall",
      "+test=corners",
      "+test=mutants"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/mdd_lp/src/tb/mdd_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mdd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_rate",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
