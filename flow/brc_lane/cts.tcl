# ==============================================================================
# cts.tcl               Lane clock tree and repair at both corners
# ==============================================================================

source flow/session.tcl
source flow/brc_lane/settings.tcl

read_db $build_dir/6_place.odb
read_timing_corners $timing_corners
read_guarded_sdc constraints/brc_lane/func.sdc

free_scan_enable

set_estimate_layers $signal_layers $clock_layers
set_flow_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The SRAM clock pins come off the net first. Left on it, the tree builder
# gives them a tree of their own, clocked well before or after the registers.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
    disconnect_pin clk [get_pins [$inst getName]/clk]
  }
}

# The builder's dummy-load cell has no master in this database (CTS-0118).
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Gated branch balance
# ------------------------------------------------------------------------------

# Latency of a pin's rising clock edge in ps, midway between early and late
proc clock_arrival { pin corner } {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr { 1e12 * [dict get $arrival core_clk $corner] }]
}

# The clock gate above a register's clock pin, or ungated
proc clock_branch { iterm } {
  while { 1 } {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "" } {
      return ungated
    }
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      return $driver
    }
    foreach input [$driver getITerms] {
      if { [$input isInputSignal] } {
        set iterm $input
      }
    }
  }
}

# Mean latency and register count of each branch, the median register and
# the spread over all registers
proc branch_means { } {
  global balance_corner
  set arrivals {}
  dict for { pin corners } [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set branch [clock_branch [sta::sta_to_db_pin $pin]]
    dict lappend arrivals $branch [expr { 1e12 * [dict get $corners $balance_corner] }]
  }
  set means {}
  set all {}
  dict for { branch times } $arrivals {
    dict set means $branch [list [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] [llength $times]]
    lappend all {*}$times
  }
  set all [lsort -real $all]
  return [list $means [lindex $all [expr { [llength $all] / 2 }]] [expr { [lindex $all end] - [lindex $all 0] }]]
}

