{
  "top": "clpc",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/fb_capture.sv",
    "rtl/fb_fifo.sv",
    "rtl/ref_tap.sv",
    "rtl/gain_out.sv",
    "rtl/host_bridge.sv",
    "rtl/regfile.sv",
    "rtl/mem_ctrl.sv",
    "rtl/sequencer.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_array.sv",
    "rtl/peak_search.sv",
    "rtl/divider.sv",
    "rtl/refine.sv",
    "rtl/farrow.sv",
    "rtl/ls_accum.sv",
    "rtl/gain_update.sv",
    "rtl/clpc.sv"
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
      "tb/clpc_arith.sv",
      "tb/clpc_host_check.sv",
      "tb/clpc_tb.sv"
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
      "+test=divider"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/clpc_model.py",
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
