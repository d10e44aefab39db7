{
  "top": "otl_xbar",
  "files": [
    "rtl/otl_pkg.sv",
    "rtl/otl_clock_gate.sv",
    "rtl/otl_xbar_control.sv",
    "rtl/otl_xbar_select.sv",
    "rtl/otl_xbar_slice.sv",
    "rtl/otl_xbar_rowbuf.sv",
    "rtl/otl_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "otlrx_tb",
    "files": [
      "rtl/otl_aligner.sv",
      "rtl/otl_cdc_fifo.sv",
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
      "rtl/otlrx.sv",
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
      "+test=relock",
      "+test=mgmt"
    ],
    "instance": "dut.u_xbar"
  },
  "spec": "doc/interface.rst",
  "model": "model/otl_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/otl_xbar_func.sdc"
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
