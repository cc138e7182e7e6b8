# ==============================================================================
# settings.tcl          Lane floorplan and placement settings
# ==============================================================================

# Untimed names that the flow accepts
set sdc_allowed     {}

# Outline
set utilization     0.56
set backend_growth  1.11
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

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The lane has no synchronizer, so every flop is on a chain.
set scan_chains       { 0 1 2 3 }
set scan_excluded     {}
set scan_port_clocks  { clk core_clk }
set scan_clock_gates  {}
set scan_band_width   5.4
set scan_branch_span  30.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clock_root      BUFx12_ASAP7_75t_L
set clock_buffers   { BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L }
set balance_buffer  BUFx4_ASAP7_75t_L
set balance_corner  SS
set balance_step    20.0
# The upper SRAMs' clock pins lie 50 um from the nearest rows, and a BUFx4
# there gave 83 to 102 ps of clock-pin slew at TT in L7 (limit 60).
set macro_buffer    BUFx12_ASAP7_75t_L
set macro_lead      { 30 40 }
set lead_corner     FF
set hold_margin     5
# Flow-only hold margin on the scan inputs (ps). Their budget counts from the
# mean clock arrival, and a chain's first flop sits on a late branch: in run
# L11, scan_in[0] to u_dct/row_term[0][8] read at least +10.6 ps at SS at
# global route and -4.3 ps at SS after routing (-3.7 ps at FF), beyond what
# the routed ECO's threshold swaps can mend. With both corners loaded, the
# budget at FF also counts from the slow corner's arrival, which hides part
# of the miss. Shift paths run at the shift period, so the added delay costs
# no setup there, and the functional paths from scan_in have half the core
# period to spare.
set flow_scan_in_hold_margin 20
# Clock leaves whose register clock pins read over this slew at TT on the
# global-route estimate are split (flow/clock_leaves.tcl), in ps. On run L12's
# global route the estimate read 6.6 to 8.4 ps above the extracted slew on
# the worst pins (74.6 ps estimated, 66.6 ps at sign-off, limit 60).
set clock_leaf_split_slew 52
set delay_cells     */HB*_ASAP7_75t_*
set timing_corners  { SS FF }

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set route_adjustments { M2 0.50 M3 0.35 M4 0.25 M5 0.25 M6 0.25 }

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set route_iterations 64

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# One pair a flavour, since a filler must match the implant of its row segment
set fill_cells      { FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                      FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                      FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL }
