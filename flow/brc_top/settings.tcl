# ==============================================================================
# settings.tcl          Top floorplan and placement settings
# ==============================================================================

# Lane views
set lane_views        build/brc_lane
set lane_master       brc_lane
set block_libraries   [list $lane_views/brc_lane_CORNER.lib]

# Untimed names that the flow accepts: both resets are bounded by
# set_max_delay alone, in shift the raw core reset also reaches the lanes'
# reset pipeline through the synchronizer's bypass, and the scan outputs have
# no driver until the chains are stitched.
set sdc_allowed       { rst_n axi_rst_n *_reset_sync/stage1*/D u_clock_reset/lane_reset_stage*/D scan_out* }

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
# The east lanes' pin edge sits on a multiple of 0.144 um, so that the spine's
# nearest M3 and M5 tracks lie 27 and 36 nm from it, as at the west lanes
# (27 and 30 nm). In T7 an M3 track 15 nm from that edge left 37 routing
# violations against the east lanes' obstructions on M4 and M6.
set edge_step         0.144
set spine_utilization 0.45
# Cell area from synthesis to the routed spine: run T6 grew from 5,195 um2 at
# synthesis to 6,697 um2 after the tree and its hold repair, and a spine
# sized on the synthesis area reached 61% and stalled detailed routing.
set spine_growth      1.29

# Pins
set pin_layers        { M5 M7 }
set pin_length        0.480
set pin_margin        2.160
# The north lanes' chains (scan bits 0 to 7) enter and leave at the north
# edge, west lane's bits at the west end and east lane's at the east end: on
# the south edge, T10's scan_in[1] crossed the die to u_lane0 through 243 ps
# of buffers at SS, and flat timing missed its setup by 41.2 ps. The south
# lanes' and the spine's chains and the shift enable stay south.
set north_groups      { scan_in?[0-3]? scan_out?[0-3]? pix_* scan_in?[4-7]? scan_out?[4-7]? }
set south_groups      { s_axil_* axi_clk_en axi_rst_n rst_n out_* scan_en scan_mode scan_in?[89]? scan_in?1??
                        scan_out?[89]? scan_out?1?? }

# Window table
set table_master      fakeram7_2048x39
set channel_width     5.508
set macro_halo        1.080
set macro_step        2.160
set row_min_width     4.0
# The spine's M5 straps stop short of the south pins and first meet the VDD
# rail 0.81 um above the die's edge, so the rows below it are dropped. In T9
# the output buffers there read 6.4% of VDD drop on an unconnected rail.
set south_keep_out    0.81

# Grid
set m7_pitch          10.8
# M8 and M9 carry the die's current from the bumps. At 1.6 um every 21.6 um
# run T8 dropped 4.5%, against 2.2% allowed, so each rail has a strap every
# 5.4 um, as wide as the deck's 1 um spacing between long straps allows
# (Ballast-BRC Specification, section 8).
set mesh_width        1.68
set mesh_pitch        5.4

# Layers
set signal_layers     { M2 M7 }
set clock_layers      { M4 M7 }

# Placement
# Target density of global placement, under the spine's final 45% less the
# growth still to come (T6 ended at 61% over the spine after the tree, and up
# to 92% in 4 x 10 um windows at its north and south ends)
set place_density     0.50
set tap_distance      25

