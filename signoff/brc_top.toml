# ----------------------------------------------------------------------
# brc_top.toml                Top-level sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/brc_top.limits.toml"
design  = "design.json"

[files]
synth = "build/brc_top/1_synth.v"
odb   = "build/brc_top/final.odb"
gds   = "build/brc_top/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/brc_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/brc_top/shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

# Hardened lane; its views are written by the lane's own flow
[[macro]]
name = "brc_lane"
lef  = "build/brc_lane/brc_lane.lef"
gds  = "build/brc_lane/final.gds"
lib  = { slow = "build/brc_lane/brc_lane_SS.lib", typical = "build/brc_lane/brc_lane_TT.lib", fast = "build/brc_lane/brc_lane_FF.lib" }

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# In shift the functional pins keep their functional budgets, which the
# 10 ns period meets with room to spare.
[[timing.port]]
name      = ["pix_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.340]

[[timing.port]]
name      = ["out_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["s_axil_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.840]
output_ns = [0.0, 0.840]

# The enable comes from a core-clock register in the SoC clock controller
# and is registered at the spine pin, so half the period is left outside.
[[timing.port]]
name      = ["axi_clk_en"]
input_ns  = [0.0, 0.420]

# Scan pins enter and leave at the south end and cross the spine to the
# lanes, so they leave the larger share of the period inside.
[[timing.port]]
name       = ["scan_*"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
stages = 2
reason = "core reset pin, asserted asynchronously and synchronized on core_clk"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
modes  = ["func"]
stages = 2
reason = "AXI reset pin, asserted asynchronously and synchronized on axi_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "in shift the scan-mode bypass passes each raw reset past its synchronizer, and the tester holds both high"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Each spine chain changes once between axi_clk and core_clk flops
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch at the clock-domain change of each spine scan chain"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and their chains stitched on the placed database"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
