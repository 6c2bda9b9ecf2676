{
  "top": "shaper_top",
  "files": [
    "rtl/shaper_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/slice_context_copy.sv",
    "rtl/slice_refill.sv",
    "rtl/slice_refill_share.sv",
    "rtl/slice_background.sv",
    "rtl/slice_calendar.sv",
    "rtl/slice_counters.sv",
    "rtl/slice_dequeue.sv",
    "rtl/slice_descq.sv",
    "rtl/slice_dwrr.sv",
    "rtl/slice_egress.sv",
    "rtl/slice_eligible.sv",
    "rtl/slice_enqueue.sv",
    "rtl/slice_frame.sv",
    "rtl/slice_ingress.sv",
    "rtl/slice_init.sv",
    "rtl/slice_release.sv",
    "rtl/slice_waiting.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/shaper_slice.sv",
    "rtl/top_bus_stage.sv",
    "rtl/top_fifo.sv",
    "rtl/top_config.sv",
    "rtl/top_input_stage.sv",
    "rtl/top_arrival_buffer.sv",
    "rtl/top_round_robin.sv",
    "rtl/top_merge.sv",
    "rtl/top_steer.sv",
    "rtl/shaper_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sched_clk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
    },
    {
      "port": "bus_clk",
      "period_ns": 0.7142,
      "target_ns": 0.7142
    }
  ],
  "reset": {
    "port": "sched_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "shaper_tb",
    "files": [
      "model/shaper_model_pkg.sv",
      "tb/shaper_stimulus_pkg.sv",
      "tb/shaper_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=drops",
      "+test=reset",
      "+test=dwrr",
      "+test=wfq",
      "+test=mfbr",
      "+test=ambr",
      "+test=samebank",
      "+test=appendgrant+bus+merge",
      "+test=sharing",
      "+test=turns+parkflows+parknumbers+parkdebt"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [
    "shaper_slice",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/shaper_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
