{
  "top": "itic",
  "files": [
    "rtl/itic_icg.sv", "rtl/itic_sync.sv", "rtl/itic_rst_sync.sv", "rtl/itic_sram.sv",
    "rtl/itic_window.sv", "rtl/itic_fir.sv", "rtl/itic_lms.sv", "rtl/itic_tracker.sv",
    "rtl/itic_history.sv", "rtl/itic_side.sv",
    "rtl/itic_ctrl.sv", "rtl/itic_nbuf.sv", "rtl/itic_out.sv",
    "rtl/itic_cdc.sv", "rtl/itic_regs.sv", "rtl/itic_ahb.sv", "rtl/itic.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_rd", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "HCLK", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_rd_n", "active": "low", "sync": false},
  "more_resets": [{"port": "HRESETn", "active": "low", "sync": false}],
  "bench": {
    "top": "itic_tb",
    "files": ["tb/itic_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=gaps", "+test=edges", "+test=impulse",
                 "+test=runcycle", "+test=roles", "+test=histmax", "+test=rdreset",
                 "+test=reconfig", "+test=ahb", "+test=fabreset", "+test=handshake"]
  },
  "spec": "doc/spec.rst",
  "model": "model/itic_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
