{
  "top": "clpc",
  "files": [
    "build/rf_hold/src/rtl/sync_bit.sv",
    "build/rf_hold/src/rtl/reset_sync.sv",
    "build/rf_hold/src/rtl/clock_gate.sv",
    "build/rf_hold/src/rtl/sram_512x32.sv",
    "build/rf_hold/src/rtl/fb_capture.sv",
    "build/rf_hold/src/rtl/fb_fifo.sv",
    "build/rf_hold/src/rtl/ref_tap.sv",
    "build/rf_hold/src/rtl/gain_out.sv",
    "build/rf_hold/src/rtl/host_bridge.sv",
    "build/rf_hold/src/rtl/regfile.sv",
    "build/rf_hold/src/rtl/mem_ctrl.sv",
    "build/rf_hold/src/rtl/sequencer.sv",
    "build/rf_hold/src/rtl/corr_lane.sv",
    "build/rf_hold/src/rtl/corr_array.sv",
    "build/rf_hold/src/rtl/peak_search.sv",
    "build/rf_hold/src/rtl/divider.sv",
    "build/rf_hold/src/rtl/refine.sv",
    "build/rf_hold/src/rtl/farrow.sv",
    "build/rf_hold/src/rtl/ls_accum.sv",
    "build/rf_hold/src/rtl/gain_update.sv",
    "build/rf_hold/src/rtl/clpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "clk_dfe",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "clk_fb",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "clk_host",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dfe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "clpc_tb",
    "files": [
      "build/rf_hold/src/tb/clpc_arith.sv",
      "build/rf_hold/src/tb/clpc_host_check.sv",
      "build/rf_hold/src/tb/clpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/meas_x.hex",
      "tests/cases/meas_y.hex",
      "tests/cases/meas_cfg.hex",
      "tests/cases/meas_exp.hex",
      "tests/cases/meas_m.hex"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_dfe",
      "+test=reset_fb",
      "+test=reset_host",
      "+test=abandon",
      "+test=strobes",
      "+test=registers",
      "+test=cases",
      "+test=divider",
      "+test=rf_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rf_hold/src/model/clpc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
