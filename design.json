{
  "top": "aloe_lic",
  "files": [
    "rtl/aloe_lic.sv",
    "rtl/apply.sv",
    "rtl/clock_gate.sv",
    "rtl/cmd_unit.sv",
    "rtl/fit.sv",
    "rtl/fit_accumulate.sv",
    "rtl/fit_divider.sv",
    "rtl/fit_solve.sv",
    "rtl/line_cache.sv",
    "rtl/mult_pipe.sv",
    "rtl/nbr_fetch.sv",
    "rtl/out_fifo.sv",
    "rtl/param_queue.sv",
    "rtl/reset_ctrl.sv",
    "rtl/search.sv",
    "rtl/search_bank_map.sv",
    "rtl/search_candidates.sv",
    "rtl/search_compare.sv",
    "rtl/search_crossbar.sv",
    "rtl/search_fetch.sv",
    "rtl/search_lane.sv",
    "rtl/search_read_capture.sv",
    "rtl/search_sample_unit.sv",
    "rtl/search_scheduler.sv",
    "rtl/stall_ctrl.sv",
    "rtl/sync_cell.sv",
    "rtl/tmpl_ram.sv",
    "rtl/win_load.sv",
    "rtl/win_queue.sv",
    "rtl/win_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "aloe_lic_tb",
    "files": [
      "tb/aloe_lic_tb.sv",
      "tb/stream_sink.sv",
      "tb/stream_source.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=dependent",
      "+test=mc_latency",
      "+test=reset",
      "+test=sizes",
      "+test=config",
      "+test=mv_backpressure",
      "+test=pred_backpressure",
      "+test=long_stall",
      "+test=deadline"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aloe_lic_model.c",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/aloe_lic_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Area Efficient 128-point FFT Processor using Mixed Radix 4-2 for OFDM Applications, section 2"
    ]
  }
}