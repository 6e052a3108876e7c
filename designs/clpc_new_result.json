{
  "top": "clpc",
  "files": [
    "build/new_result/src/rtl/sync_bit.sv",
    "build/new_result/src/rtl/reset_sync.sv",
    "build/new_result/src/rtl/clock_gate.sv",
    "build/new_result/src/rtl/sram_512x32.sv",
    "build/new_result/src/rtl/fb_capture.sv",
    "build/new_result/src/rtl/fb_fifo.sv",
    "build/new_result/src/rtl/ref_tap.sv",
    "build/new_result/src/rtl/gain_out.sv",
    "build/new_result/src/rtl/host_bridge.sv",
    "build/new_result/src/rtl/regfile.sv",
    "build/new_result/src/rtl/mem_ctrl.sv",
    "build/new_result/src/rtl/sequencer.sv",
    "build/new_result/src/rtl/corr_lane.sv",
    "build/new_result/src/rtl/corr_array.sv",
    "build/new_result/src/rtl/peak_search.sv",
    "build/new_result/src/rtl/divider.sv",
    "build/new_result/src/rtl/refine.sv",
    "build/new_result/src/rtl/farrow.sv",
    "build/new_result/src/rtl/ls_accum.sv",
    "build/new_result/src/rtl/gain_update.sv",
    "build/new_result/src/rtl/clpc.sv"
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
      "build/new_result/src/tb/clpc_arith.sv",
      "build/new_result/src/tb/clpc_host_check.sv",
      "build/new_result/src/tb/clpc_tb.sv"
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
  "model": "build/new_result/src/model/clpc_model.py",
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
