{
  "top": "xcor",
  "files": [
    "build/grade90b1/rtl/xcor_sync.sv",
    "build/grade90b1/rtl/xcor_reset_sync.sv",
    "build/grade90b1/rtl/xcor_clock_gate.sv",
    "build/grade90b1/rtl/xcor_sram_clock_gate.sv",
    "build/grade90b1/rtl/xcor_sram.sv",
    "build/grade90b1/rtl/xcor_async_fifo.sv",
    "build/grade90b1/rtl/xcor_input.sv",
    "build/grade90b1/rtl/xcor_fir.sv",
    "build/grade90b1/rtl/xcor_lane.sv",
    "build/grade90b1/rtl/xcor_correlator.sv",
    "build/grade90b1/rtl/xcor_divider.sv",
    "build/grade90b1/rtl/xcor_estimator.sv",
    "build/grade90b1/rtl/xcor_refstore.sv",
    "build/grade90b1/rtl/xcor_gatestate.sv",
    "build/grade90b1/rtl/xcor_gatectl.sv",
    "build/grade90b1/rtl/xcor_config.sv",
    "build/grade90b1/rtl/xcor_host.sv",
    "build/grade90b1/rtl/xcor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 11.111,
      "target_ns": 11.111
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
      "build/grade90b1/tb/xcor_model_pkg.sv",
      "build/grade90b1/tb/xcor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=11.111",
      "+test=speckle +speckle_seeds=1,5,14 +period_ns=11.111",
      "+test=fades +period_ns=11.111",
      "+test=drift +period_ns=11.111",
      "+test=lanes +period_ns=11.111",
      "+test=triggers +period_ns=11.111",
      "+test=backpressure +period_ns=11.111",
      "+test=resets +seed=1 +verilator+rand+reset+2 +period_ns=11.111",
      "+test=headers +period_ns=11.111",
      "+test=config +period_ns=11.111",
      "+test=gaps +seed=2 +period_ns=11.111",
      "+test=resets +seed=17 +verilator+rand+reset+2 +verilator+seed+17 +period_ns=11.111"
    ]
  },
  "spec": "doc/speed_grade_90.rst",
  "model": "build/grade90b1/tb/xcor_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/grade90/xcor_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Dise\u00f1o de filtros FIR-wavelet sobre FPGAs para eliminaci\u00f3n de ruido de fondo en se\u00f1ales bioel\u00e9ctricas"
    ]
  }
}
