# ----------------------------------------------------------------------
# brc_lane.limits.toml        Lane partition sign-off limits
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 43000                  # trial synthesis, 42,647 at NUM_EVALUATORS 2

[limits]
ir_drop_pct = 0.8              # lane share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_64x256 = 4.0

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.8417             # 1.188 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.025]

# Outline at 56% utilization: 14,844 um2 of cells, taps and macros in the
# routed lane of run L6, over 0.56, with that run's core margin
[[goal]]
figure = "die_area_um2"
max = 28000
