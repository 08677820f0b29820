{
  "top": "wta_top",
  "files": [
    "rtl/wta_sync.v",
    "rtl/wta_clock_gate.v",
    "rtl/wta_rx_ingress.v",
    "rtl/wta_header_parser.v",
    "rtl/wta_time_copy.v",
    "rtl/wta_async_fifo.v",
    "rtl/wta_flow_hash.v",
    "rtl/wta_desc_queue.v",
    "rtl/wta_port.v",
    "rtl/wta_arbiter.v",
    "rtl/wta_bank.v",
    "rtl/wta_clock_mux.v",
    "rtl/wta_clock_reset.v",
    "rtl/wta_drain_delta.v",
    "rtl/wta_drain_product.v",
    "rtl/wta_host_ingress.v",
    "rtl/wta_last_results.v",
    "rtl/wta_level_update.v",
    "rtl/wta_link_buffer.v",
    "rtl/wta_peak_update.v",
    "rtl/wta_report.v",
    "rtl/wta_scrubber.v",
    "rtl/wta_sram_hist.v",
    "rtl/wta_sram_peak.v",
    "rtl/wta_sram_state.v",
    "rtl/wta_sweeper.v",
    "rtl/wta_tod_unit.v",
    "rtl/wta_update_engine.v",
    "rtl/wta_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx0_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx1_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx2_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx3_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx4_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx5_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx6_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx7_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "tod_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx7_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tod_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wta_top_tb",
    "files": [
      "tb/wta_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=saturation +seed=1",
      "+test=bank_stall +seed=1",
      "+test=hazards +seed=1",
      "+test=host_stall +seed=1",
      "+test=rx_reset +seed=1",
      "+test=tod +seed=1",
      "+test=core_reset +seed=1",
      "+test=resets +seed=1",
      "+test=drift +seed=1",
      "+test=ordering +seed=1",
      "+test=init +seed=3 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wta_engine_model.py",
  "macros": [
    "wta_port",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/wta_top_func.sdc"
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
