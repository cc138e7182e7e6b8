# ==============================================================================
# views.tcl             Top abstract, Liberty corner or mode SDC
# ==============================================================================

source flow/session.tcl
source flow/brc_top/settings.tcl

# One view a session: with several corners loaded, every timing view would
# get the slow corner's clock-to-output.
set view   $::env(VIEW)
set source $build_dir/$::env(VIEW_SOURCE)
read_db $source.odb

if { $view eq "lef" } {
  set file $build_dir/brc_top.lef
  write_abstract_lef -bloat_occupied_layers $file
} else {

  # Libraries and constraints
  if { $view in { func shift } } {
    set corner SS
    set sdc    constraints/brc_top/$view.sdc
  } else {
    set corner $view
    set sdc    constraints/brc_top/views.sdc
  }
  read_corner_libraries $corner

  # The lanes are timed through the lane's view of this corner alone. A view
  # file that holds another corner's library would time them there.
  set lane_cell brc_lane_$corner/$lane_master
  if { [llength [get_lib_cells -quiet $lane_cell]] != 1 } {
    error "[string map [list CORNER $corner] [lindex $block_libraries 0]] holds no cell $lane_cell"
  }

  # The SPEF is read ahead of the SDC, because the port budgets count from
  # the clock arrival that it gives.
  set routed [file exists $source.spef]
  if { $routed } {
    read_spef $source.spef
    set ::clock_tree_built 1
  }
  read_guarded_sdc $sdc $sdc_allowed
  if { $routed } {
    set_propagated_clock [all_clocks]
  } else {
    set_estimate_layers $signal_layers $clock_layers
    estimate_parasitics -placement
  }

  # Flat SDC of the mode, or the timing model
  if { $view in { func shift } } {
    set file $build_dir/brc_top_$view.sdc
    write_sdc -no_timestamp $file
  } else {
    set file $build_dir/brc_top_$view.lib
    write_timing_model -library_name brc_top_$view -cell_name brc_top $file
  }
}

puts "Wrote $file after [expr { [clock seconds] - $stage_start }] s"
