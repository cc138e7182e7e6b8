# ==============================================================================
# clock_pin_slew.tcl    Register clock-pin slew at TT on a level's database
# ==============================================================================

# A report, not a check and not part of the flow: the register clock pins'
# slew at TT, the corner of the specification's clock-pin slew limit, either
# on the global-route estimate (the database is routed globally again with
# the level's layer adjustments) or on a SPEF. Prints how many pins lie over
# each of 40 to 60 ps and the fifteen slowest with their nets.
#   openroad -exit scripts/clock_pin_slew.tcl, with in the environment:
#   LEVEL      brc_lane or brc_top
#   BUILD_DIR  that level's build folder
#   DB         the database to read
#   SPEF       grt for the global-route estimate, or a SPEF file

source flow/session.tcl
source flow/$::env(LEVEL)/settings.tcl

read_db $::env(DB)
read_timing_corners TT
set ::clock_tree_built 1
read_guarded_sdc constraints/$::env(LEVEL)/func.sdc $sdc_allowed
set_estimate_layers $signal_layers $clock_layers
set_flow_dont_use
if { $::env(SPEF) == "grt" } {
  foreach { layer adjustment } $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if { ![info exists congestion_rounds] } {
    set congestion_rounds 100
  }
  global_route -congestion_iterations $congestion_rounds
  estimate_parasitics -global_routing
} else {
  read_spef $::env(SPEF)
}

set rows {}
foreach pin [get_pins -hierarchical */CLK] {
  if { ![get_property $pin is_register_clock] } {
    continue
  }
  lappend rows [list [get_property $pin slew_max_rise] [get_full_name $pin] \
    [get_full_name [get_nets -of_objects $pin]]]
}
if { [llength $rows] == 0 } {
  puts "error: no register clock pins"
  exit 1
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "register clock pins at TT ($::env(SPEF)): [llength $rows]"
foreach limit { 40 45 50 52 55 60 } {
  set count 0
  foreach row $rows {
    if { [lindex $row 0] > $limit } {
      incr count
    }
  }
  puts [format "  over %d ps: %d" $limit $count]
}
foreach row [lrange $rows 0 14] {
  puts [format "  %.1f ps %s (%s)" {*}$row]
}
exit
