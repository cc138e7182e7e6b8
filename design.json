{
  "top": "brc_top",
  "files": ["rtl/brc_pkg.sv", "rtl/brc_[!p]*.sv", "rtl/lane_*.sv", "rtl/spine_*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8417, "target_ns": 0.8417}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "brc_top_tb",
    "files": ["tb/brc_tb_pkg.sv", "tb/brc_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=search", "+test=budget", "+test=flat",
                 "+test=config", "+test=gaps", "+test=overflow", "+test=reset_core",
                 "+test=reset_axi", "+test=reset_sweep +sweep_stride=64", "+test=arming",
                 "+test=regs"]
  },
  "spec": "doc/plan.rst",
  "model": "model/brc_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeram7_2048x39", "brc_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/brc_top/config.mk", "sdc": ["constraints/brc_top/func.sdc"]},
  "goal": {"figure": "bench_gsamples_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
