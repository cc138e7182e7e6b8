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

# Each SRAM is read through its platform view without the view's power
# groups (scripts/sram_view.py, make sram-views), timing unchanged, so that
# power.macro_mw of the limits, the specification's figure, is its whole
# power in power and IR analysis.

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]
lib   = "build/sram_views/fakeram_256x64.lib"

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]
lib   = "build/sram_views/fakeram7_64x256.lib"

# The bench runs the lane inside the top, which also holds the window table
[[macro]]
name  = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]
lib   = "build/sram_views/fakeram7_2048x39.lib"

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The budgets of the one rebudget from the first flat timing (Ballast-BRC
# Integration Notes, section 4), in both modes: in shift the functional pins
# keep their functional budgets, which the 10 ns period meets with room to
# spare.
[[timing.port]]
name      = ["smp_*"]
input_ns  = [0.0, 0.4187]

[[timing.port]]
name      = ["cfg_*"]
input_ns  = [0.0, 0.4699]

[[timing.port]]
name      = ["trial_*"]
output_ns = [0.0, 0.4387]

[[timing.port]]
name      = ["scale_*"]
input_ns  = [0.0, 0.4658]

[[timing.port]]
name      = ["rst_n"]
input_ns  = [0.0, 0.4211]

[[timing.port]]
name      = ["stat_*"]
output_ns = [0.0, 0.3837]

[[timing.port]]
name      = ["coded_*"]
input_ns  = [0.0, 0.4629]
output_ns = [0.0, 0.552]

[[timing.port]]
name       = ["scan_*"]
input_ns   = [0.0, 0.4629]
output_ns  = [0.0, 0.4629]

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

# The lane keeps the plan's full scan port list, but has no reset
# synchronizer, and its clock gates take scan_en as their test enable.
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "scan port of the plan's lane interface that no lane logic needs"

# ----------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------

# Synthesis widens each eight-entry DCT array into two words, so a bit's
# name in the netlist reads as another entry's bit in the RTL.
[[retimed]]
registers = ["u_dct.row_input_choice", "u_dct.row_input_invert",
             "u_dct.row_term", "u_dct.row_term_invert",
             "u_dct.row_low", "u_dct.row_carry", "u_dct.row_high",
             "u_dct.read_choice", "u_dct.read_invert",
             "u_dct.column_term", "u_dct.column_term_invert",
             "u_dct.column_low", "u_dct.column_carry", "u_dct.column_high",
             "*coef_position"]
reason = "synthesis widens the DCT's eight-entry arrays into two words and renames their bits; coef_position is merged into coef_index"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
