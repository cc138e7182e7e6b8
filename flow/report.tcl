# ==============================================================================
# report.tcl            Placed timing, cell counts and layout picture
# ==============================================================================

source flow/session.tcl

set level [file tail $build_dir]
source flow/$level/settings.tcl

read_db $build_dir/6_place.odb
read_corner_libraries SS
read_guarded_sdc constraints/$level/func.sdc $sdc_allowed
set_estimate_layers $signal_layers $clock_layers
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Timing at SS
# ------------------------------------------------------------------------------

proc timing_summary { } {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout
}
proc setup_paths { } {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields { slew cap fanout } -digits 1
}
proc hold_paths { } {
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
}
tee -file $reports/timing.rpt timing_summary
tee -quiet -file $reports/setup_paths.rpt setup_paths
tee -quiet -file $reports/hold_paths.rpt hold_paths

# Unit of a pin or instance: the first level of the hierarchy, or the level
# itself for its own port registers and the flow's buffers.
proc unit_of { name } {
  set parts [split $name /]
  return [expr { [llength $parts] > 1 ? [lindex $parts 0] : "(top)" }]
}

# Worst setup slack and failing endpoints per unit
set worst {}
set failing {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set unit  [unit_of [get_full_name [get_property $path_end endpoint]]]
  set slack [get_property $path_end slack]
  dict incr failing $unit
  if { ![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0] } {
    dict set worst $unit [list $slack [get_full_name [get_property $path_end startpoint]] \
                               [get_full_name [get_property $path_end endpoint]]]
  }
}
set channel [open $reports/setup_by_unit.rpt w]
puts $channel [format "%-18s %8s %10s  %s" unit endpoints "slack(ps)" "worst path"]
dict for { unit entry } [lsort -stride 2 -real -index {1 0} $worst] {
  lassign $entry slack from to
  puts $channel [format "%-18s %8d %10.1f  %s -> %s" $unit [dict get $failing $unit] $slack $from $to]
}
close $channel

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cells {}
set area {}
set flavours {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  set unit [unit_of [$inst getName]]
  dict incr cells $unit
  set cell_area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  dict set area $unit [expr { ([dict exists $area $unit] ? [dict get $area $unit] : 0) + $cell_area }]
  dict incr flavours [lindex [split [$master getName] _] end]
  incr total
}
set channel [open $reports/cells.rpt w]
puts $channel [format "%-18s %8s %10s" unit cells "area(um2)"]
dict for { unit count } [lsort -stride 2 -integer -decreasing -index 1 $cells] {
  puts $channel [format "%-18s %8d %10.1f" $unit $count [dict get $area $unit]]
}
puts $channel [format "%-18s %8d" total $total]
dict for { flavour count } $flavours {
  puts $channel [format "flavour %-10s %8d %6.1f%%" $flavour $count [expr { 100.0 * $count / $total }]]
}
close $channel

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

# Standard cells are drawn only down to about 0.15 um a pixel.
file mkdir runs
save_image -resolution 0.15 \
  -display_option { Nets/Power false } -display_option { Nets/Ground false } \
  runs/${level}_place.png

puts "Reports in $reports after [expr { [clock seconds] - $stage_start }] s"
