# ----------------------------------------------------------------------
# brc_top.limits.toml         Top-level sign-off limits
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 40000                  # trial synthesis of the spine, 37,903 at freeze

[limits]
ir_drop_pct = 2.2              # top share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 5.0

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.6834             # 594 MHz, core clock divided by 2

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

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.840]
output_ns = [0.0, 0.840]

[[goal]]
figure = "bench_gsamples_per_s"
min = 4.75

[[goal]]
figure = "bench_search_latency_cycles"   # last trial size into the top to the final scale at the lanes' inputs
max = 256
