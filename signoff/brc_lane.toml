# ----------------------------------------------------------------------
# brc_lane.toml               Lane partition sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/brc_lane.limits.toml"
design  = "designs/brc_lane.json"

[files]
synth = "build/brc_lane/1_synth.v"
odb   = "build/brc_lane/final.odb"
gds   = "build/brc_lane/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/brc_lane/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/brc_lane/shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The bench runs the lane inside the top, which also holds the window table
[[macro]]
name  = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Every lane port is registered next to its pin, so the spine gets 55% of
# the period on each side of the boundary until the flat rebudget.
[[timing.port]]
name       = ["smp_*", "trial_*", "scale_*", "cfg_*", "coded_*", "stat_*", "scan_*", "rst_n"]
input_pct  = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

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
