# ==============================================================================
# detail_route.tcl      Lane detailed route
# ==============================================================================

source flow/session.tcl
source flow/brc_lane/settings.tcl

read_db $build_dir/8_global_route.odb

# A clean route may leave no report, so an old one must not stand in for it.
file mkdir $build_dir/reports
file delete $build_dir/reports/route_drc.rpt

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The thread count comes from the openroad command line.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route \
  -output_drc           $build_dir/reports/route_drc.rpt \
  -droute_end_iter      $route_iterations \
  -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_antennas

set violations 0
if { [file exists $build_dir/reports/route_drc.rpt] } {
  set report [open $build_dir/reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "DRC: $violations violations after detailed route"

write_stage 9_detail_route
