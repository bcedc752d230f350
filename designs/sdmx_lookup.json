{
  "top": "sdmx_lookup",
  "files": [
    "rtl/common/sdmx_clkgate.sv",
    "rtl/common/sdmx_sram_256x128.sv",
    "rtl/lookup/sdmx_lookup.sv",
    "rtl/lookup/sdmx_lookup_cfg.sv",
    "rtl/lookup/sdmx_lookup_counter.sv",
    "rtl/lookup/sdmx_lookup_engine.sv",
    "rtl/lookup/sdmx_lookup_hash.sv",
    "rtl/lookup/sdmx_lookup_learn_queue.sv",
    "rtl/lookup/sdmx_lookup_pipe.sv",
    "rtl/lookup/sdmx_lookup_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sdmx_tb",
    "files": [
      "rtl/common/sdmx_sram_256x32.sv",
      "rtl/common/sdmx_sram_64x256.sv",
      "rtl/common/sdmx_sram_64x28.sv",
      "rtl/common/sdmx_sync.sv",
      "rtl/top/sdmx_core_regs.sv",
      "rtl/top/sdmx_notice_fifo.sv",
      "rtl/top/sdmx_regs.sv",
      "rtl/top/sdmx_reset.sv",
      "rtl/top/sdmx_scan_pipe.sv",
      "rtl/top/sdmx_top.sv",
      "rtl/top/sdmx_xbar.sv",
      "rtl/top/sdmx_xbar_arbiter.sv",
      "rtl/top/sdmx_xbar_outmux.sv",
      "rtl/top/sdmx_xbar_output.sv",
      "rtl/slice/sdmx_buf.sv",
      "rtl/slice/sdmx_slice.sv",
      "rtl/slice/sdmx_slice_cfg.sv",
      "rtl/slice/sdmx_slice_host_rx.sv",
      "rtl/slice/sdmx_slice_host_tx.sv",
      "rtl/slice/sdmx_slice_tables.sv",
      "rtl/slice/sdmx_slice_upl_rx.sv",
      "rtl/slice/sdmx_slice_upl_tx.sv",
      "model/sdmx_model_pkg.sv",
      "tb/sdmx_tb_pkg.sv",
      "tb/sdmx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sweep",
      "+test=learn",
      "+test=flood_err",
      "+test=credits",
      "+test=stalls",
      "+test=tables",
      "+test=reset_alone",
      "+test=reset_cross",
      "+test=reset_random +seed=3",
      "+test=limits",
      "+test=random +seed=7"
    ],
    "instance": "dut.u_lookup"
  },
  "spec": "doc/interface.rst",
  "model": "model/sdmx_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sdmx_lookup/config.mk",
    "sdc": [
      "flow/sdc/sdmx_lookup.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