# The builder keeps each gated branch within a few ps, but the branches'
# means spread over 40 ps at FF (run L6), and that spread was most of the
# lane's register skew across the hierarchy. Every gated branch that is early
# against a target gets buffers behind its clock gate, so the tree only grows.
# The target is the branch mean below which 90% of the registers lie, taken
# once: a target that followed the latest branch chased the branches that
# the last pass had pushed past it. The buffers' delay is learnt from each
# pass, and a pass is repeated while a branch stays early by most of a buffer.
proc gate_output { gate } {
  foreach iterm [$gate getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
}

proc report_branches { title } {
  global balance_corner
  lassign [branch_means] means median spread
  set latest ""
  dict for { branch mean } $means {
    if { $latest eq "" || [lindex $mean 0] > [lindex $latest 1] } {
      set latest [list $branch [lindex $mean 0]]
    }
  }
  puts [format "Clock branches %s at %s: %d, median register %.1f ps, latest branch %.1f ps, register spread %.1f ps" \
    $title $balance_corner [dict size $means] $median [lindex $latest 1] $spread]
  return [list $means [lindex $latest 1]]
}

proc target_arrival { means share } {
  set total 0
  foreach { branch mean } $means {
    incr total [lindex $mean 1]
  }
  set counted 0
  foreach { branch mean } [lsort -stride 2 -index {1 0} -real $means] {
    incr counted [lindex $mean 1]
    if { $counted >= $share * $total } {
      return [lindex $mean 0]
    }
  }
}

set added 0
set step  $balance_step
lassign [report_branches "before balance"] means
set target [target_arrival $means 0.9]
puts [format "Clock balance target at %s: %.1f ps" $balance_corner $target]
for { set pass 0 } { $pass < 3 } { incr pass } {
  if { $pass > 0 } {
    lassign [report_branches "pass $pass"] means
  }
  set added_now 0
  set delays {}
  dict for { gate mean } $means {
    set arrival [lindex $mean 0]
    if { $gate eq "ungated" } {
      continue
    }
    set chain [expr { int(floor(($target - $arrival) / $step + 0.3)) }]
    if { $chain <= 0 } {
      continue
    }
    set output [gate_output $gate]
    lassign [$gate getLocation] x y
    for { set stage 0 } { $stage < $chain } { incr stage } {
      insert_buffer -net [[$output getNet] getName] -buffer_cell $balance_buffer \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name clock_balance_buffer -net_name clock_balance
      [$output getNet] setSigType CLOCK
      incr added_now
    }
    dict set delays $gate [list $arrival $chain]
  }
  incr added $added_now
  if { !$added_now } {
    break
  }

  # Delay per buffer, from the branches that took some
  estimate_parasitics -placement
  lassign [branch_means] after
  set sum 0.0
  set count 0
  dict for { gate entry } $delays {
    lassign $entry before chain
    set sum [expr { $sum + ([lindex [dict get $after $gate] 0] - $before) }]
    incr count $chain
  }
  if { $count && $sum > 0 } {
    set step [expr { $sum / $count }]
  }
  puts [format "Clock balance pass %d: %d buffers, %.1f ps a buffer" $pass $added_now $step]
}

estimate_parasitics -placement
report_branches "after $added buffers"

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# Registers that drive an input through at most depth gates
proc fanin_registers { iterm depth } {
  global register_clocks
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return {}
  }
  set found {}
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] } {
      continue
    }
    set inst [$driver getInst]
    if { [dict exists $register_clocks [$inst getName]] } {
      lappend found [$inst getName]
    } elseif { $depth > 0 } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend found {*}[fanin_registers $input [expr { $depth - 1 }]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Mean clock arrival of a list of registers in ps
proc mean_arrival { registers corner } {
  global register_clocks
  set sum 0.0
  foreach register $registers {
    set sum [expr { $sum + [clock_arrival [dict get $register_clocks $register] $corner] }]
  }
  return [expr { $sum / [llength $registers] }]
}

set register_clocks {}
foreach pin [sta::all_registers -clock_pins] {
  dict set register_clocks [[sta::sta_to_db_inst [$pin instance]] getName] $pin
}

# Taps are the nets of the ungated tree: every buffer output reached from
# the clock port without passing a clock gate.
set taps  {}
set queue [list [[$block findBTerm clk] getNet]]
while { [llength $queue] } {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] } {
        lappend queue [$output getNet]
        set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
        lassign [$inst getLocation] x y
        lappend taps [list [$output getNet] [clock_arrival $pin $lead_corner] $x $y]
      }
    }
  }
}
puts "Clock taps: [llength $taps] nets in the ungated tree"

# Buffers stand at the mouth of each macro's pin channel, in the band of
# rows between the macro rows.
set band_bottom [[$block getCoreArea] yMin]
set band_top    [[$block getCoreArea] yMax]
set core_middle [expr { ($band_bottom + $band_top) / 2 }]
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box yMax] < $core_middle } {
    set band_bottom [expr { max($band_bottom, [$box yMax]) }]
  } elseif { [$box yMin] > $core_middle } {
    set band_top [expr { min($band_top, [$box yMin]) }]
  }
}
set band_bottom [expr { $band_bottom + round(($macro_halo + 0.5) * $dbu) }]
set band_top    [expr { $band_top - round(($macro_halo + 0.5) * $dbu) }]

