# ==============================================================================
# lane_port_slack.tcl   Lane slack per port group against its budget
# ==============================================================================

# The lane alone at SS on its routed parasitics, with its own constraints:
# the slack left inside the lane by each port group's budget. Together with
# the flat slack of the same group it gives the rebudget.
source flow/session.tcl

set database [expr { [info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/brc_lane/final.odb" }]
set spef     [file rootname $database].spef
foreach file [list $database $spef] {
  if { ![file isfile $file] } {
    error "missing input: $file"
  }
}

read_db $database
read_corner_libraries SS
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/brc_lane/func.sdc

set groups { smp_ cfg_ scale_ rst_n trial_ stat_ coded_ }
puts [format "%-12s %-6s %10s %10s" group side setup_ps hold_ps]
set faults 0
foreach group $groups {
  set inputs  [get_ports -quiet "${group}*" -filter "direction == input"]
  set outputs [get_ports -quiet "${group}*" -filter "direction == output"]
  foreach { side ports option } [list in $inputs -from out $outputs -to] {
    if { ![llength $ports] } {
      continue
    }
    set slacks {}
    foreach delay { max min } {
      set ends [find_timing_paths $option $ports -path_delay $delay -group_path_count 1]
      if { ![llength $ends] } {
        puts "FAULT: no $delay path $option $group"
        incr faults
        lappend slacks nan
      } else {
        lappend slacks [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
      }
    }
    puts [format "%-12s %-6s %10s %10s" $group $side {*}$slacks]
  }
}
if { $faults } {
  error "$faults port groups have no timed path"
}
