# ==============================================================================
# flat_timing.tcl       Flat slack per lane, port group and spine
# ==============================================================================

source scripts/flat_session.tcl

# Lane port groups, as the lane's port budgets are set
set port_groups {
  smp_         smp_*         input
  cfg_         cfg_*         input
  trial_       trial_*       output
  scale_       scale_*       input
  rst_n        rst_n         input
  stat_        stat_*        output
  coded_       coded_*       output
  coded_ready  coded_ready   input
  scan_        scan_*        { input output }
}

# ------------------------------------------------------------------------------
# Lane ports
# ------------------------------------------------------------------------------

# A lane port outside every group would go unreported, so it is a fault.
set group_pins {}
foreach name $lane_names {
  if { ![llength [get_cells -quiet $name]] } {
    continue
  }
  foreach pin [get_pins $name/*] {
    set port      [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    set groups    {}
    foreach { group pattern directions } $port_groups {
      if { [string match $pattern $port] && $direction in $directions } {
        lappend groups $group
      }
    }
    if { [llength $groups] == 1 } {
      dict lappend group_pins "$name [lindex $groups 0]" $pin
    } elseif { $port ne "clk" } {
      fault "$name/$port ($direction) is in [llength $groups] port groups"
    }
  }
}

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------

# The slack at a data pin is that of the worst path through it, so one
# search serves every unit and port group: {setup hold}, Inf where no path
# passes. Pins of the clock network are skipped, since their slack mixes
# clock and data arrivals and reads far below that of any path.
proc worst_slacks { pins } {
  set setup Inf
  set hold  Inf
  foreach pin $pins {
    if { [sta::is_clock $pin] } {
      continue
    }
    set setup [expr { min($setup, [get_property $pin slack_max]) }]
    set hold  [expr { min($hold,  [get_property $pin slack_min]) }]
  }
  return [list $setup $hold]
}

# A path crosses a lane port through the loads on the far side of it.
proc crossing_loads { lane pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { ![llength $net] } {
    return {}
  }
  set inward [expr { [get_property $pin direction] eq "input" }]
  set loads {}
  foreach load [sta::net_load_pins $net] {
    if { [string match $lane/* [get_full_name $load]] == $inward } {
      lappend loads $load
    }
  }
  return $loads
}

set start [clock seconds]

# Loads on the far side of each lane port group
set group_loads {}
dict for { key pins } $group_pins {
  dict set group_loads $key {}
  foreach pin $pins {
    dict lappend group_loads $key {*}[crossing_loads [lindex $key 0] $pin]
  }
}
set group_slacks {}
dict for { key loads } $group_loads {
  dict set group_slacks $key [worst_slacks $loads]
}

# A path through a unit passes an output pin of one of its cells, or ends at
# an input pin that is driven from outside the unit: a load of a top input,
# or a load across a lane port. The top inputs themselves are left out,
# since an input port reads minus its input delay where no path leaves it.
set unit_pins [dict create spine [get_pins -of_objects [get_cells -filter "is_hierarchical == 0" *] -filter "direction == output"]]
foreach name $lane_names {
  if { [llength [get_cells -quiet $name]] } {
    dict set unit_pins $name [get_pins -of_objects [get_cells $name/*] -filter "direction == output"]
  }
}
foreach port [all_inputs] {
  foreach load [wire_loads [sta::get_port_pin $port]] {
    dict lappend unit_pins [unit_of [get_full_name $load]] $load
  }
}
dict for { key loads } $group_loads {
  foreach load $loads {
    dict lappend unit_pins [unit_of [get_full_name $load]] $load
  }
}
set unit_slacks {}
dict for { unit pins } $unit_pins {
  dict set unit_slacks $unit [worst_slacks $pins]
}
puts "Slack per unit and port group found in [expr { [clock seconds] - $start }] s"

proc setup_path { pins slack } {
  foreach pin $pins {
    if { ![sta::is_clock $pin] && [get_property $pin slack_max] == $slack } {
      set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -through $pin] 0]
      if { [llength $path_end] } {
        return "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
      }
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Slack checks
# ------------------------------------------------------------------------------

proc judge { name slacks } {
  foreach side { setup hold } slack $slacks {
    if { $slack == Inf } {
      fault "$name: no $side path"
    } elseif { $slack < 0 } {
      fault [format "%s: %s slack %.1f ps" $name $side $slack]
    }
  }
}

dict for { unit slacks } $unit_slacks {
  judge $unit $slacks
}
dict for { key slacks } $group_slacks {
  judge $key $slacks
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc slack_text { slack } {
  return [expr { $slack == Inf ? "--" : [format %.1f $slack] }]
}

set lines {}
lappend lines "Flat timing of brc_top with four $lane_master netlists, mode $mode, corner $corner"
lappend lines {*}[parasitic_lines]

# Rows for the summary over modes and corners
set rows {}

lappend lines ""
lappend lines "Worst slack per unit (ps)"
lappend lines ""
lappend lines [format "%-10s %10s %10s  %s" unit setup hold "worst setup path"]
set all {Inf Inf}
dict for { unit slacks } $unit_slacks {
  lassign $slacks setup hold
  set all [list [expr { min([lindex $all 0], $setup) }] [expr { min([lindex $all 1], $hold) }]]
  set path [expr { $setup == Inf ? "" : [setup_path [dict get $unit_pins $unit] $setup] }]
  lappend lines [format "%-10s %10s %10s  %s" $unit [slack_text $setup] [slack_text $hold] $path]
  lappend rows [list $unit {*}$slacks]
}
lappend lines [format "%-10s %10s %10s" all [slack_text [lindex $all 0]] [slack_text [lindex $all 1]]]
lappend rows [list all {*}$all]

lappend lines ""
lappend lines "Worst slack of the paths through each lane port group, setup / hold (ps)"
lappend lines ""
set header [format "%-12s %-7s" group direction]
foreach name [concat $lane_names all] {
  append header [format " %17s" $name]
}
lappend lines $header
foreach { group pattern directions } $port_groups {
  set line [format "%-12s %-7s" $group [string map { input in output out } [join $directions ,]]]
  set worst {Inf Inf}
  foreach name $lane_names {
    set slacks [expr { [dict exists $group_slacks "$name $group"] ? [dict get $group_slacks "$name $group"] : {Inf Inf} }]
    set worst [list [expr { min([lindex $worst 0], [lindex $slacks 0]) }] [expr { min([lindex $worst 1], [lindex $slacks 1]) }]]
    append line [format " %17s" "[slack_text [lindex $slacks 0]] / [slack_text [lindex $slacks 1]]"]
  }
  append line [format " %17s" "[slack_text [lindex $worst 0]] / [slack_text [lindex $worst 1]]"]
  lappend lines $line
  lappend rows [list $group {*}$worst]
}

lappend lines ""
lappend lines "Faults: [llength $faults]"
foreach text $faults {
  lappend lines "  $text"
}
set channel [open $out_dir/flat_${mode}_${corner}.rpt w]
puts $channel [join $lines \n]
close $channel

set channel [open $out_dir/flat_${mode}_${corner}.slack w]
foreach row $rows {
  lassign $row name setup hold
  puts $channel [join [list $name [slack_text $setup] [slack_text $hold]] \t]
}
close $channel

# Worst setup and hold paths in full
set paths_file $out_dir/flat_${mode}_${corner}_paths.rpt
capture paths {
  report_checks -path_delay max -group_path_count 1 -fields { slew cap fanout } -digits 1
  report_checks -path_delay min -group_path_count 1 -digits 1
}
set channel [open $paths_file w]
puts $channel $paths
close $channel

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts [join $lines \n]
puts "flat_timing $mode $corner: [expr { [llength $faults] ? "FAIL, [llength $faults] faults" : "PASS" }]"
if { [llength $faults] } {
  exit 1
}