# Timing repair
set setup_margin      10
set slvt_limit        0.32

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Spine chains only; the lane chains sit on scan_in and scan_out 0 to 15.
# The reset synchronizers stay plain flops, and the AXI clock gate starts
# the second domain.
set scan_chains       { 16 17 18 19 }
set scan_excluded     { u_clock_reset/u_core_reset_sync/* u_clock_reset/u_axi_reset_sync/* }
set scan_port_clocks  { clk core_clk }
set scan_clock_gates  { u_clock_reset/u_axi_clock_gate/* axi_clk }
set scan_band_width   5.4

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Trunk, branch and tap drivers, and the cells of the leaf trees
set trunk_buffer      BUFx16f_ASAP7_75t_L
set tap_buffer        BUFx12f_ASAP7_75t_L
set tree_root_buffer  BUFx12f_ASAP7_75t_L
set tree_buffers      { BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L }

# Balancing: delay cell, its first estimate per corner and the residue left
# (ps). The groups are balanced at SS and FF together: T10, balanced at SS
# alone, missed setup at SS and hold at FF on one register group.
set pad_buffer        BUFx2_ASAP7_75t_L
set pad_estimate      { SS 19.0 FF 9.5 }
set pad_tolerance     6.0
set pad_rounds        4
set balance_corners   { SS FF }

# The lane's tree arcs are read from this corner's view
set latency_corner    SS

# Window table clock ahead of its registers (ps), from a buffer this near (um)
set table_lead        { 30 40 }
set table_reach       60.0

# Flow-only margins for the lane views' known error. The views carry the
# lane's tree without the derates (their longest clock path, 307.5 ps at SS
# in L8, is the registers' latest late arrival, 322.9 ps, over 1.05), so the
# top, which derates only its own cells, reads a lane input's setup and a
# lane output's hold with the lane's register clock late where flat timing
# takes it early: the 10% between the early and late derates of about 280 ps
# at SS and 150 ps at FF. Flat timing of T10 read the scan inputs into the
# lanes 48 ps worse than the top did (26 ps of it from the lanes' late
# registers, which moved the ports' reference), and u_lane1's coded_
# outputs 11 ps worse for hold at FF. The repair sessions therefore time the
# scan inputs 30 ps tighter and derate the lane arcs' early delays to 0.90;
# sign-off and the written constraints keep the specified budgets.
set flow_scan_in_margin    30
set flow_lane_early_derate 0.90

# Repair after the tree. T6's 10 ps gave 7,926 hold buffers, about one per
# shift hop; the routed ECO stage repairs hold to its own target.
set hold_margin       5
# Hold repair may use the delay cells, which the ban on fractional drives
# also bars.
set delay_cells       */HB*_ASAP7_75t_*

# Paths between axi_clk and core_clk launch and capture on leaves of two
# branches of the tree, axi_clk's behind its clock gate, and their hold moved
# most from the global-route estimate to detailed routing: on
# u_regs/clear_mask[2] to u_regs/u_status/status_nofit, T19 read +8.2 ps at
# FF after the global route's hold sessions and -11.2 ps after detailed
# routing (-2.0 ps at sign-off after the routed ECO), and T11 read +5.0 and
# -0.1 ps on clear_mask[0] to status_frame_error. Their cells were RVT, so
# the routed ECO's threshold swaps could not slow them further. The hold
# sessions before detailed routing therefore repair paths between two
# clocks to this margin over the constraints' hold uncertainty (ps), 5 ps
# more than T19's 19.4 ps move; sign-off and the written constraints keep
# the specified uncertainty, and the routed ECO repairs to its own target.
set flow_crossing_hold_margin 25

# The shift enable reaches every scan flop of the spine and, through their
# scan_en pins, of the four lanes. Sign-off times it in shift at the 10 ns
# period from the 4 ns scan budget, which leaves 6,000 ps for the path. The
# func sessions of the flow give the port the 336.7 ps budget of the core
# period, so 7 core periods (5,891.9 ps) leave it 5,555.2 ps, 444.8 ps under
# the shift allowance, for the lane views' error at that pin. T19's flow
# timed the enable's setup in no session, and flat timing read -120.9 ps in
# shift at SS into the north lanes (T18: +105.9 ps), 1,841 ps under the
# south lanes' worst, where the top's own sign-off had passed.
set flow_scan_en_cycles 7

# Hold is repaired in sessions of one mode and corner each, and a last
# session with SS and FF loaded steps down the delay cells on paths under the
# setup margin while hold keeps its target. Repair at FF alone cannot see
# setup at SS (T9 lost 44.7 ps to two delay cells on one path), and repair
# with both corners loaded did no better (T10: 87 ps on six paths). In shift,
# scan_mode holds the AXI clock gate's test input high, and OpenSTA then
# passes no edge through the gate, so axi_clk loses the 320 ps of tree ahead
# of it: a trial read shift hold misses of -257 ps between the two clocks and
# put 500 ps of delay cells on func paths to mend them. The top therefore
# repairs hold in func sessions only, with the shift enable free so that the
# shift paths are repaired there too.
set hold_shift_in_func 1
set cts_hold_sessions   { func SS func FF func TT func SS+FF }
set route_hold_sessions { func SS func FF func SS+FF }
set eco_hold_sessions   { func FF func TT func SS }

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Capacity held back per layer. Run T6 routed globally without overflow but
# left detailed routing with most violations at pin access on M2 and M3
# (end-of-line keep-out and spacing), so those two keep more tracks free.
set route_adjustments { M2 0.45 M3 0.30 M4 0.20 M5 0.15 M6 0.15 M7 0.10 }
# Clock leaves whose register clock pins read over this slew at TT on the
# global-route estimate are split (flow/clock_leaves.tcl), in ps, as in the
# lane. On T19's global route u_regs/arready read 69.1 ps there and 76.5 ps
# at sign-off (limit 60), and no other pin over 37.8 ps.
set clock_leaf_split_slew 52
# Register clock pins farther than this from their leaf's driver (um) are
# split off as well. In T20 the tree hung four registers at the south edge
# on a BUFx12f 63 um north of them (69.6 um to the farthest); they read under
# 45 ps on the estimate and 63.4 ps routed. 9 of T20's 1,294 register leaves
# reach over 50 um; on the others no routed pin read over 41.5 ps.
set clock_leaf_split_reach 50
set congestion_rounds 100

# Electrical repair on global routes, in percent of each limit. Detailed
# routing lengthened merger nets by up to half after T9's repair at 15, and
# left 17 pins over the limit, so the repair aims well below it.
set route_slew_margin 40
set route_cap_margin  25

# Antennas
set antenna_passes    5
set antenna_margin    15

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# T7 came down to 96 violations in five passes and then gained a few per
# seven-minute pass, so the stage stops after twelve and leaves the rest to
# the router's report and sign-off's decks.
set route_iterations  12
set antenna_rounds    3

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

set fill_cells {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}
