# ==============================================================================
# global_route.tcl      Top global routing and antenna repair
# ==============================================================================

source flow/session.tcl
source flow/brc_top/settings.tcl
source flow/routed.tcl

read_db $build_dir/7_cts.odb
read_timing_corners { SS FF }
set ::clock_tree_built 1
read_guarded_sdc constraints/brc_top/func.sdc $sdc_allowed

free_scan_enable
apply_flow_margins

set_estimate_layers $signal_layers $clock_layers
set_flow_dont_use

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# The lanes' obstructions fill M1 to M6, so over them only M7 is free.
foreach { layer adjustment } $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

set reports $build_dir/reports
file mkdir $reports

# Without -allow_congestion an overflow stops the stage.
global_route -congestion_iterations $congestion_rounds \
  -congestion_report_file $reports/congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair on route parasitics
# ------------------------------------------------------------------------------

# Slew, capacitance and setup are repaired here with both corners loaded. In
# run T8 the routed top had 256 to 275 slew misses in the search and a setup
# miss of 32.5 ps, where the tree stage had left none, and no stage after
# the tree repaired either.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# The tree stage holds every cell of the tree, clock gates included, and a
# held load stops buffering on the enable nets that reach it (RSZ-3006 on a
# shift enable net in T9). The gates are released for these two repairs,
# which buffer ahead of a gate's enables and never on its clock.
set held_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] && [string match ICG* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 0
    lappend held_gates $inst
  }
}

# Cloning is skipped: with the gates released, T10 cloned a clock gate of the
# search and the tap buffer ahead of it, and the clone of the tap, placed at
# the south edge on the north-east node's net, read 529 ps of slew.
# The placement's repair hung repeaters up to 160 um apart on BUFx2 and
# BUFx3 cells, and after detailed routing those wires read far more slew
# than their global-route estimate, which this repair holds 40% under the
# limit: in T12, 376 ps at SS on place4163/A (a 160 um net of 5.2 kohm and
# 30 fF) against 320 ps, and up to 317 ps on other repeater nets of 130 to
# 160 um. No wire may run longer than this (um).
set route_max_wire_length 100
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin \
  -max_wire_length $route_max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
detailed_placement
foreach inst $held_gates {
  $inst setDoNotTouch 1
}
# The incremental router reroutes only the nets that the repair touched, with
# no rip-up rounds of its own: on the clean build of T13's flow (run T14) it
# stopped the stage with congestion here (GRT-0116), where the first route
# had none. It now only closes the repair's session, and the whole design is
# routed again with the first route's rounds (17 s there); an overflow left
# after that stops the stage.
global_route -end_incremental -allow_congestion
global_route -congestion_iterations $congestion_rounds \
  -congestion_report_file $reports/congestion_repair.rpt -verbose
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
global_connect
check_supplies
check_macros { R0 MY }
write_stage 8_global_route_setup

# ------------------------------------------------------------------------------
# Clock leaves, in a session at TT of their own
# ------------------------------------------------------------------------------

# The split comes ahead of hold repair, so that the hold sessions time the
# split leaves' registers with their new clock arrivals and the last session
# repairs antennas on the new clock nets too. On T19's global route the split
# of u_regs/arready's leaf, made after hold repair, took FF hold from +8.2 to
# +5.2 ps on the estimate.
exec env LEAF_LEVEL=brc_top LEAF_IN=$build_dir/8_global_route_setup.odb \
  LEAF_OUT=$build_dir/8_1_global_route_leaves.odb \
  BUILD_DIR=$build_dir openroad -no_init -threads [ord::thread_count] -exit flow/clock_leaves.tcl \
  >@ stdout 2>@ stderr

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# Routed clock wires move the lane pins' arrivals: run T7 read hold misses of
# up to 32 ps here that had passed after the tree. Hold is repaired in
# sessions of one corner each, as at the tree, and each session
# routes globally again. The last one trims delay cells, as at the tree, and
# repairs antennas.
# The target is above the tree stage's: T11 repaired to 5 ps here (its FF
# session ended at +5.0 ps), and after detailed routing sign-off read
# -0.1 ps at FF on u_regs/clear_mask[0] (axi_clk) to
# u_regs/u_status/status_frame_error (core_clk), whose cells the routed
# ECO's threshold swaps could not slow further (ps). Paths between two clocks
# carry the settings' crossing margin on top (flow/hold_session.tcl).
set route_hold_margin 10
set repaired [repair_hold_per_session brc_top $build_dir/8_1_global_route_leaves.odb "" route \
  $route_hold_sessions $route_hold_margin $setup_margin]
file copy -force $repaired $build_dir/8_global_route.odb
puts "Wrote $build_dir/8_global_route.odb from $repaired after [expr { [clock seconds] - $stage_start }] s"
