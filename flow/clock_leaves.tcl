# ==============================================================================
# clock_leaves.tcl      Clock leaves split where their pins' slew is high
# ==============================================================================

# A session of its own at TT, the corner of the specification's clock-pin
# slew limit, run by each level's global_route.tcl on its repaired database.
# The global router binds only non-leaf clock nets to the clock layers; a
# leaf is routed in the signal range beside the logic and can loop on M2 and
# M3 (the lane's DCT store region; the top's AXI register leaves). Each leaf
# with a register clock pin over clock_leaf_split_slew on the global-route
# estimate gets a second buffer of its driver's cell, driven from the same
# net and placed at the centre of the sinks that lie nearer the slow pins
# than the driver; those sinks move to it. Only the new buffers are
# legalized, and only the changed nets are routed again. A level whose
# settings name clock_leaf_split_reach (um) also treats as slow every
# register clock pin farther than that from its leaf's driver (instance
# centres, Manhattan), on leaves that clock registers alone: the estimate
# can read such a pin well under its routed slew (T20: under 45 ps on the
# estimate, 63.4 ps routed, 63 um from the driver).
# Settings come from the environment:
#   LEAF_LEVEL         brc_lane or brc_top
#   LEAF_IN, LEAF_OUT  databases to read and to write

source flow/session.tcl
source flow/$::env(LEAF_LEVEL)/settings.tcl

read_db $::env(LEAF_IN)
read_timing_corners TT
set ::clock_tree_built 1
read_guarded_sdc constraints/$::env(LEAF_LEVEL)/func.sdc $sdc_allowed
set_estimate_layers $signal_layers $clock_layers
set_flow_dont_use
foreach { layer adjustment } $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Register clock pins over a slew, as { slew pin } pairs, worst first
proc slow_clock_pins { limit } {
  set rows {}
  foreach pin [get_pins -hierarchical */CLK] {
    if { ![get_property $pin is_register_clock] } {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    if { $slew > $limit } {
      lappend rows [list $slew $pin]
    }
  }
  return [lsort -real -decreasing -index 0 $rows]
}

proc report_slow_pins { title limit } {
  set rows [slow_clock_pins $limit]
  puts [format "%s: %d register clock pins over %.1f ps at TT" $title [llength $rows] $limit]
  foreach row [lrange $rows 0 9] {
    lassign $row slew pin
    puts [format "  %.1f ps %s (%s)" $slew [get_full_name $pin] \
      [get_full_name [get_nets -of_objects $pin]]]
  }
}

proc inst_centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc manhattan { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc mean_point { iterms } {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [inst_centre $iterm] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr { $sx / [llength $iterms] }] [expr { $sy / [llength $iterms] }]]
}

estimate_parasitics -global_routing
set limit $clock_leaf_split_slew
report_slow_pins "Before the split" $limit

# The slow pins, by leaf net
set leaves [dict create]
foreach row [slow_clock_pins $limit] {
  set iterm [sta::sta_to_db_pin [lindex $row 1]]
  dict lappend leaves [[$iterm getNet] getName] $iterm
}

# Register clock pins beyond the reach, on buffer-driven leaves whose sinks
# are all register clock pins
if { [info exists clock_leaf_split_reach] } {
  set reach [expr { round($clock_leaf_split_reach * [$block getDbUnitsPerMicron]) }]
  set far_pins 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set far {}
    set registers_only 1
    foreach iterm [$net getITerms] {
      if { $iterm eq $driver } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isBlock] || ![$master isSequential] || ![$iterm isClocked] } {
        set registers_only 0
        break
      }
      if { [manhattan [inst_centre $iterm] [inst_centre $driver]] > $reach } {
        lappend far $iterm
      }
    }
    if { !$registers_only || [llength $far] == 0 } {
      continue
    }
    set name [$net getName]
    set known [expr { [dict exists $leaves $name] ? [dict get $leaves $name] : {} }]
    foreach iterm $far {
      if { [lsearch -exact $known $iterm] < 0 } {
        dict lappend leaves $name $iterm
      }
      incr far_pins
    }
    puts [format "Clock leaf %s: %d register clock pins over %.1f um from its driver" $name [llength $far] $clock_leaf_split_reach]
  }
  puts [format "Register clock pins over %.1f um from their leaf's driver: %d" $clock_leaf_split_reach $far_pins]
}

global_route -start_incremental
set new_cells {}
dict for { name slow } $leaves {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    error "clock leaf $name has no driver"
  }
  set driver_inst [$driver getInst]
  set feed [[$driver_inst findITerm A] getNet]
  if { $feed eq "NULL" } {
    error "the driver of clock leaf $name has no input net"
  }
  set slow_centre [mean_point $slow]
  set driver_centre [inst_centre $driver]
  set moved {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if { $iterm eq $driver } {
      continue
    }
    incr sinks
    if { [manhattan [inst_centre $iterm] $slow_centre] < [manhattan [inst_centre $iterm] $driver_centre] } {
      lappend moved $iterm
    }
  }
  if { [llength $moved] == 0 || [llength $moved] == $sinks } {
    puts "Clock leaf $name left whole: [llength $moved] of $sinks sinks lie nearer its slow pins"
    continue
  }
  lassign [mean_point $moved] x y
  set split_net [odb::dbNet_create $block "${name}_split"]
  $split_net setSigType CLOCK
  set split_inst [odb::dbInst_create $block [$driver_inst getMaster] "[$driver_inst getName]_split"]
  $split_inst setLocation $x $y
  $split_inst setPlacementStatus PLACED
  [$split_inst findITerm A] connect $feed
  [$split_inst findITerm Y] connect $split_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $split_net
  }
  lappend new_cells $split_inst
  puts [format "Split %s: %d of %d sinks to %s at (%.3f, %.3f)" $name [llength $moved] $sinks \
    [$split_inst getName] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}
global_connect

# Only the new buffers move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_leaves.rpt

# The figures after the split are this session's reading. At the top it can
# miss the change: on T19's global route this session read u_regs/arready
# at 69.1 ps after its split, and a session of its own on the written
# database read 6.7 ps there and 37.8 ps at the worst pin.
estimate_parasitics -global_routing
puts "Clock leaves split: [llength $new_cells]"
report_slow_pins "After the split" $limit
report_slow_pins "After the split, over 45 ps" 45
if { [llength [slow_clock_pins $limit]] > 0 } {
  puts "Clock leaves: pins over $limit ps remain after one split"
}
write_db $::env(LEAF_OUT)
puts "Wrote $::env(LEAF_OUT) after [expr { [clock seconds] - $stage_start }] s"
