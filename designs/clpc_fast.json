{
  "top": "clpc",
  "files": [
    "build/fast/src/rtl/sync_bit.sv",
    "build/fast/src/rtl/reset_sync.sv",
    "build/fast/src/rtl/clock_gate.sv",
    "build/fast/src/rtl/sram_512x32.sv",
    "build/fast/src/rtl/fb_capture.sv",
    "build/fast/src/rtl/fb_fifo.sv",
    "build/fast/src/rtl/ref_tap.sv",
    "build/fast/src/rtl/gain_out.sv",
    "build/fast/src/rtl/host_bridge.sv",
    "build/fast/src/rtl/regfile.sv",
    "build/fast/src/rtl/mem_ctrl.sv",
    "build/fast/src/rtl/sequencer.sv",
    "build/fast/src/rtl/corr_lane.sv",
    "build/fast/src/rtl/corr_array.sv",
    "build/fast/src/rtl/peak_search.sv",
    "build/fast/src/rtl/divider.sv",
    "build/fast/src/rtl/refine.sv",
    "build/fast/src/rtl/farrow.sv",
    "build/fast/src/rtl/ls_accum.sv",
    "build/fast/src/rtl/gain_update.sv",
    "build/fast/src/rtl/clpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.138,
      "target_ns": 8.138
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
      "build/fast/src/tb/clpc_arith.sv",
      "build/fast/src/tb/clpc_host_check.sv",
      "build/fast/src/tb/clpc_tb.sv"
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
      "+test=rf_hold",
      "+test=new_result"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fast/src/model/clpc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "fast/constraints/func.sdc"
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
