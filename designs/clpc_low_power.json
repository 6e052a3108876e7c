{
  "top": "clpc",
  "files": [
    "build/low_power/src/rtl/sync_bit.sv",
    "build/low_power/src/rtl/reset_sync.sv",
    "build/low_power/src/rtl/clock_gate.sv",
    "build/low_power/src/rtl/sram_512x32.sv",
    "build/low_power/src/rtl/fb_capture.sv",
    "build/low_power/src/rtl/fb_fifo.sv",
    "build/low_power/src/rtl/ref_tap.sv",
    "build/low_power/src/rtl/gain_out.sv",
    "build/low_power/src/rtl/host_bridge.sv",
    "build/low_power/src/rtl/regfile.sv",
    "build/low_power/src/rtl/mem_ctrl.sv",
    "build/low_power/src/rtl/sequencer.sv",
    "build/low_power/src/rtl/corr_lane.sv",
    "build/low_power/src/rtl/corr_array.sv",
    "build/low_power/src/rtl/peak_search.sv",
    "build/low_power/src/rtl/divider.sv",
    "build/low_power/src/rtl/refine.sv",
    "build/low_power/src/rtl/farrow.sv",
    "build/low_power/src/rtl/ls_accum.sv",
    "build/low_power/src/rtl/gain_update.sv",
    "build/low_power/src/rtl/clpc.sv"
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
      "build/low_power/src/tb/clpc_arith.sv",
      "build/low_power/src/tb/clpc_host_check.sv",
      "build/low_power/src/tb/clpc_tb.sv"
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
  "model": "build/low_power/src/model/clpc_model.py",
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
