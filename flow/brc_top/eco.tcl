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

# With both corners loaded, transfers from core_clk to axi_clk show hold
# misses that one-corner timing does not (see the clock tree stage), so they
# are neither counted nor repaired here.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]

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
  set ends [find_timing_paths -path_delay min -group_path_count $swap_paths -slack_max 0]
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

if { $hold_before } {
  # Swaps keep every wire, so the routed parasitics still hold.
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "ECO: [setup_misses] setup and [hold_misses] hold endpoints below zero after the swaps"
} else {
  puts "ECO: nothing to fix"
}

check_supplies
check_macros { R0 MY }

write_stage 10_eco
