# ==============================================================================
# global_route.tcl      Top global routing and antenna repair
# ==============================================================================

source flow/session.tcl
source flow/brc_top/settings.tcl

read_db $build_dir/7_cts.odb
read_timing_corners { SS FF }
set ::clock_tree_built 1
read_guarded_sdc constraints/brc_top/func.sdc $sdc_allowed

free_scan_enable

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
# Hold repair on route parasitics
# ------------------------------------------------------------------------------

# Routed clock wires move the lane pins' arrivals. Run T7 read hold misses of
# up to 32 ps at global route on the lanes' scan inputs, the window table's
# data pins and shift hops, all of which had passed after the tree, and the
# routed ECO stage can only swap thresholds. As at the tree, transfers from
# core_clk to axi_clk are left to one-corner timing.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose

# Timing below shows every transfer again.
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit has no diode cell, so the repair hops layers.
if { [check_antennas -report_file $reports/global_route_antennas.rpt] } {
  repair_antennas -jumper_only -iterations $antenna_passes -ratio_margin $antenna_margin
  check_antennas -report_file $reports/global_route_antennas.rpt
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing on routed parasitics
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

global_connect
check_supplies
check_macros { R0 MY }

write_guides $build_dir/8_global_route.guide
write_stage 8_global_route
