# ==============================================================================
# global_route.tcl      Lane global route, antennas and repair
# ==============================================================================

source flow/session.tcl
source flow/brc_lane/settings.tcl

read_db $build_dir/7_cts.odb
read_timing_corners $timing_corners
set ::clock_tree_built 1
read_guarded_sdc constraints/brc_lane/func.sdc
free_scan_enable
apply_scan_in_hold_margin

set_estimate_layers $signal_layers $clock_layers
set_flow_dont_use

file mkdir $build_dir/reports

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

foreach { layer adjustment } $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router stops with an error while any overflow is left, after writing
# the congestion report.
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/congestion.rpt

# ------------------------------------------------------------------------------
# Repair on route parasitics
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
foreach corner $timing_corners {
  set scene [sta::find_scene $corner]
  puts [format "Routed estimate %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold repair may use the delay cells, which the ban on fractional drives also
# bars. One delay cell does the work of about two buffers.
unset_dont_use [get_lib_cells $delay_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells $delay_cells]

# Only the nets of moved and new cells are routed again.
global_route -start_incremental
detailed_placement -max_displacement { 1000 200 }
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
check_placement -verbose

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 30
check_antennas

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

global_connect
check_supplies
check_macros

estimate_parasitics -global_routing
foreach corner $timing_corners {
  set scene [sta::find_scene $corner]
  puts [format "After repair %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -path_delay max -scenes SS -format full_clock_expanded -fields { slew cap } -digits 1
report_checks -path_delay min -scenes FF -format full_clock_expanded -fields { slew cap } -digits 1
# Scan input hold, with the flow's margin on those inputs counted in
foreach corner $timing_corners {
  report_checks -path_delay min -scenes $corner -from [get_ports {scan_in[*]}] -group_path_count 4 \
    -endpoint_path_count 1 -format end -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

if { [slvt_share] > $slvt_limit } {
  error "SLVT share is over [expr { 100 * $slvt_limit }]%"
}

write_stage 8_0_global_route

# ------------------------------------------------------------------------------
# Clock leaves, in a session at TT of their own
# ------------------------------------------------------------------------------

exec env LEAF_LEVEL=brc_lane LEAF_IN=$build_dir/8_0_global_route.odb LEAF_OUT=$build_dir/8_global_route.odb \
  BUILD_DIR=$build_dir openroad -no_init -threads [ord::thread_count] -exit flow/clock_leaves.tcl \
  >@ stdout 2>@ stderr
