# ==============================================================================
# top_port_slack.tcl    Top slack per port group against the SoC's budgets
# ==============================================================================

# Usage: PORT_SLACK_CORNER=SS|TT|FF openroad -exit scripts/top_port_slack.tcl
# (make top-port-slack runs SS and FF, each in a session of its own)
#
# The routed top at one corner, on its final database and SPEF, with the
# lanes' Liberty view of the same corner and the mode's constraints: the
# worst setup and hold slack through each port group of the integration
# notes' port-budget table. Sign-off's own reports give only the worst path of
# each mode and corner, so this table is read here. A group without a timed
# path, or a missing input, stops the script.
source flow/session.tcl
source flow/brc_top/settings.tcl

set corner   [expr { [info exists ::env(PORT_SLACK_CORNER)] ? $::env(PORT_SLACK_CORNER) : "SS" }]
set mode     [expr { [info exists ::env(PORT_SLACK_MODE)] ? $::env(PORT_SLACK_MODE) : "func" }]
set database [expr { [info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/brc_top/final.odb" }]
set spef     [file rootname $database].spef
foreach file [list $database $spef constraints/brc_top/$mode.sdc \
                [string map [list CORNER $corner] [lindex $block_libraries 0]]] {
  if { ![file isfile $file] } {
    error "missing input: $file"
  }
}

read_db $database
read_corner_libraries $corner
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/brc_top/$mode.sdc

# Groups as in the integration notes' port-budget table: name, ports, side
set groups {
  pix_        {pix_*}              in
  out_        {out_valid out_data* out_last} out
  out_ready   {out_ready}          in
  s_axil_in   {s_axil_*}           in
  s_axil_out  {s_axil_*}           out
  axi_clk_en  {axi_clk_en}         in
  scan_in     {scan_en scan_in*}   in
  scan_out    {scan_out*}          out
}

puts [format "top port slack, %s, %s, %s" $mode $corner $database]
puts [format "%-12s %-4s %6s %10s %10s" group side ports setup_ps hold_ps]
set faults 0
foreach { group patterns side } $groups {
  set direction [expr { $side eq "in" ? "input" : "output" }]
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[get_ports -quiet $pattern -filter "direction == $direction"]
  }
  if { ![llength $ports] } {
    puts "FAULT: no $direction port in $group"
    incr faults
    continue
  }
  set option [expr { $side eq "in" ? "-from" : "-to" }]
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
  puts [format "%-12s %-4s %6d %10s %10s" $group $side [llength $ports] {*}$slacks]
}
if { $faults } {
  error "$faults port groups have no timed path"
}
