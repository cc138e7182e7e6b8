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

# A clean database passes through unchanged.
if { $setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0 } {
  puts "ECO: nothing to fix"
  write_stage 10_eco
  exit
}

# ------------------------------------------------------------------------------
# Fixes
# ------------------------------------------------------------------------------

# Hold misses left after routing are a few picoseconds on short paths, most
# of them a scan flop's output straight into the next scan input. They are
# fixed by moving one cell of the path to a slower threshold flavour, which
# has the same footprint and pins, so no wire changes. The cell taken is the
# one whose output has the most setup slack at the slow corner, and only if
# that slack stays above the margin.
set flavour_order     { SL L R }
set swap_rounds       20
set swap_paths        500
set swap_setup_margin 50

proc slower_master { master } {
  global flavour_order
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavour] } {
    return "NULL"
  }
  set index [lsearch -exact $flavour_order $flavour]
  if { $index + 1 >= [llength $flavour_order] } {
    return "NULL"
  }
  return [[ord::get_db] findMaster $stem[lindex $flavour_order [expr { $index + 1 }]]]
}

# Cells of a path with the setup slack at their output on the path, from
# its end back to the launching register
proc data_cells { pins } {
  set found {}
  foreach pin [lrange $pins 1 end] {
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    lappend found $inst [get_property $pin slack_max]
    if { [[$inst getMaster] isSequential] } {
      break
    }
  }
  return $found
}

set swaps 0
for { set round 0 } { $round < $swap_rounds } { incr round } {
  set ends [find_timing_paths -path_delay min -group_path_count $swap_paths -slack_max 0 -corner FF]
  if { ![llength $ends] } {
    break
  }
  # Path objects do not survive a setup query, so their pins are read first.
  set paths {}
  foreach path_end $ends {
    lappend paths [[$path_end path] pins]
  }

  set changed 0
  set chosen  {}
  foreach pins $paths {
    set best       ""
    set best_slack $swap_setup_margin
    foreach { inst slack } [data_cells $pins] {
      if { [slower_master [$inst getMaster]] eq "NULL" } {
        continue
      }
      if { $slack ne "" && $slack > $best_slack } {
        set best $inst
        set best_slack $slack
      }
    }
    if { $best ne "" && [lsearch -exact $chosen $best] < 0 } {
      lappend chosen $best
    }
  }

  # Swaps change the timing graph, so they wait until every path of the
  # round has been read.
  foreach inst $chosen {
    $inst swapMaster [slower_master [$inst getMaster]]
    incr swaps
    incr changed
  }
  puts "ECO round $round: [llength $ends] hold misses, $changed cells moved to a slower flavour"
  if { !$changed } {
    break
  }
}
puts "ECO: $swaps threshold swaps"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# Swaps keep every wire, so the routed parasitics still hold.
report_corners "After ECO"

write_stage 10_eco
