{
  "top": "xcor",
  "files": [
    "rtl/xcor_sync.sv",
    "rtl/xcor_reset_sync.sv",
    "rtl/xcor_clock_gate.sv",
    "rtl/xcor_sram.sv",
    "rtl/xcor_async_fifo.sv",
    "rtl/xcor_input.sv",
    "rtl/xcor_fir.sv",
    "rtl/xcor_lane.sv",
    "rtl/xcor_correlator.sv",
    "rtl/xcor_divider.sv",
    "rtl/xcor_estimator.sv",
    "rtl/xcor_refstore.sv",
    "rtl/xcor_gatestate.sv",
    "rtl/xcor_gatectl.sv",
    "rtl/xcor_config.sv",
    "rtl/xcor_host.sv",
    "rtl/xcor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_host",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xcor_tb",
    "files": [
      "tb/xcor_model_pkg.sv",
      "tb/xcor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=speckle",
      "+test=fades",
      "+test=drift",
      "+test=lanes",
      "+test=triggers",
      "+test=backpressure",
      "+test=resets +seed=1 +verilator+rand+reset+2",
      "+test=headers",
      "+test=config",
      "+test=gaps +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/xcor_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/xcor_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Diseño de filtros FIR-wavelet sobre FPGAs para eliminación de ruido de fondo en señales bioeléctricas"
    ]
  }
}
