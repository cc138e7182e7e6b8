{
  "top": "brc_lane",
  "files": ["rtl/brc_pkg.sv", "rtl/brc_lane.sv", "rtl/lane_*.sv",
            "rtl/brc_sram_256x64.sv", "rtl/brc_sram_64x256.sv", "rtl/brc_clock_gate.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8417, "target_ns": 0.8417}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "brc_top_tb",
    "files": ["rtl/brc_top.sv", "rtl/spine_*.sv", "rtl/brc_reset_sync.sv", "rtl/brc_sram_2048x39.sv",
              "tb/brc_tb_pkg.sv", "tb/brc_top_tb.sv"],
    "inc": [],
    "instance": "dut.u_lane0",
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=search", "+test=budget", "+test=flat",
                 "+test=config", "+test=gaps", "+test=overflow", "+test=reset_core",
                 "+test=reset_axi", "+test=reset_both", "+test=arming", "+test=regs"]
  },
  "spec": "doc/plan.rst",
  "model": "model/brc_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/brc_lane/config.mk", "sdc": ["constraints/brc_lane/func.sdc"]},
  "goal": {"figure": "bench_gsamples_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
