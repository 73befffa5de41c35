{
  "top": "xcor",
  "files": [
    "build/eco3/rtl/xcor_sync.sv",
    "build/eco3/rtl/xcor_reset_sync.sv",
    "build/eco3/rtl/xcor_clock_gate.sv",
    "build/eco3/rtl/xcor_sram_clock_gate.sv",
    "build/eco3/rtl/xcor_sram.sv",
    "build/eco3/rtl/xcor_async_fifo.sv",
    "build/eco3/rtl/xcor_input.sv",
    "build/eco3/rtl/xcor_fir.sv",
    "build/eco3/rtl/xcor_lane.sv",
    "build/eco3/rtl/xcor_correlator.sv",
    "build/eco3/rtl/xcor_divider.sv",
    "build/eco3/rtl/xcor_estimator.sv",
    "build/eco3/rtl/xcor_refstore.sv",
    "build/eco3/rtl/xcor_gatestate.sv",
    "build/eco3/rtl/xcor_gatectl.sv",
    "build/eco3/rtl/xcor_config.sv",
    "build/eco3/rtl/xcor_host.sv",
    "build/eco3/rtl/xcor.sv"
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
      "build/eco3/tb/xcor_model_pkg.sv",
      "build/eco3/tb/xcor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=speckle +speckle_seeds=1,5,14",
      "+test=fades",
      "+test=drift",
      "+test=lanes",
      "+test=triggers",
      "+test=backpressure",
      "+test=resets +seed=1 +verilator+rand+reset+2",
      "+test=headers",
      "+test=config",
      "+test=gaps +seed=2",
      "+test=resets +seed=17 +verilator+rand+reset+2 +verilator+seed+17"
    ]
  },
  "spec": "doc/eco_test_closure.rst",
  "model": "build/eco3/tb/xcor_model_pkg.sv",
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
      "Dise\u00f1o de filtros FIR-wavelet sobre FPGAs para eliminaci\u00f3n de ruido de fondo en se\u00f1ales bioel\u00e9ctricas"
    ]
  }
}
