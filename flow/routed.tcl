# ==============================================================================
# routed.tcl            Parasitics of a routed database
# ==============================================================================

# extract_parasitics drops the router's patches from the database it works
# on, so the parasitics come from a session of their own (flow/extract.tcl)
# whose database is never written.
proc extract_in_own_session { database spef } {
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
}

# The timing of a written database, from a session of its own
# (flow/routed_timing.tcl): corners, and Tcl for the flow's own exceptions
proc time_in_own_session { title level database spef corners { exceptions "" } } {
  exec env ROUTED_TITLE=$title ROUTED_LEVEL=$level ROUTED_DB=$database ROUTED_SPEF=$spef \
    ROUTED_CORNERS=$corners ROUTED_EXCEPTIONS=$exceptions BUILD_DIR=$::env(BUILD_DIR) \
    openroad -no_init -exit flow/routed_timing.tcl >@ stdout 2>@ stderr
}

# ------------------------------------------------------------------------------
# Hold repair by threshold flavour
# ------------------------------------------------------------------------------

# Hold misses left after routing are a few picoseconds on short paths, most
# of them a scan flop's output straight into the next scan input. They are
# fixed by moving one cell of the path to a slower threshold flavour, which
# has the same footprint and pins, so no wire changes. The cell taken is the
# one whose output has the most setup slack at the slow corner, and only if
# that slack stays above the margin.
set flavour_order { SL L R }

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

# Every hold slack below the target (ps) is repaired. Options after the
# target go to find_timing_paths (a corner, for one).
proc repair_hold_by_flavour { rounds paths setup_margin hold_target args } {
  set swaps 0
  for { set round 0 } { $round < $rounds } { incr round } {
    set ends [find_timing_paths -path_delay min -group_path_count $paths -slack_max $hold_target {*}$args]
    if { ![llength $ends] } {
      break
    }

    # Path objects do not survive a setup query, so their pins are read first.
    set pin_lists {}
    foreach path_end $ends {
      lappend pin_lists [[$path_end path] pins]
    }

    set chosen {}
    foreach pins $pin_lists {
      set best       ""
      set best_slack $setup_margin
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
    }
    incr swaps [llength $chosen]
    puts "ECO round $round: [llength $ends] hold slacks under $hold_target ps, [llength $chosen] cells moved to a slower flavour"
    if { ![llength $chosen] } {
      break
    }
  }
  puts "ECO: $swaps threshold swaps"
}
