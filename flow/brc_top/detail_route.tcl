# ==============================================================================
# detail_route.tcl      Top detailed routing and DRC count
# ==============================================================================

source flow/session.tcl
source flow/brc_top/settings.tcl

read_db $build_dir/8_global_route.odb
read_timing_corners { SS FF }
set ::clock_tree_built 1
read_guarded_sdc constraints/brc_top/func.sdc $sdc_allowed
free_scan_enable

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set reports $build_dir/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The thread count comes from the session, so runs repeat.
detailed_route \
  -output_drc $reports/detail_route_drc.rpt \
  -output_maze $build_dir/detail_route_maze.log \
  -droute_end_iter $route_iterations \
  -drc_report_iter_step 10 \
  -verbose 1

# Antenna repair reroutes the nets that got diodes or jumpers.
for { set round 1 } { $round <= $antenna_rounds && [check_antennas] } { incr round } {
  repair_antennas -jumper_only
  detailed_route \
    -output_drc $reports/detail_route_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1
}
check_antennas -report_file $reports/detail_route_antennas.rpt

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

proc drc_count { file } {
  set count 0
  if { [file exists $file] } {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if { [string match "violation type:*" [string trim $line]] } {
        incr count
      }
    }
    close $channel
  }
  return $count
}
set violations [drc_count $reports/detail_route_drc.rpt]
puts "DRC: $violations violations after detailed routing"

set open_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    incr open_nets
  }
}
puts "Unrouted nets: $open_nets"

global_connect
check_supplies
check_macros { R0 MY }

write_stage 9_detail_route
