{
  "top": "pce",
  "files": [
    "rtl/pce_pkg.sv",
    "rtl/pce_clock_gate.sv",
    "rtl/pce_sram_256x64.sv",
    "rtl/pce_sram_64x256.sv",
    "rtl/pce_reset_tree.sv",
    "rtl/pce_slot.sv",
    "rtl/pce_ingress.sv",
    "rtl/pce_trie.sv",
    "rtl/pce_port_xlate.sv",
    "rtl/pce_proto_xlate.sv",
    "rtl/pce_rule_array.sv",
    "rtl/pce_rule_match.sv",
    "rtl/pce_priority.sv",
    "rtl/pce_action.sv",
    "rtl/pce.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pce_tb",
    "files": ["tb/pce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=config",
      "+test=hitless",
      "+test=staging",
      "+test=reset",
      "+test=widths",
      "+test=prefixes",
      "+test=priority",
      "+test=random",
      "+test=leaves"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pce_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
