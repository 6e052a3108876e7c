{
  "top": "clpc",
  "files": [
    "build/sram1k/src/rtl/sync_bit.sv",
    "build/sram1k/src/rtl/reset_sync.sv",
    "build/sram1k/src/rtl/clock_gate.sv",
    "build/sram1k/src/rtl/sram_512x32.sv",
    "build/sram1k/src/rtl/fb_capture.sv",
    "build/sram1k/src/rtl/fb_fifo.sv",
    "build/sram1k/src/rtl/ref_tap.sv",
    "build/sram1k/src/rtl/gain_out.sv",
    "build/sram1k/src/rtl/host_bridge.sv",
    "build/sram1k/src/rtl/regfile.sv",
    "build/sram1k/src/rtl/mem_ctrl.sv",
    "build/sram1k/src/rtl/sequencer.sv",
    "build/sram1k/src/rtl/corr_lane.sv",
    "build/sram1k/src/rtl/corr_array.sv",
    "build/sram1k/src/rtl/peak_search.sv",
    "build/sram1k/src/rtl/divider.sv",
    "build/sram1k/src/rtl/refine.sv",
    "build/sram1k/src/rtl/farrow.sv",
    "build/sram1k/src/rtl/ls_accum.sv",
    "build/sram1k/src/rtl/gain_update.sv",
    "build/sram1k/src/rtl/clpc.sv"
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
      "build/sram1k/src/tb/clpc_arith.sv",
      "build/sram1k/src/tb/clpc_host_check.sv",
      "build/sram1k/src/tb/clpc_tb.sv"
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
  "model": "build/sram1k/src/model/clpc_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "sram1k/constraints/func.sdc"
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
