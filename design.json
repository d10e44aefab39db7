{
  "top": "otlrx",
  "files": [
    "rtl/otl_pkg.sv",
    "rtl/otl_aligner.sv",
    "rtl/otl_cdc_fifo.sv",
    "rtl/otl_clock_gate.sv",
    "rtl/otl_counter.sv",
    "rtl/otl_deskew.sv",
    "rtl/otl_idle.sv",
    "rtl/otl_lane.sv",
    "rtl/otl_mgmt.sv",
    "rtl/otl_reader.sv",
    "rtl/otl_regs.sv",
    "rtl/otl_reset.sv",
    "rtl/otl_skid.sv",
    "rtl/otl_sram_64x64.sv",
    "rtl/otl_sync.sv",
    "rtl/otl_writer.sv",
    "rtl/otl_xbar.sv",
    "rtl/otl_xbar_control.sv",
    "rtl/otl_xbar_rowbuf.sv",
    "rtl/otl_xbar_select.sv",
    "rtl/otl_xbar_slice.sv",
    "rtl/otlrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.4306,
      "target_ns": 1.4306
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.4306,
      "target_ns": 1.4306
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.4306,
      "target_ns": 1.4306
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.4306,
      "target_ns": 1.4306
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "otlrx_tb",
    "files": [
      "tb/otlrx_tb_pkg.sv",
      "tb/otlrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rx_reset",
      "+test=idle_los",
      "+test=idle_enable",
      "+test=lane_los",
      "+test=fas_llm",
      "+test=llm_exchange",
      "+test=lane_ids",
      "+test=los_sweep +sweep_from=4 +sweep_to=16",
      "+test=los_sweep +sweep_from=17 +sweep_to=29",
      "+test=idle_timing",
      "+test=mgmt"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/otl_model.py",
  "macros": [
    "fakeregfile_64x64",
    "otl_lane",
    "otl_xbar"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/otlrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
