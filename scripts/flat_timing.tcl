# ==============================================================================
# flat_timing.tcl       Flat slack per lane, port group and spine
# ==============================================================================

source scripts/flat_session.tcl

# Lane port groups, as the lane's port budgets are set
set port_groups {
  smp_    smp_*
  trial_  trial_*
  scale_  scale_*
  cfg_    cfg_*
  coded_  coded_*
  stat_   stat_*
  scan_   scan_*
  rst_n   rst_n
}

# ------------------------------------------------------------------------------
# Lane ports
# ------------------------------------------------------------------------------

# A lane port outside every group would go unreported, so it is a fault.
foreach name $lane_names {
  if { ![llength [get_cells -quiet $name]] } {
    continue
  }
  foreach pin [get_pins $name/*] {
    set port [get_property $pin lib_pin_name]
    set known [expr { $port eq "clk" }]
    foreach { group pattern } $port_groups {
      if { [string match $pattern $port] } {
        set known 1
      }
    }
    if { !$known } {
      fault "$name/$port is in no port group"
    }
  }
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

# Worst path over every path group: {slack startpoint endpoint}, or {} when
# no constrained path matches.
proc worst_path { side args } {
  set found {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path_end slack]
    if { ![llength $found] || $slack < [lindex $found 0] } {
      set found [list $slack [get_full_name [get_property $path_end startpoint]] \
                             [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $found
}

proc worse_of { first second } {
  if { ![llength $first] } { return $second }
  if { ![llength $second] } { return $first }
  return [expr { [lindex $second 0] < [lindex $first 0] ? $second : $first }]
}

# Each section: its name and the path filters whose worst paths it takes
set spine_cells [get_cells -filter "is_hierarchical == false" *]
set sections [list overall [list {}] \
                   spine   [list [list -from [concat $spine_cells [all_inputs]]] \
                                 [list -to   [concat $spine_cells [all_outputs]]]]]
foreach name $lane_names {
  if { ![llength [get_cells -quiet $name]] } {
    continue
  }
  set lane_cells [get_cells $name/*]
  lappend sections $name [list [list -from $lane_cells] [list -to $lane_cells]]
  foreach { group pattern } $port_groups {
    set pins [get_pins -quiet $name/$pattern]
    if { ![llength $pins] } {
      fault "$name has no pins $pattern"
      continue
    }
    lappend sections "$name $group" [list [list -through $pins]]
  }
}

set start [clock seconds]
set rows {}
foreach { section filters } $sections {
  set row [list $section]
  foreach side { max min } {
    set worst {}
    foreach filter $filters {
      set worst [worse_of $worst [worst_path $side {*}$filter]]
    }
    lappend row $worst
    if { ![llength $worst] } {
      fault "$section: no [expr { $side eq "max" ? "setup" : "hold" }] path"
    } elseif { [lindex $worst 0] < 0 } {
      fault [format "%s: %s slack %.1f ps" $section [expr { $side eq "max" ? "setup" : "hold" }] [lindex $worst 0]]
    }
  }
  lappend rows $row
}
puts "Sections timed in [expr { [clock seconds] - $start }] s"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc slack_text { worst } {
  return [expr { [llength $worst] ? [format %.1f [lindex $worst 0]] : "no path" }]
}

set lines {}
lappend lines "Flat timing of brc_top with four $lane_master netlists, mode $mode, corner $corner"
if { $parasitics } {
  lappend lines "Parasitics: $top_spef, and $lane_spef in each lane"
} else {
  lappend lines "Parasitics: NONE (dry run, ideal wires)"
}
lappend lines ""
lappend lines [format "%-16s %10s %10s  %s" section "setup(ps)" "hold(ps)" "worst setup path"]
foreach row $rows {
  lassign $row section setup hold
  set path [expr { [llength $setup] ? "[lindex $setup 1] -> [lindex $setup 2]" : "" }]
  lappend lines [format "%-16s %10s %10s  %s" $section [slack_text $setup] [slack_text $hold] $path]
}
lappend lines ""
lappend lines "Faults: [llength $faults]"
foreach text $faults {
  lappend lines "  $text"
}
set channel [open $out_dir/flat_${mode}_${corner}.rpt w]
puts $channel [join $lines \n]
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
