# ----------------------------------------------------------------------
# brc_top.toml                Top-level sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/brc_top.limits.toml"
design  = "design.json"

# The top holds four lanes flat in its decks, so every tool gets more time.
patience = 3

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

# The register file answers OKAY or SLVERR only, and its registers are words.
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "AXI4-Lite response bit 0 is 0 for both OKAY and SLVERR, the only responses given"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "byte offset within a 32-bit register; every access is a whole word"

# ----------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------

# Synthesis widens each coded stage's entry array into wider words and names
# the bits after the words. Flat synthesis also merges equal registers, so
# the top bit of the spine's and the lanes' scale_recip copies is one
# register, and the loader's cfg_data keeps no register of its own name.
[[retimed]]
registers = ["g_lane*.u_coded_stage.entry", "*scale_recip", "scale_recip_shared",
             "u_regs.u_loader.cfg_data"]
reason    = "synthesis widens the coded stages' entry arrays and renames their bits, and merges equal scale_recip and cfg_data registers"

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

# Feed points of the SoC's supply bumps on the top's M9 mesh, as written by
# scripts/bump_map.tcl from the top's grid database
sources.VDD = [
  ["M9", 7.200, 23.835],
  ["M9", 7.200, 29.835],
  ["M9", 7.200, 35.835],
  ["M9", 7.200, 67.035],
  ["M9", 7.200, 73.035],
  ["M9", 7.200, 79.035],
  ["M9", 7.200, 110.235],
  ["M9", 7.200, 116.235],
  ["M9", 7.200, 122.235],
  ["M9", 7.200, 153.435],
  ["M9", 7.200, 159.435],
  ["M9", 7.200, 165.435],
  ["M9", 7.200, 196.635],
  ["M9", 7.200, 202.635],
  ["M9", 7.200, 208.635],
  ["M9", 7.200, 239.835],
  ["M9", 7.200, 245.835],
  ["M9", 7.200, 251.835],
  ["M9", 7.200, 283.035],
  ["M9", 7.200, 289.035],
  ["M9", 7.200, 295.035],
  ["M9", 7.200, 326.235],
  ["M9", 7.200, 332.235],
  ["M9", 7.200, 338.235],
  ["M9", 50.400, 23.835],
  ["M9", 50.400, 29.835],
  ["M9", 50.400, 35.835],
  ["M9", 50.400, 67.035],
  ["M9", 50.400, 73.035],
  ["M9", 50.400, 79.035],
  ["M9", 50.400, 110.235],
  ["M9", 50.400, 116.235],
  ["M9", 50.400, 122.235],
  ["M9", 50.400, 153.435],
  ["M9", 50.400, 159.435],
  ["M9", 50.400, 165.435],
  ["M9", 50.400, 196.635],
  ["M9", 50.400, 202.635],
  ["M9", 50.400, 208.635],
  ["M9", 50.400, 239.835],
  ["M9", 50.400, 245.835],
  ["M9", 50.400, 251.835],
  ["M9", 50.400, 283.035],
  ["M9", 50.400, 289.035],
  ["M9", 50.400, 295.035],
  ["M9", 50.400, 326.235],
  ["M9", 50.400, 332.235],
  ["M9", 50.400, 338.235],
  ["M9", 93.600, 23.835],
  ["M9", 93.600, 29.835],
  ["M9", 93.600, 35.835],
  ["M9", 93.600, 67.035],
  ["M9", 93.600, 73.035],
  ["M9", 93.600, 79.035],
  ["M9", 93.600, 110.235],
  ["M9", 93.600, 116.235],
  ["M9", 93.600, 122.235],
  ["M9", 93.600, 153.435],
  ["M9", 93.600, 159.435],
  ["M9", 93.600, 165.435],
  ["M9", 93.600, 196.635],
  ["M9", 93.600, 202.635],
  ["M9", 93.600, 208.635],
  ["M9", 93.600, 239.835],
  ["M9", 93.600, 245.835],
  ["M9", 93.600, 251.835],
  ["M9", 93.600, 283.035],
  ["M9", 93.600, 289.035],
  ["M9", 93.600, 295.035],
  ["M9", 93.600, 326.235],
  ["M9", 93.600, 332.235],
  ["M9", 93.600, 338.235],
  ["M9", 136.800, 23.835],
  ["M9", 136.800, 29.835],
  ["M9", 136.800, 35.835],
  ["M9", 136.800, 67.035],
  ["M9", 136.800, 73.035],
  ["M9", 136.800, 79.035],
  ["M9", 136.800, 110.235],
  ["M9", 136.800, 116.235],
  ["M9", 136.800, 122.235],
  ["M9", 136.800, 153.435],
  ["M9", 136.800, 159.435],
  ["M9", 136.800, 165.435],
  ["M9", 136.800, 196.635],
  ["M9", 136.800, 202.635],
  ["M9", 136.800, 208.635],
  ["M9", 136.800, 239.835],
  ["M9", 136.800, 245.835],
  ["M9", 136.800, 251.835],
  ["M9", 136.800, 283.035],
  ["M9", 136.800, 289.035],
  ["M9", 136.800, 295.035],
  ["M9", 136.800, 326.235],
  ["M9", 136.800, 332.235],
  ["M9", 136.800, 338.235],
  ["M9", 180.000, 23.835],
  ["M9", 180.000, 29.835],
  ["M9", 180.000, 35.835],
  ["M9", 180.000, 67.035],
  ["M9", 180.000, 73.035],
  ["M9", 180.000, 79.035],
  ["M9", 180.000, 110.235],
  ["M9", 180.000, 116.235],
  ["M9", 180.000, 122.235],
  ["M9", 180.000, 153.435],
  ["M9", 180.000, 159.435],
  ["M9", 180.000, 165.435],
  ["M9", 180.000, 196.635],
  ["M9", 180.000, 202.635],
  ["M9", 180.000, 208.635],
  ["M9", 180.000, 239.835],
  ["M9", 180.000, 245.835],
  ["M9", 180.000, 251.835],
  ["M9", 180.000, 283.035],
  ["M9", 180.000, 289.035],
  ["M9", 180.000, 295.035],
  ["M9", 180.000, 326.235],
  ["M9", 180.000, 332.235],
  ["M9", 180.000, 338.235],
  ["M9", 223.200, 23.835],
  ["M9", 223.200, 29.835],
  ["M9", 223.200, 35.835],
  ["M9", 223.200, 67.035],
  ["M9", 223.200, 73.035],
  ["M9", 223.200, 79.035],
  ["M9", 223.200, 110.235],
  ["M9", 223.200, 116.235],
  ["M9", 223.200, 122.235],
  ["M9", 223.200, 153.435],
  ["M9", 223.200, 159.435],
  ["M9", 223.200, 165.435],
  ["M9", 223.200, 196.635],
  ["M9", 223.200, 202.635],
  ["M9", 223.200, 208.635],
  ["M9", 223.200, 239.835],
  ["M9", 223.200, 245.835],
  ["M9", 223.200, 251.835],
  ["M9", 223.200, 283.035],
  ["M9", 223.200, 289.035],
  ["M9", 223.200, 295.035],
  ["M9", 223.200, 326.235],
  ["M9", 223.200, 332.235],
  ["M9", 223.200, 338.235],
  ["M9", 266.400, 23.835],
  ["M9", 266.400, 29.835],
  ["M9", 266.400, 35.835],
  ["M9", 266.400, 67.035],
  ["M9", 266.400, 73.035],
  ["M9", 266.400, 79.035],
  ["M9", 266.400, 110.235],
  ["M9", 266.400, 116.235],
  ["M9", 266.400, 122.235],
  ["M9", 266.400, 153.435],
  ["M9", 266.400, 159.435],
  ["M9", 266.400, 165.435],
  ["M9", 266.400, 196.635],
  ["M9", 266.400, 202.635],
  ["M9", 266.400, 208.635],
  ["M9", 266.400, 239.835],
  ["M9", 266.400, 245.835],
  ["M9", 266.400, 251.835],
  ["M9", 266.400, 283.035],
  ["M9", 266.400, 289.035],
  ["M9", 266.400, 295.035],
  ["M9", 266.400, 326.235],
  ["M9", 266.400, 332.235],
  ["M9", 266.400, 338.235],
  ["M9", 309.600, 23.835],
  ["M9", 309.600, 29.835],
  ["M9", 309.600, 35.835],
  ["M9", 309.600, 67.035],
  ["M9", 309.600, 73.035],
  ["M9", 309.600, 79.035],
  ["M9", 309.600, 110.235],
  ["M9", 309.600, 116.235],
  ["M9", 309.600, 122.235],
  ["M9", 309.600, 153.435],
  ["M9", 309.600, 159.435],
  ["M9", 309.600, 165.435],
  ["M9", 309.600, 196.635],
  ["M9", 309.600, 202.635],
  ["M9", 309.600, 208.635],
  ["M9", 309.600, 239.835],
  ["M9", 309.600, 245.835],
  ["M9", 309.600, 251.835],
  ["M9", 309.600, 283.035],
  ["M9", 309.600, 289.035],
  ["M9", 309.600, 295.035],
  ["M9", 309.600, 326.235],
  ["M9", 309.600, 332.235],
  ["M9", 309.600, 338.235]
]
sources.VSS = [
  ["M9", 4.000, 45.435],
  ["M9", 4.000, 51.435],
  ["M9", 4.000, 57.435],
  ["M9", 4.000, 88.635],
  ["M9", 4.000, 94.635],
  ["M9", 4.000, 100.635],
  ["M9", 4.000, 131.835],
  ["M9", 4.000, 137.835],
  ["M9", 4.000, 143.835],
  ["M9", 4.000, 175.035],
  ["M9", 4.000, 181.035],
  ["M9", 4.000, 187.035],
  ["M9", 4.000, 218.235],
  ["M9", 4.000, 224.235],
  ["M9", 4.000, 230.235],
  ["M9", 4.000, 261.435],
  ["M9", 4.000, 267.435],
  ["M9", 4.000, 273.435],
  ["M9", 4.000, 304.635],
  ["M9", 4.000, 310.635],
  ["M9", 4.000, 316.635],
  ["M9", 4.000, 347.835],
  ["M9", 4.000, 353.835],
  ["M9", 4.000, 359.835],
  ["M9", 47.200, 45.435],
  ["M9", 47.200, 51.435],
  ["M9", 47.200, 57.435],
  ["M9", 47.200, 88.635],
  ["M9", 47.200, 94.635],
  ["M9", 47.200, 100.635],
  ["M9", 47.200, 131.835],
  ["M9", 47.200, 137.835],
  ["M9", 47.200, 143.835],
  ["M9", 47.200, 175.035],
  ["M9", 47.200, 181.035],
  ["M9", 47.200, 187.035],
  ["M9", 47.200, 218.235],
  ["M9", 47.200, 224.235],
  ["M9", 47.200, 230.235],
  ["M9", 47.200, 261.435],
  ["M9", 47.200, 267.435],
  ["M9", 47.200, 273.435],
  ["M9", 47.200, 304.635],
  ["M9", 47.200, 310.635],
  ["M9", 47.200, 316.635],
  ["M9", 47.200, 347.835],
  ["M9", 47.200, 353.835],
  ["M9", 47.200, 359.835],
  ["M9", 90.400, 45.435],
  ["M9", 90.400, 51.435],
  ["M9", 90.400, 57.435],
  ["M9", 90.400, 88.635],
  ["M9", 90.400, 94.635],
  ["M9", 90.400, 100.635],
  ["M9", 90.400, 131.835],
  ["M9", 90.400, 137.835],
  ["M9", 90.400, 143.835],
  ["M9", 90.400, 175.035],
  ["M9", 90.400, 181.035],
  ["M9", 90.400, 187.035],
  ["M9", 90.400, 218.235],
  ["M9", 90.400, 224.235],
  ["M9", 90.400, 230.235],
  ["M9", 90.400, 261.435],
  ["M9", 90.400, 267.435],
  ["M9", 90.400, 273.435],
  ["M9", 90.400, 304.635],
  ["M9", 90.400, 310.635],
  ["M9", 90.400, 316.635],
  ["M9", 90.400, 347.835],
  ["M9", 90.400, 353.835],
  ["M9", 90.400, 359.835],
  ["M9", 133.600, 45.435],
  ["M9", 133.600, 51.435],
  ["M9", 133.600, 57.435],
  ["M9", 133.600, 88.635],
  ["M9", 133.600, 94.635],
  ["M9", 133.600, 100.635],
  ["M9", 133.600, 131.835],
  ["M9", 133.600, 137.835],
  ["M9", 133.600, 143.835],
  ["M9", 133.600, 175.035],
  ["M9", 133.600, 181.035],
  ["M9", 133.600, 187.035],
  ["M9", 133.600, 218.235],
  ["M9", 133.600, 224.235],
  ["M9", 133.600, 230.235],
  ["M9", 133.600, 261.435],
  ["M9", 133.600, 267.435],
  ["M9", 133.600, 273.435],
  ["M9", 133.600, 304.635],
  ["M9", 133.600, 310.635],
  ["M9", 133.600, 316.635],
  ["M9", 133.600, 347.835],
  ["M9", 133.600, 353.835],
  ["M9", 133.600, 359.835],
  ["M9", 176.800, 45.435],
  ["M9", 176.800, 51.435],
  ["M9", 176.800, 57.435],
  ["M9", 176.800, 88.635],
  ["M9", 176.800, 94.635],
  ["M9", 176.800, 100.635],
  ["M9", 176.800, 131.835],
  ["M9", 176.800, 137.835],
  ["M9", 176.800, 143.835],
  ["M9", 176.800, 175.035],
  ["M9", 176.800, 181.035],
  ["M9", 176.800, 187.035],
  ["M9", 176.800, 218.235],
  ["M9", 176.800, 224.235],
  ["M9", 176.800, 230.235],
  ["M9", 176.800, 261.435],
  ["M9", 176.800, 267.435],
  ["M9", 176.800, 273.435],
  ["M9", 176.800, 304.635],
  ["M9", 176.800, 310.635],
  ["M9", 176.800, 316.635],
  ["M9", 176.800, 347.835],
  ["M9", 176.800, 353.835],
  ["M9", 176.800, 359.835],
  ["M9", 220.000, 45.435],
  ["M9", 220.000, 51.435],
  ["M9", 220.000, 57.435],
  ["M9", 220.000, 88.635],
  ["M9", 220.000, 94.635],
  ["M9", 220.000, 100.635],
  ["M9", 220.000, 131.835],
  ["M9", 220.000, 137.835],
  ["M9", 220.000, 143.835],
  ["M9", 220.000, 175.035],
  ["M9", 220.000, 181.035],
  ["M9", 220.000, 187.035],
  ["M9", 220.000, 218.235],
  ["M9", 220.000, 224.235],
  ["M9", 220.000, 230.235],
  ["M9", 220.000, 261.435],
  ["M9", 220.000, 267.435],
  ["M9", 220.000, 273.435],
  ["M9", 220.000, 304.635],
  ["M9", 220.000, 310.635],
  ["M9", 220.000, 316.635],
  ["M9", 220.000, 347.835],
  ["M9", 220.000, 353.835],
  ["M9", 220.000, 359.835],
  ["M9", 263.200, 45.435],
  ["M9", 263.200, 51.435],
  ["M9", 263.200, 57.435],
  ["M9", 263.200, 88.635],
  ["M9", 263.200, 94.635],
  ["M9", 263.200, 100.635],
  ["M9", 263.200, 131.835],
  ["M9", 263.200, 137.835],
  ["M9", 263.200, 143.835],
  ["M9", 263.200, 175.035],
  ["M9", 263.200, 181.035],
  ["M9", 263.200, 187.035],
  ["M9", 263.200, 218.235],
  ["M9", 263.200, 224.235],
  ["M9", 263.200, 230.235],
  ["M9", 263.200, 261.435],
  ["M9", 263.200, 267.435],
  ["M9", 263.200, 273.435],
  ["M9", 263.200, 304.635],
  ["M9", 263.200, 310.635],
  ["M9", 263.200, 316.635],
  ["M9", 263.200, 347.835],
  ["M9", 263.200, 353.835],
  ["M9", 263.200, 359.835],
  ["M9", 306.400, 45.435],
  ["M9", 306.400, 51.435],
  ["M9", 306.400, 57.435],
  ["M9", 306.400, 88.635],
  ["M9", 306.400, 94.635],
  ["M9", 306.400, 100.635],
  ["M9", 306.400, 131.835],
  ["M9", 306.400, 137.835],
  ["M9", 306.400, 143.835],
  ["M9", 306.400, 175.035],
  ["M9", 306.400, 181.035],
  ["M9", 306.400, 187.035],
  ["M9", 306.400, 218.235],
  ["M9", 306.400, 224.235],
  ["M9", 306.400, 230.235],
  ["M9", 306.400, 261.435],
  ["M9", 306.400, 267.435],
  ["M9", 306.400, 273.435],
  ["M9", 306.400, 304.635],
  ["M9", 306.400, 310.635],
  ["M9", 306.400, 316.635],
  ["M9", 306.400, 347.835],
  ["M9", 306.400, 353.835],
  ["M9", 306.400, 359.835]
]
