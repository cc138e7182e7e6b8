# ==============================================================================
# routed_timing.tcl     Timing of a routed database, own session
# ==============================================================================

# Swaps made in a session leave that session's timing unreliable: after the
# lane's ECO rounds it read -965 ps of setup at SS where a new session reads
# the written database at +10.1 ps. Each stage's result is therefore timed
# here, from the database and parasitics as written.

source flow/session.tcl
source flow/$::env(ROUTED_LEVEL)/settings.tcl

read_db $::env(ROUTED_DB)
set corners $::env(ROUTED_CORNERS)
read_timing_corners $corners
set ::clock_tree_built 1
if { [info exists sdc_allowed] } {
  read_guarded_sdc constraints/$::env(ROUTED_LEVEL)/func.sdc $sdc_allowed
} else {
  read_guarded_sdc constraints/$::env(ROUTED_LEVEL)/func.sdc
}
free_scan_enable
eval $::env(ROUTED_EXCEPTIONS)
# Without a SPEF the database is not yet routed, and wires are estimated
# from placement.
if { $::env(ROUTED_SPEF) eq "" } {
  set_estimate_layers $signal_layers $clock_layers
  estimate_parasitics -placement
} else {
  foreach corner $corners {
    read_spef -corner $corner $::env(ROUTED_SPEF)
  }
}

foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts [format "%s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $::env(ROUTED_TITLE) $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts [format "%s: %d setup and %d hold endpoints below zero, %d slew and capacitance violations" \
  $::env(ROUTED_TITLE) \
  [llength [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]] \
  [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]] \
  [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]]
if { [slvt_share] > $slvt_limit } {
  error "SLVT share is over [expr { 100 * $slvt_limit }]%"
}
