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

[[macro]]
name  = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]
lib   = "build/sram_views/fakeram7_2048x39.lib"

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
  ["M9", 6.700, 26.535],
  ["M9", 6.700, 32.535],
  ["M9", 6.700, 38.535],
  ["M9", 6.700, 69.735],
  ["M9", 6.700, 75.735],
  ["M9", 6.700, 81.735],
  ["M9", 6.700, 112.935],
  ["M9", 6.700, 118.935],
  ["M9", 6.700, 124.935],
  ["M9", 6.700, 156.135],
  ["M9", 6.700, 162.135],
  ["M9", 6.700, 168.135],
  ["M9", 6.700, 199.335],
  ["M9", 6.700, 205.335],
  ["M9", 6.700, 211.335],
  ["M9", 6.700, 242.535],
  ["M9", 6.700, 248.535],
  ["M9", 6.700, 254.535],
  ["M9", 6.700, 285.735],
  ["M9", 6.700, 291.735],
  ["M9", 6.700, 297.735],
  ["M9", 6.700, 328.935],
  ["M9", 6.700, 334.935],
  ["M9", 6.700, 340.935],
  ["M9", 49.900, 26.535],
  ["M9", 49.900, 32.535],
  ["M9", 49.900, 38.535],
  ["M9", 49.900, 69.735],
  ["M9", 49.900, 75.735],
  ["M9", 49.900, 81.735],
  ["M9", 49.900, 112.935],
  ["M9", 49.900, 118.935],
  ["M9", 49.900, 124.935],
  ["M9", 49.900, 156.135],
  ["M9", 49.900, 162.135],
  ["M9", 49.900, 168.135],
  ["M9", 49.900, 199.335],
  ["M9", 49.900, 205.335],
  ["M9", 49.900, 211.335],
  ["M9", 49.900, 242.535],
  ["M9", 49.900, 248.535],
  ["M9", 49.900, 254.535],
  ["M9", 49.900, 285.735],
  ["M9", 49.900, 291.735],
  ["M9", 49.900, 297.735],
  ["M9", 49.900, 328.935],
  ["M9", 49.900, 334.935],
  ["M9", 49.900, 340.935],
  ["M9", 93.100, 26.535],
  ["M9", 93.100, 32.535],
  ["M9", 93.100, 38.535],
  ["M9", 93.100, 69.735],
  ["M9", 93.100, 75.735],
  ["M9", 93.100, 81.735],
  ["M9", 93.100, 112.935],
  ["M9", 93.100, 118.935],
  ["M9", 93.100, 124.935],
  ["M9", 93.100, 156.135],
  ["M9", 93.100, 162.135],
  ["M9", 93.100, 168.135],
  ["M9", 93.100, 199.335],
  ["M9", 93.100, 205.335],
  ["M9", 93.100, 211.335],
  ["M9", 93.100, 242.535],
  ["M9", 93.100, 248.535],
  ["M9", 93.100, 254.535],
  ["M9", 93.100, 285.735],
  ["M9", 93.100, 291.735],
  ["M9", 93.100, 297.735],
  ["M9", 93.100, 328.935],
  ["M9", 93.100, 334.935],
  ["M9", 93.100, 340.935],
  ["M9", 136.300, 26.535],
  ["M9", 136.300, 32.535],
  ["M9", 136.300, 38.535],
  ["M9", 136.300, 69.735],
  ["M9", 136.300, 75.735],
  ["M9", 136.300, 81.735],
  ["M9", 136.300, 112.935],
  ["M9", 136.300, 118.935],
  ["M9", 136.300, 124.935],
  ["M9", 136.300, 156.135],
  ["M9", 136.300, 162.135],
  ["M9", 136.300, 168.135],
  ["M9", 136.300, 199.335],
  ["M9", 136.300, 205.335],
  ["M9", 136.300, 211.335],
  ["M9", 136.300, 242.535],
  ["M9", 136.300, 248.535],
  ["M9", 136.300, 254.535],
  ["M9", 136.300, 285.735],
  ["M9", 136.300, 291.735],
  ["M9", 136.300, 297.735],
  ["M9", 136.300, 328.935],
  ["M9", 136.300, 334.935],
  ["M9", 136.300, 340.935],
  ["M9", 179.500, 26.535],
  ["M9", 179.500, 32.535],
  ["M9", 179.500, 38.535],
  ["M9", 179.500, 69.735],
  ["M9", 179.500, 75.735],
  ["M9", 179.500, 81.735],
  ["M9", 179.500, 112.935],
  ["M9", 179.500, 118.935],
  ["M9", 179.500, 124.935],
  ["M9", 179.500, 156.135],
  ["M9", 179.500, 162.135],
  ["M9", 179.500, 168.135],
  ["M9", 179.500, 199.335],
  ["M9", 179.500, 205.335],
  ["M9", 179.500, 211.335],
  ["M9", 179.500, 242.535],
  ["M9", 179.500, 248.535],
  ["M9", 179.500, 254.535],
  ["M9", 179.500, 285.735],
  ["M9", 179.500, 291.735],
  ["M9", 179.500, 297.735],
  ["M9", 179.500, 328.935],
  ["M9", 179.500, 334.935],
  ["M9", 179.500, 340.935],
  ["M9", 222.700, 26.535],
  ["M9", 222.700, 32.535],
  ["M9", 222.700, 38.535],
  ["M9", 222.700, 69.735],
  ["M9", 222.700, 75.735],
  ["M9", 222.700, 81.735],
  ["M9", 222.700, 112.935],
  ["M9", 222.700, 118.935],
  ["M9", 222.700, 124.935],
  ["M9", 222.700, 156.135],
  ["M9", 222.700, 162.135],
  ["M9", 222.700, 168.135],
  ["M9", 222.700, 199.335],
  ["M9", 222.700, 205.335],
  ["M9", 222.700, 211.335],
  ["M9", 222.700, 242.535],
  ["M9", 222.700, 248.535],
  ["M9", 222.700, 254.535],
  ["M9", 222.700, 285.735],
  ["M9", 222.700, 291.735],
  ["M9", 222.700, 297.735],
  ["M9", 222.700, 328.935],
  ["M9", 222.700, 334.935],
  ["M9", 222.700, 340.935],
  ["M9", 265.900, 26.535],
  ["M9", 265.900, 32.535],
  ["M9", 265.900, 38.535],
  ["M9", 265.900, 69.735],
  ["M9", 265.900, 75.735],
  ["M9", 265.900, 81.735],
  ["M9", 265.900, 112.935],
  ["M9", 265.900, 118.935],
  ["M9", 265.900, 124.935],
  ["M9", 265.900, 156.135],
  ["M9", 265.900, 162.135],
  ["M9", 265.900, 168.135],
  ["M9", 265.900, 199.335],
  ["M9", 265.900, 205.335],
  ["M9", 265.900, 211.335],
  ["M9", 265.900, 242.535],
  ["M9", 265.900, 248.535],
  ["M9", 265.900, 254.535],
  ["M9", 265.900, 285.735],
  ["M9", 265.900, 291.735],
  ["M9", 265.900, 297.735],
  ["M9", 265.900, 328.935],
  ["M9", 265.900, 334.935],
  ["M9", 265.900, 340.935],
  ["M9", 309.100, 26.535],
  ["M9", 309.100, 32.535],
  ["M9", 309.100, 38.535],
  ["M9", 309.100, 69.735],
  ["M9", 309.100, 75.735],
  ["M9", 309.100, 81.735],
  ["M9", 309.100, 112.935],
  ["M9", 309.100, 118.935],
  ["M9", 309.100, 124.935],
  ["M9", 309.100, 156.135],
  ["M9", 309.100, 162.135],
  ["M9", 309.100, 168.135],
  ["M9", 309.100, 199.335],
  ["M9", 309.100, 205.335],
  ["M9", 309.100, 211.335],
  ["M9", 309.100, 242.535],
  ["M9", 309.100, 248.535],
  ["M9", 309.100, 254.535],
  ["M9", 309.100, 285.735],
  ["M9", 309.100, 291.735],
  ["M9", 309.100, 297.735],
  ["M9", 309.100, 328.935],
  ["M9", 309.100, 334.935],
  ["M9", 309.100, 340.935],
  ["M9", 352.300, 26.535],
  ["M9", 352.300, 32.535],
  ["M9", 352.300, 38.535],
  ["M9", 352.300, 69.735],
  ["M9", 352.300, 75.735],
  ["M9", 352.300, 81.735],
  ["M9", 352.300, 112.935],
  ["M9", 352.300, 118.935],
  ["M9", 352.300, 124.935],
  ["M9", 352.300, 156.135],
  ["M9", 352.300, 162.135],
  ["M9", 352.300, 168.135],
  ["M9", 352.300, 199.335],
  ["M9", 352.300, 205.335],
  ["M9", 352.300, 211.335],
  ["M9", 352.300, 242.535],
  ["M9", 352.300, 248.535],
  ["M9", 352.300, 254.535],
  ["M9", 352.300, 285.735],
  ["M9", 352.300, 291.735],
  ["M9", 352.300, 297.735],
  ["M9", 352.300, 328.935],
  ["M9", 352.300, 334.935],
  ["M9", 352.300, 340.935]
]
sources.VSS = [
  ["M9", 4.000, 48.135],
  ["M9", 4.000, 54.135],
  ["M9", 4.000, 60.135],
  ["M9", 4.000, 91.335],
  ["M9", 4.000, 97.335],
  ["M9", 4.000, 103.335],
  ["M9", 4.000, 134.535],
  ["M9", 4.000, 140.535],
  ["M9", 4.000, 146.535],
  ["M9", 4.000, 177.735],
  ["M9", 4.000, 183.735],
  ["M9", 4.000, 189.735],
  ["M9", 4.000, 220.935],
  ["M9", 4.000, 226.935],
  ["M9", 4.000, 232.935],
  ["M9", 4.000, 264.135],
  ["M9", 4.000, 270.135],
  ["M9", 4.000, 276.135],
  ["M9", 4.000, 307.335],
  ["M9", 4.000, 313.335],
  ["M9", 4.000, 319.335],
  ["M9", 4.000, 350.535],
  ["M9", 4.000, 356.535],
  ["M9", 4.000, 362.535],
  ["M9", 47.200, 48.135],
  ["M9", 47.200, 54.135],
  ["M9", 47.200, 60.135],
  ["M9", 47.200, 91.335],
  ["M9", 47.200, 97.335],
  ["M9", 47.200, 103.335],
  ["M9", 47.200, 134.535],
  ["M9", 47.200, 140.535],
  ["M9", 47.200, 146.535],
  ["M9", 47.200, 177.735],
  ["M9", 47.200, 183.735],
  ["M9", 47.200, 189.735],
  ["M9", 47.200, 220.935],
  ["M9", 47.200, 226.935],
  ["M9", 47.200, 232.935],
  ["M9", 47.200, 264.135],
  ["M9", 47.200, 270.135],
  ["M9", 47.200, 276.135],
  ["M9", 47.200, 307.335],
  ["M9", 47.200, 313.335],
  ["M9", 47.200, 319.335],
  ["M9", 47.200, 350.535],
  ["M9", 47.200, 356.535],
  ["M9", 47.200, 362.535],
  ["M9", 90.400, 48.135],
  ["M9", 90.400, 54.135],
  ["M9", 90.400, 60.135],
  ["M9", 90.400, 91.335],
  ["M9", 90.400, 97.335],
  ["M9", 90.400, 103.335],
  ["M9", 90.400, 134.535],
  ["M9", 90.400, 140.535],
  ["M9", 90.400, 146.535],
  ["M9", 90.400, 177.735],
  ["M9", 90.400, 183.735],
  ["M9", 90.400, 189.735],
  ["M9", 90.400, 220.935],
  ["M9", 90.400, 226.935],
  ["M9", 90.400, 232.935],
  ["M9", 90.400, 264.135],
  ["M9", 90.400, 270.135],
  ["M9", 90.400, 276.135],
  ["M9", 90.400, 307.335],
  ["M9", 90.400, 313.335],
  ["M9", 90.400, 319.335],
  ["M9", 90.400, 350.535],
  ["M9", 90.400, 356.535],
  ["M9", 90.400, 362.535],
  ["M9", 133.600, 48.135],
  ["M9", 133.600, 54.135],
  ["M9", 133.600, 60.135],
  ["M9", 133.600, 91.335],
  ["M9", 133.600, 97.335],
  ["M9", 133.600, 103.335],
  ["M9", 133.600, 134.535],
  ["M9", 133.600, 140.535],
  ["M9", 133.600, 146.535],
  ["M9", 133.600, 177.735],
  ["M9", 133.600, 183.735],
  ["M9", 133.600, 189.735],
  ["M9", 133.600, 220.935],
  ["M9", 133.600, 226.935],
  ["M9", 133.600, 232.935],
  ["M9", 133.600, 264.135],
  ["M9", 133.600, 270.135],
  ["M9", 133.600, 276.135],
  ["M9", 133.600, 307.335],
  ["M9", 133.600, 313.335],
  ["M9", 133.600, 319.335],
  ["M9", 133.600, 350.535],
  ["M9", 133.600, 356.535],
  ["M9", 133.600, 362.535],
  ["M9", 176.800, 48.135],
  ["M9", 176.800, 54.135],
  ["M9", 176.800, 60.135],
  ["M9", 176.800, 91.335],
  ["M9", 176.800, 97.335],
  ["M9", 176.800, 103.335],
  ["M9", 176.800, 134.535],
  ["M9", 176.800, 140.535],
  ["M9", 176.800, 146.535],
  ["M9", 176.800, 177.735],
  ["M9", 176.800, 183.735],
  ["M9", 176.800, 189.735],
  ["M9", 176.800, 220.935],
  ["M9", 176.800, 226.935],
  ["M9", 176.800, 232.935],
  ["M9", 176.800, 264.135],
  ["M9", 176.800, 270.135],
  ["M9", 176.800, 276.135],
  ["M9", 176.800, 307.335],
  ["M9", 176.800, 313.335],
  ["M9", 176.800, 319.335],
  ["M9", 176.800, 350.535],
  ["M9", 176.800, 356.535],
  ["M9", 176.800, 362.535],
  ["M9", 220.000, 48.135],
  ["M9", 220.000, 54.135],
  ["M9", 220.000, 60.135],
  ["M9", 220.000, 91.335],
  ["M9", 220.000, 97.335],
  ["M9", 220.000, 103.335],
  ["M9", 220.000, 134.535],
  ["M9", 220.000, 140.535],
  ["M9", 220.000, 146.535],
  ["M9", 220.000, 177.735],
  ["M9", 220.000, 183.735],
  ["M9", 220.000, 189.735],
  ["M9", 220.000, 220.935],
  ["M9", 220.000, 226.935],
  ["M9", 220.000, 232.935],
  ["M9", 220.000, 264.135],
  ["M9", 220.000, 270.135],
  ["M9", 220.000, 276.135],
  ["M9", 220.000, 307.335],
  ["M9", 220.000, 313.335],
  ["M9", 220.000, 319.335],
  ["M9", 220.000, 350.535],
  ["M9", 220.000, 356.535],
  ["M9", 220.000, 362.535],
  ["M9", 263.200, 48.135],
  ["M9", 263.200, 54.135],
  ["M9", 263.200, 60.135],
  ["M9", 263.200, 91.335],
  ["M9", 263.200, 97.335],
  ["M9", 263.200, 103.335],
  ["M9", 263.200, 134.535],
  ["M9", 263.200, 140.535],
  ["M9", 263.200, 146.535],
  ["M9", 263.200, 177.735],
  ["M9", 263.200, 183.735],
  ["M9", 263.200, 189.735],
  ["M9", 263.200, 220.935],
  ["M9", 263.200, 226.935],
  ["M9", 263.200, 232.935],
  ["M9", 263.200, 264.135],
  ["M9", 263.200, 270.135],
  ["M9", 263.200, 276.135],
  ["M9", 263.200, 307.335],
  ["M9", 263.200, 313.335],
  ["M9", 263.200, 319.335],
  ["M9", 263.200, 350.535],
  ["M9", 263.200, 356.535],
  ["M9", 263.200, 362.535],
  ["M9", 306.400, 48.135],
  ["M9", 306.400, 54.135],
  ["M9", 306.400, 60.135],
  ["M9", 306.400, 91.335],
  ["M9", 306.400, 97.335],
  ["M9", 306.400, 103.335],
  ["M9", 306.400, 134.535],
  ["M9", 306.400, 140.535],
  ["M9", 306.400, 146.535],
  ["M9", 306.400, 177.735],
  ["M9", 306.400, 183.735],
  ["M9", 306.400, 189.735],
  ["M9", 306.400, 220.935],
  ["M9", 306.400, 226.935],
  ["M9", 306.400, 232.935],
  ["M9", 306.400, 264.135],
  ["M9", 306.400, 270.135],
  ["M9", 306.400, 276.135],
  ["M9", 306.400, 307.335],
  ["M9", 306.400, 313.335],
  ["M9", 306.400, 319.335],
  ["M9", 306.400, 350.535],
  ["M9", 306.400, 356.535],
  ["M9", 306.400, 362.535],
  ["M9", 349.600, 48.135],
  ["M9", 349.600, 54.135],
  ["M9", 349.600, 60.135],
  ["M9", 349.600, 91.335],
  ["M9", 349.600, 97.335],
  ["M9", 349.600, 103.335],
  ["M9", 349.600, 134.535],
  ["M9", 349.600, 140.535],
  ["M9", 349.600, 146.535],
  ["M9", 349.600, 177.735],
  ["M9", 349.600, 183.735],
  ["M9", 349.600, 189.735],
  ["M9", 349.600, 220.935],
  ["M9", 349.600, 226.935],
  ["M9", 349.600, 232.935],
  ["M9", 349.600, 264.135],
  ["M9", 349.600, 270.135],
  ["M9", 349.600, 276.135],
  ["M9", 349.600, 307.335],
  ["M9", 349.600, 313.335],
  ["M9", 349.600, 319.335],
  ["M9", 349.600, 350.535],
  ["M9", 349.600, 356.535],
  ["M9", 349.600, 362.535]
]
