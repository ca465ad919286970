{
  "top": "caltrg",
  "files": [
    "rtl/caltrg_pkg.sv",
    "rtl/caltrg_clock_gate.sv",
    "rtl/caltrg_reset_sync.sv",
    "rtl/caltrg_sram.sv",
    "rtl/caltrg_input.sv",
    "rtl/caltrg_lane.sv",
    "rtl/caltrg_regfile.sv",
    "rtl/caltrg_layer_sum.sv",
    "rtl/caltrg_quotient.sv",
    "rtl/caltrg_moment.sv",
    "rtl/caltrg_fit.sv",
    "rtl/caltrg_trigger.sv",
    "rtl/caltrg_readout.sv",
    "rtl/caltrg_axil.sv",
    "rtl/caltrg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_i",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "axi_clk_i",
      "period_ns": 14.5454,
      "target_ns": 14.5454
    }
  ],
  "reset": {
    "port": "rst_ni",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_ni",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "caltrg_tb",
    "files": [
      "tb/caltrg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=stalls +seed=1",
      "+test=axi +seed=1",
      "+test=tables",
      "+test=reset_table",
      "+test=config +seed=1",
      "+test=reset_compute +seed=1",
      "+test=reset_axi +seed=1",
      "+test=reset_both +seed=1",
      "+test=corners",
      "+test=stalls +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/caltrg_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/caltrg_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
