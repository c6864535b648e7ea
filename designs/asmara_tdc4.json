{
  "top": "asmara_tdc4",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/port_capture.sv",
    "rtl/therm_encoder.sv",
    "rtl/correction_table.sv",
    "rtl/coarse_counter.sv",
    "rtl/start_join.sv",
    "rtl/flight_calc.sv",
    "rtl/hit_buffer.sv",
    "rtl/crossbar.sv",
    "rtl/hist_bank.sv",
    "rtl/readout.sv",
    "rtl/sweep_ctrl.sv",
    "rtl/regfile.sv",
    "rtl/apb_bridge_pclk.sv",
    "rtl/apb_bridge_tdc.sv",
    "rtl/asmara_tdc.sv",
    "rtl/asmara_tdc4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tdc_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "asmara_tdc4_tb",
    "files": [
      "model/tdc_model_pkg.sv",
      "tb/tdc_bench.sv",
      "tests/derivative/asmara_tdc4_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=bank",
      "+test=drain",
      "+test=density",
      "+test=tables",
      "+test=modes",
      "+test=resets",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tdc_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
