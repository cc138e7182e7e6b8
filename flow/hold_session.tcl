# ==============================================================================
# hold_session.tcl      Hold repair with one mode and one corner loaded
# ==============================================================================

# With several corners in one session, OpenSTA gives a generated clock and a
# port budget counted from the mean clock arrival the slow corner's latency at
# the fast one too, so that session refers a path to other times than
# sign-off, which loads one corner at a time. Hold is therefore repaired here
# once more for each mode and corner, with the mode's own constraints, as
# sign-off times it. Settings come from the environment:
#   HOLD_LEVEL    brc_lane or brc_top
#   HOLD_IN       database to read, HOLD_OUT database to write
#   HOLD_MODE     func or shift
#   HOLD_CORNER   SS, TT or FF, or SS+FF for a trim session
#   HOLD_TARGET   hold slack to reach, ps
#   HOLD_METHOD   buffer: repair_timing -hold and detailed placement on
#                 placement parasitics; route: the same on global routes,
#                 routed again in the session; flavour: threshold swaps that
#                 keep every wire (after routing, on HOLD_SPEF); trim and
#                 trim_route: delay cells on paths under the setup margin
#                 step down while hold holds the target (needs SS+FF), on
#                 placement or global-route parasitics
#   HOLD_LAST     set for the last session of a chain
#   HOLD_SPEF     extracted parasitics, for the flavour method
#   HOLD_SLACKS   for the flavour method: file of func setup slack at SS per
#                 cell output, written by HOLD_METHOD slacks; a cell is swapped
#                 only if that slack and this session's both stay above the
#                 margin, so a shift-mode swap cannot take func setup
#   HOLD_MARGIN   setup margin, ps
# Sessions before detailed routing (buffer, route, trim, trim_route) add the
# level's crossing margin to the hold uncertainty between two clocks, where
# its settings name one (apply_crossing_hold_margin, flow/session.tcl).

source flow/session.tcl
source flow/$::env(HOLD_LEVEL)/settings.tcl
source flow/routed.tcl

set level   $::env(HOLD_LEVEL)
set mode    $::env(HOLD_MODE)
set corner  $::env(HOLD_CORNER)
set corners [split $corner +]
set method  $::env(HOLD_METHOD)
set margin  $::env(HOLD_MARGIN)
set target  [expr { [info exists ::env(HOLD_TARGET)] ? $::env(HOLD_TARGET) : 0 }]
set title   "Hold session $mode $corner"

read_db $::env(HOLD_IN)
read_timing_corners $corners
set ::clock_tree_built 1
if { ![info exists sdc_allowed] } {
  set sdc_allowed {}
}
read_guarded_sdc constraints/$level/$mode.sdc $sdc_allowed
if { $mode eq "func" && [info exists hold_shift_in_func] && $hold_shift_in_func } {
  free_scan_enable
}
apply_flow_margins
if { $method in { buffer route trim trim_route } } {
  apply_crossing_hold_margin $level
}
set_flow_dont_use
set_estimate_layers $signal_layers $clock_layers

# The route method routes globally again, since a new session has no global
# routes to estimate from.
if { $method in { buffer trim } } {
  estimate_parasitics -placement
} elseif { $method in { route trim_route } } {
  foreach { layer adjustment } $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $congestion_rounds
  estimate_parasitics -global_routing
} else {
  read_spef $::env(HOLD_SPEF)
}

proc report_session { when } {
  global title
  puts [format "%s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d hold endpoints below zero" \
    $title $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene [lindex $::corners 0]] max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]]]
}

# ------------------------------------------------------------------------------
# Setup slack map
# ------------------------------------------------------------------------------

# Worst setup slack at each cell's outputs, in ps, one "cell slack" a line
if { $method eq "slacks" } {
  set handle [open $::env(HOLD_SLACKS) w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set worst ""
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if { $slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst) } {
        set worst $slack
      }
    }
    if { $worst ne "" } {
      puts $handle "[$inst getName] $worst"
      incr count
    }
  }
  close $handle
  puts "$title: setup slack of $count cells written"
  exit
}

report_session before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

if { $method eq "buffer" } {
  # Hold repair may use the delay cells, which the ban on fractional drives
  # also bars.
  unset_dont_use [get_lib_cells $delay_cells]
  repair_timing -hold -hold_margin $target -setup_margin $margin
  set_dont_use [get_lib_cells $delay_cells]
  detailed_placement -max_displacement { 1000 200 }
  check_placement -verbose
  global_connect
} elseif { $method eq "route" } {
  global_route -start_incremental
  unset_dont_use [get_lib_cells $delay_cells]
  repair_timing -hold -hold_margin $target -setup_margin $margin
  set_dont_use [get_lib_cells $delay_cells]
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  estimate_parasitics -global_routing
} elseif { $method eq "trim" } {
  trim_delay_cells 10 1000 $margin $target
  detailed_placement -max_displacement { 1000 200 }
  check_placement -verbose
} elseif { $method eq "trim_route" } {
  global_route -start_incremental
  trim_delay_cells 10 1000 $margin $target
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  estimate_parasitics -global_routing
} elseif { $method eq "flavour" } {
  set ::func_setup_slacks {}
  set handle [open $::env(HOLD_SLACKS)]
  # Names keep their escaped brackets, as the database gives them.
  while { [gets $handle line] >= 0 } {
    if { ![regexp {^(\S+) (\S+)$} $line -> name slack] } {
      error "$::env(HOLD_SLACKS): unparsed line: $line"
    }
    dict set ::func_setup_slacks $name $slack
  }
  close $handle
  repair_hold_by_flavour 20 500 $margin $target
} else {
  error "unknown HOLD_METHOD $method"
}

report_session after

# The last routed session repairs antennas, which the kit fixes by layer hops
# for want of a diode cell, and checks supplies and macros.
if { $method in { route trim_route } && [info exists ::env(HOLD_LAST)] } {
  set reports $build_dir/reports
  file mkdir $reports
  if { [check_antennas -report_file $reports/global_route_antennas.rpt] } {
    repair_antennas -jumper_only -iterations $antenna_passes -ratio_margin $antenna_margin
    check_antennas -report_file $reports/global_route_antennas.rpt
  }
  check_placement -verbose
  estimate_parasitics -global_routing
  report_session "after antennas"
  report_check_types -max_slew -max_capacitance -max_fanout
}
if { $method ne "flavour" } {
  global_connect
  check_supplies
}
write_db $::env(HOLD_OUT)
