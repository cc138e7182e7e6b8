# ==============================================================================
# views.tcl             Lane abstract, Liberty corner or mode SDC
# ==============================================================================

source flow/session.tcl
source flow/brc_lane/settings.tcl

# The view's arcs hold for the sharp input slew at which the lane was timed,
# so every data input carries a max_transition for the top's repair and
# sign-off. Run T9 reached lane pins at up to 574 ps, which the lanes' own
# input cells saw and the view did not.
proc limit_input_slew { file limit } {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set result {}
  set count 0
  foreach line $lines next [lrange $lines 1 end] {
    lappend result $line
    if { [regexp {^(\s*)direction : input;$} $line -> indent] && ![string match "*clock : true;*" $next] } {
      lappend result "${indent}max_transition : $limit;"
      incr count
    }
  }
  if { $count == 0 } {
    error "$file: no data input found"
  }
  set channel [open $file w]
  puts -nonewline $channel [join $result \n]
  close $channel
  puts "$file: max_transition $limit ps on $count inputs"
}

# The view's clock tree arcs span the SRAMs' early clock pins to the latest
# register, so their midpoint is not where the registers sit: in L8 it lay
# 50 ps ahead of the registers' mean at SS, and a top balanced to it would
# clock its spine that much before the lanes. The registers' late rising
# arrival from the clk pin is written into the view as a comment at its head,
# for the top's tree and for the integration notes.
proc note_register_latency { file corner } {
  set times {}
  foreach pin [all_registers -clock_pins] {
    if { ![regexp {^(DFF|SDF)} [[[$pin instance] cell] name]] } {
      continue
    }
    lappend times [get_property $pin arrival_max_rise]
  }
  if { [llength $times] == 0 } {
    error "$file: no register clock pin has an arrival"
  }
  set sorted [lsort -real $times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set note [format "/* brc_lane register clock latency %s: registers %d min %.1f mean %.1f max %.1f ps, late rising arrival from pin clk, written by flow/brc_lane/views.tcl */" \
    $corner [llength $times] [lindex $sorted 0] $mean [lindex $sorted end]]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel $note
  puts -nonewline $channel $text
  close $channel
  puts $note
}

# One view a session: with several corners loaded, every timing view would
# get the slow corner's clock-to-output.
set view   $::env(VIEW)
set source $build_dir/$::env(VIEW_SOURCE)
read_db $source.odb

if { $view eq "lef" } {
  set file $build_dir/brc_lane.lef
  write_abstract_lef -bloat_occupied_layers $file
} else {

  # Libraries and constraints
  if { $view in { func shift } } {
    read_corner_libraries SS
    set sdc constraints/brc_lane/$view.sdc
  } else {
    read_corner_libraries $view
    set sdc constraints/brc_lane/views.sdc
  }

  # A routed lane is timed on its extracted parasitics and its built tree,
  # so the views carry the lane's real clock insertion. The SPEF is read
  # ahead of the SDC, because the port budgets count from the clock arrival
  # that it gives.
  set routed [file exists $source.spef]
  if { $routed } {
    read_spef $source.spef
    set ::clock_tree_built 1
  }
  read_guarded_sdc $sdc
  if { $routed } {
    set_propagated_clock [all_clocks]
  } else {
    set_estimate_layers $signal_layers $clock_layers
    estimate_parasitics -placement
  }

  # Flat SDC of the mode, or the timing model
  if { $view in { func shift } } {
    set file $build_dir/brc_lane_$view.sdc
    write_sdc -no_timestamp $file
  } else {
    set file $build_dir/brc_lane_$view.lib
    write_timing_model -library_name brc_lane_$view -cell_name brc_lane $file
    limit_input_slew $file 100.0
    note_register_latency $file $view
  }
}

puts "Wrote $file after [expr { [clock seconds] - $stage_start }] s"
