# ==============================================================================
# views.tcl             Lane abstract LEF or one Liberty corner
# ==============================================================================

source flow/session.tcl
source flow/brc_lane/settings.tcl

# One view a session: with several corners loaded, every timing view would
# get the slow corner's clock-to-output.
set view $::env(VIEW)
read_db $build_dir/$::env(VIEW_SOURCE).odb

if { $view eq "lef" } {
  set file $build_dir/brc_lane.lef
  write_abstract_lef -bloat_occupied_layers $file
} else {
  read_corner_libraries $view

  # A routed lane is timed on its extracted parasitics and its built tree,
  # so the views carry the lane's real clock insertion.
  if { [file exists $build_dir/$::env(VIEW_SOURCE).spef] } {
    read_spef $build_dir/$::env(VIEW_SOURCE).spef
    set ::clock_tree_built 1
    read_guarded_sdc constraints/brc_lane/views.sdc
    set_propagated_clock [all_clocks]
  } else {
    read_guarded_sdc constraints/brc_lane/views.sdc
    set_estimate_layers $signal_layers $clock_layers
    estimate_parasitics -placement
  }

  set file $build_dir/brc_lane_$view.lib
  write_timing_model -library_name brc_lane_$view -cell_name brc_lane $file
}

puts "Wrote $file after [expr { [clock seconds] - $stage_start }] s"
