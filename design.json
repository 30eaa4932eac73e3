{
  "top": "kangri_mud",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "kangri_mud_tb",
    "files": ["tb/kangri_mud_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=modulations", "+test=lengths", "+test=backpressure", "+test=pilots",
                 "+test=powers", "+test=extrinsics", "+test=resets", "+test=slots", "+test=regen_pressure",
                 "+test=offsets", "+test=registers"]
  },
  "spec": "doc/plan.rst",
  "model": "model/kmud_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "iteration_rate_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
