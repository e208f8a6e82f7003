{
  "top": "itic",
  "files": [
    "build/eco/src/rtl/itic_icg.sv",
    "build/eco/src/rtl/itic_sync.sv",
    "build/eco/src/rtl/itic_rst_sync.sv",
    "build/eco/src/rtl/itic_sram.sv",
    "build/eco/src/rtl/itic_window.sv",
    "build/eco/src/rtl/itic_fir.sv",
    "build/eco/src/rtl/itic_lms.sv",
    "build/eco/src/rtl/itic_tracker.sv",
    "build/eco/src/rtl/itic_history.sv",
    "build/eco/src/rtl/itic_side.sv",
    "build/eco/src/rtl/itic_ctrl.sv",
    "build/eco/src/rtl/itic_nbuf.sv",
    "build/eco/src/rtl/itic_out.sv",
    "grade/rtl/itic_cdc.sv",
    "build/eco/src/rtl/itic_regs.sv",
    "build/eco/src/rtl/itic_ahb.sv",
    "build/eco/src/rtl/itic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_rd",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "HCLK",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_rd_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "HRESETn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "itic_tb",
    "files": [
      "build/eco/src/tb/itic_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=edges",
      "+test=impulse",
      "+test=runcycle",
      "+test=roles",
      "+test=histmax",
      "+test=rdreset +resetcross",
      "+test=reconfig",
      "+test=ahb",
      "+test=fabreset",
      "+test=handshake"
    ]
  },
  "spec": "build/eco/src/doc/spec.rst",
  "model": "build/eco/src/model/itic_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/config.mk",
    "sdc": [
      "constraints/func_1100.sdc"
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