# Each SRAM clock pin gets a buffer on the tap whose arrival, plus the
# buffer's own delay, lands the pin the given lead ahead of the mean of the
# registers that drive its inputs. The lead is set at the fast corner, where
# the SRAM hold bites, and each micron between tap and buffer counts as
# 0.5 ps against a tap. The buffer's delay is learnt on the way and the tap
# is chosen again until the lead is in range.
lassign $macro_lead lead_min lead_max
set lead_target  [expr { ($lead_min + $lead_max) / 2.0 }]
set buffer_delay 15.0
set index 0
foreach inst $macros {
  set name     [$inst getName]
  set launches {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" } {
      lappend launches {*}[fanin_registers $iterm 3]
    }
  }
  set launches [lsort -unique $launches]
  if { ![llength $launches] } {
    error "$name: no register drives its inputs"
  }

  set register_mean [mean_arrival $launches $lead_corner]
  set target [expr { $register_mean - $lead_target }]

  set clock_pin [$inst findITerm clk]
  set pin_box   [$clock_pin getBBox]
  set x [expr { [$pin_box xMin] - round($channel_width * $dbu / 2) }]
  set y [expr { min(max([$pin_box yMin], $band_bottom), $band_top) }]

  set tried {}
  set kept  {}
  for { set attempt 0 } { $attempt < 6 } { incr attempt } {
    set best {}
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      if { $net in $tried } {
        continue
      }
      set distance [expr { (abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu) }]
      set score [expr { abs($arrival + $buffer_delay - $target) + 0.5 * $distance }]
      if { ![llength $best] || $score < [lindex $best 0] } {
        set best [list $score $net $arrival]
      }
    }
    lassign $best score net arrival
    lappend tried $net

    if { $attempt == 0 } {
      set pin [get_pins $name/clk]
      connect_pin [get_nets [$net getName]] $pin
      estimate_parasitics -placement
      insert_buffer -load_pins $pin -buffer_cell $macro_buffer \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index

      # The buffer and its net take the macro's module prefix and a number.
      set buffer_net [$clock_pin getNet]
      $buffer_net setSigType CLOCK
      foreach iterm [$buffer_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set buffer [$iterm getInst]
        }
      }
      foreach iterm [$buffer getITerms] {
        if { [$iterm isInputSignal] } {
          set input [get_pins [$buffer getName]/[[$iterm getMTerm] getName]]
        }
      }
    } else {
      disconnect_pin [get_nets -of_objects $input] $input
      connect_pin [get_nets [$net getName]] $input
    }
    estimate_parasitics -placement

    set pin_arrival [clock_arrival $pin $lead_corner]
    set lead [expr { $register_mean - $pin_arrival }]
    set buffer_delay [expr { $pin_arrival - $arrival }]
    puts [format "%s: %s on tap %s at %.1f ps, lead %.1f ps over %d registers" \
      $name [$buffer getName] [$net getName] $arrival $lead [llength $launches]]
    if { ![llength $kept] || abs($lead - $lead_target) < abs([lindex $kept 0] - $lead_target) } {
      set kept [list $lead $net]
    }
    if { $lead >= $lead_min && $lead <= $lead_max } {
      break
    }
  }

  # Back to the best tap when the last one missed
  lassign $kept lead net
  if { [get_nets -of_objects $input] ne [get_nets [$net getName]] } {
    disconnect_pin [get_nets -of_objects $input] $input
    connect_pin [get_nets [$net getName]] $input
    estimate_parasitics -placement
  }
  dict set macro_taps $name [list $pin $launches]
  incr index
}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_guarded_sdc constraints/brc_lane/func.sdc
free_scan_enable
apply_scan_in_hold_margin

estimate_parasitics -placement
foreach corner $timing_corners {
  set scene [sta::find_scene $corner]
  puts [format "Before repair %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold repair may use the delay cells, which the ban on fractional drives also
# bars. One delay cell does the work of about two buffers.
unset_dont_use [get_lib_cells $delay_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells $delay_cells]

detailed_placement -max_displacement { 1000 200 }
check_placement -verbose
global_connect
check_supplies
check_macros

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner $timing_corners {
  set scene [sta::find_scene $corner]
  puts [format "After repair %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -path_delay max -scenes SS -format full_clock_expanded -fields { slew cap } -digits 1
report_checks -path_delay min -scenes FF -format full_clock_expanded -fields { slew cap } -digits 1

# Insertion and skew over the registers, SRAMs and clock gates left out
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
foreach corner $timing_corners {
  set times [lsort -real [lmap { pin corners } $latencies { expr { 1e12 * [dict get $corners $corner] } }]]
  puts [format "Clock tree %s: insertion %.1f ps, shortest %.1f ps, skew %.1f ps over %d registers" \
    $corner [lindex $times end] [lindex $times 0] [expr { [lindex $times end] - [lindex $times 0] }] [llength $times]]
}

dict for { name tap } $macro_taps {
  lassign $tap pin launches
  set leads {}
  foreach corner $timing_corners {
    lappend leads $corner [format %.1f [expr { [mean_arrival $launches $corner] - [clock_arrival $pin $corner] }]]
  }
  puts "SRAM clock lead $name: $leads ps"
}

if { [slvt_share] > $slvt_limit } {
  error "SLVT share is over [expr { 100 * $slvt_limit }]%"
}

write_stage 7_cts
