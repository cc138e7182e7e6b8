# ==============================================================================
# eco.tcl               Lane timing fixes on the routed database
# ==============================================================================

source flow/session.tcl
source flow/brc_lane/settings.tcl
source flow/routed.tcl

read_db $build_dir/9_detail_route.odb
read_timing_corners $timing_corners
set ::clock_tree_built 1
read_guarded_sdc constraints/brc_lane/func.sdc
free_scan_enable

set_estimate_layers $signal_layers $clock_layers
set_flow_dont_use

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The platform has one rule set, so both corners read the same SPEF.
extract_in_own_session $build_dir/9_detail_route.odb $build_dir/9_detail_route.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/9_detail_route.spef
}

# ------------------------------------------------------------------------------
# Violations
# ------------------------------------------------------------------------------

proc report_corners { title } {
  global timing_corners
  foreach corner $timing_corners {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $title $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

report_corners Extracted
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical  [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
puts [format "ECO: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  $setup_slack $hold_slack $electrical]

# Hold is repaired to a target above zero: flat timing across the top reads
# hold inside a lane a few picoseconds worse than the lane alone.
set hold_target 6

# ------------------------------------------------------------------------------
# Fixes
# ------------------------------------------------------------------------------

# Hold is repaired in sessions of one mode and one corner each, as sign-off
# times it: with two corners loaded, a port's budget counts from another
# clock arrival than sign-off's (run L6 missed shift hold on scan_en by
# 1.5 ps at sign-off), and only a shift session times the shift enable.
# A clean session passes its database through unchanged.
set repaired [repair_hold_per_session brc_lane $build_dir/9_detail_route.odb \
  $build_dir/9_detail_route.spef flavour { func FF shift FF func TT shift TT } $hold_target 50]

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# Swaps keep every wire, so the routed parasitics still hold. The result is
# timed from the written database in sessions of their own.
file copy -force $repaired $build_dir/10_eco.odb
puts "Wrote $build_dir/10_eco.odb from $repaired after [expr { [clock seconds] - $stage_start }] s"
time_in_own_session "After ECO" brc_lane $build_dir/10_eco.odb $build_dir/9_detail_route.spef $timing_corners
