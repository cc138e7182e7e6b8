# ==============================================================================
# settings.tcl          Lane floorplan and placement settings
# ==============================================================================

# Untimed names that the flow accepts
set sdc_allowed     {}

# Outline
set utilization     0.56
set aspect          1.2
set core_margin     2.160

# Pins
set pin_layers      { M4 M6 }
set pin_length      0.480
set north_groups    { smp_* cfg_* trial_* scale_* }
set south_groups    { rst_n stat_* scan_* coded_* }

# Macros
set buffer_master   fakeram_256x64
set fifo_master     fakeram7_64x256
set channel_width   5.508
set macro_halo      1.080
set fifo_inset      15.120
set row_min_width   13.5

# Layers
set signal_layers   { M2 M6 }
set clock_layers    { M4 M6 }

# Placement
set place_density   0.60
set tap_distance    25

# Timing repair
set setup_margin    10
set slvt_limit      0.32
