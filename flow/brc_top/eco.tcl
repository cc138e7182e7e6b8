# ==============================================================================
# eco.tcl               Top timing fixes on the routed database
# ==============================================================================

source flow/session.tcl
source flow/brc_top/settings.tcl
source flow/routed.tcl

read_db $build_dir/9_detail_route.odb
read_timing_corners { SS FF }
set ::clock_tree_built 1
read_guarded_sdc constraints/brc_top/func.sdc $sdc_allowed
free_scan_enable
apply_flow_margins

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_flow_dont_use
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read one file.
extract_in_own_session $build_dir/9_detail_route.odb $build_dir/9_detail_route.spef
foreach corner { SS FF } {
  read_spef -corner $corner $build_dir/9_detail_route.spef
}

proc setup_misses { } {
  return [llength [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]]
}
proc hold_misses { } {
  return [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]]
}

report_worst_slack -max
report_worst_slack -min
report_tns
set setup_before [setup_misses]
set hold_before  [hold_misses]
puts "ECO: $setup_before setup and $hold_before hold endpoints below zero"

# ------------------------------------------------------------------------------
# Fixes
# ------------------------------------------------------------------------------

# Setup, slew and capacitance first, by faster flavours of the same footprint
repair_setup_by_flavour 10 500 0
repair_slew_by_flavour 4
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout

# A net named as a cell breaks the netlist's one name space.
foreach inst [$block getInsts] {
  if { [$block findNet [$inst getName]] ne "NULL" } {
    error "net [$inst getName] shares its name with a cell"
  }
}

check_supplies
check_macros { R0 MY }
write_stage 10_eco_setup

# Hold in sessions of one corner each, as sign-off times it. The target
# leaves room for the lane views, which read hold from a lane's outputs up to
# 7 ps better than flat timing (T9: +4 ps here, -2.9 ps flat on u_lane0's
# coded_ outputs at FF).
set repaired [repair_hold_per_session brc_top $build_dir/10_eco_setup.odb \
  $build_dir/9_detail_route.spef flavour $eco_hold_sessions 10 50]

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# Swaps keep every wire, so the routed parasitics still hold. The result is
# timed from the written database in a session of its own.
file copy -force $repaired $build_dir/10_eco.odb
puts "Wrote $build_dir/10_eco.odb from $repaired after [expr { [clock seconds] - $stage_start }] s"
time_in_own_session "After ECO" brc_top $build_dir/10_eco.odb $build_dir/9_detail_route.spef { SS FF }
