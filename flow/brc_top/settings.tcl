# ==============================================================================
# settings.tcl          Top floorplan and placement settings
# ==============================================================================

# Lane views
set lane_views        build/brc_lane
set lane_master       brc_lane
set block_libraries   [list $lane_views/brc_lane_CORNER.lib]

# Untimed names that the flow accepts: both resets are bounded by
# set_max_delay alone, and the scan outputs have no driver until the chains
# are stitched.
set sdc_allowed       { rst_n axi_rst_n *_reset_sync/stage1*/D scan_out* }

# Lanes: instance, column, row and orientation, so every pin edge faces the spine
set lanes {
  u_lane0 west north MY
  u_lane1 east north R0
  u_lane2 west south MY
  u_lane3 east south R0
}

# Outline
set lane_gap          2.160
set lane_step         0.192
set spine_utilization 0.45

# Pins
set pin_layers        { M5 M7 }
set pin_length        0.480
set pin_margin        2.160
set north_groups      { pix_* }
set south_groups      { s_axil_* axi_clk_en axi_rst_n rst_n out_* scan_* }

# Window table
set table_master      fakeram7_2048x39
set channel_width     5.508
set macro_halo        1.080
set macro_step        2.160
set row_min_width     4.0

# Grid
set m7_pitch          10.8
set mesh_pitch        21.6

# Layers
set signal_layers     { M2 M7 }
set clock_layers      { M4 M7 }

# Placement
set place_density     0.60
set tap_distance      25

# Timing repair
set setup_margin      10
set slvt_limit        0.32
