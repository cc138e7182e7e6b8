# ==============================================================================
# cts.tcl               Top clock trunk, leaf trees and timing repair
# ==============================================================================

source flow/session.tcl
source flow/brc_top/settings.tcl
source flow/routed.tcl

read_db $build_dir/6_place.odb
read_timing_corners { SS FF }
read_guarded_sdc constraints/brc_top/func.sdc $sdc_allowed

free_scan_enable
apply_flow_margins

set_estimate_layers $signal_layers $clock_layers
set_flow_dont_use

set block [ord::get_db_block]

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}
proc box_center { box } {
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
               [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# ------------------------------------------------------------------------------
# Lane latency
# ------------------------------------------------------------------------------

# The shortest and longest rising clock paths from the lane's clk pin to its
# registers, as the view's clock tree arcs give them
proc view_clock_paths { file } {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  if { $start < 0 } {
    error "$file has no clk pin"
  }
  set paths {}
  set kind  ""
  foreach line [lrange [split [string range $text $start end] \n] 1 end] {
    if { [regexp {^\s*pin\(} $line] } {
      break
    }
    if { [regexp {timing_type : (min|max)_clock_tree_path} $line -> kind] } {
      continue
    }
    if { $kind ne "" && [regexp {values\("([-0-9.eE+]+)"\)} $line -> value] } {
      dict set paths $kind $value
      set kind ""
    }
  }
  return $paths
}

# A view written from a lane without its tree, or with ideal clocks, has no
# usable shortest path, and an offset taken from it would be meaningless.
set latency_view [string map [list CORNER $latency_corner] [lindex $block_libraries 0]]
set lane_paths   [view_clock_paths $latency_view]
if { ![dict exists $lane_paths min] || ![dict exists $lane_paths max] || [dict get $lane_paths min] <= 0 } {
  error "$latency_view carries no lane clock tree ($lane_paths): write the lane views from a database with its tree, with propagated clocks"
}
puts [format "Lane clock tree arcs at %s: %.1f to %.1f ps" $latency_corner \
  [dict get $lane_paths min] [dict get $lane_paths max]]

# The lane's registers sit at the mean that the view's head notes
# (flow/brc_lane/views.tcl), not at the midpoint of the tree arcs, whose
# shortest path is an SRAM clock built early on purpose: in L8 the midpoint
# lay 50 ps ahead of the registers at SS. The lane pins are aimed one mean
# register latency ahead of the spine's registers, at each balancing corner.
proc view_register_latency { file } {
  set channel [open $file]
  set head [read $channel 2000]
  close $channel
  if { ![regexp {register clock latency \S+: registers (\d+) min ([-0-9.]+) mean ([-0-9.]+) max ([-0-9.]+) ps} \
         $head -> count low mean high] } {
    error "$file carries no register clock latency note: write the lane views again"
  }
  puts [format "Lane registers in %s: %d, %.1f to %.1f ps, mean %.1f ps" [file tail $file] $count $low $high $mean]
  return $mean
}
set lane_latency {}
foreach corner $balance_corners {
  dict set lane_latency $corner \
    [view_register_latency [string map [list CORNER $corner] [lindex $block_libraries 0]]]
}

# ------------------------------------------------------------------------------
# Floorplan landmarks
# ------------------------------------------------------------------------------

set table      [lindex [instances_of $table_master] 0]
set table_box  [$table getBBox]
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
lassign [box_center [$clock_port getBBox]] port_x port_y

# Lane clk pins by quadrant; the center of the four is the center of the tree.
set quadrants {}
foreach { name column row orientation } $lanes {
  set pin [[$block findInst $name] findITerm clk]
  lassign [box_center [$pin getBBox]] pin_x pin_y
  dict set quadrants ${row}_$column [dict create lane $name column $column row $row pin_x $pin_x pin_y $pin_y]
}
set center_x [expr { ([dict get $quadrants north_west pin_x] + [dict get $quadrants north_east pin_x]) / 2 }]
set center_y [expr { ([dict get $quadrants north_west pin_y] + [dict get $quadrants south_west pin_y]) / 2 }]

# The spine's cell columns beside the table and its channels
set west_x [expr { ([dict get $quadrants north_west pin_x] + [microns [$table_box xMin]] - $channel_width) / 2 }]
set east_x [expr { ([dict get $quadrants north_east pin_x] + [microns [$table_box xMax]] + $channel_width) / 2 }]
set trunk_y [expr { [microns [$table_box yMax]] + $macro_halo + 1.0 }]
set south_y [expr { [microns [$table_box yMin]] - $macro_halo - 1.0 }]

# ------------------------------------------------------------------------------
# Buffers and nets of the designed tree
# ------------------------------------------------------------------------------

# Placed on the nearest row site to the point asked for; legalized later
proc add_clock_buffer { name master_name x y input_net } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set best   {}
  foreach row [$block getRows] {
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set left  [$box xMin]
    set right [expr { [$box xMax] - [$master getWidth] }]
    set want  [expr { round($x * [$block getDbUnitsPerMicron]) }]
    set sites [expr { round((min(max($want, $left), $right) - $left) / double($site)) }]
    set row_x [expr { $left + $sites * $site }]
    set cost  [expr { abs($row_x - $want) + abs([$box yMin] - round($y * [$block getDbUnitsPerMicron])) }]
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost $row_x [$box yMin] [$row getOrient]]
    }
  }
  lassign $best cost row_x row_y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $row_x $row_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  # Verilog keeps one name space for cells and nets, so the net takes a suffix.
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Trunk from the pin down the spine to the table's north end, then over the
# table to the center, where it splits to the two cell columns.
set trunk_net  [add_clock_buffer clock_trunk_north  $trunk_buffer $port_x [expr { $port_y - 2.0 }] $clock_net]
set center_net [add_clock_buffer clock_trunk_center $trunk_buffer $port_x $trunk_y $trunk_net]
set arm_nets [dict create \
  west [add_clock_buffer clock_arm_west $trunk_buffer $west_x $center_y $center_net] \
  east [add_clock_buffer clock_arm_east $trunk_buffer $east_x $center_y $center_net]]

# One node a quadrant, level with its lane's clk pin
dict for { quadrant info } $quadrants {
  set column [dict get $info column]
  set x      [expr { $column eq "west" ? $west_x : $east_x }]
  dict set quadrants $quadrant node \
    [add_clock_buffer clock_node_$quadrant $trunk_buffer $x [dict get $info pin_y] [dict get $arm_nets $column]]
}

# ------------------------------------------------------------------------------
# Sinks to their taps
# ------------------------------------------------------------------------------

set axi_gate [get_full_name [get_cells -filter "ref_name =~ ICG*" *u_axi_clock_gate*]]

# A lockup latch stands beside the next domain's first flop and takes its
# launching flop's clock. Where that clock is gated, the gate's sinks then
# lie far apart, and the tree builder clones the gate, and the tap ahead of
# it, for the latch: T10's clone of a tap sat at the south edge with 529 ps
# of slew on its input, and in T11's first try the clone's clock input was
# left without a clock. The chains shift with scan_en high, which opens every
# core clock gate (their test enables are on scan_en), so such a latch takes
# the free core clock instead and is built into its quadrant's free tap.
set relinked 0
foreach inst [$block getInsts] {
  if { ![string match scan_lockup_* [$inst getName]] } {
    continue
  }
  set pin [$inst findITerm CLK]
  set driver ""
  foreach iterm [[$pin getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" || ![string match ICG* [[$driver getMaster] getName]] || [$driver getName] eq $axi_gate } {
    continue
  }
  if { [[[$driver findITerm CLK] getNet] getName] ne [$clock_net getName] } {
    puts "Lockup latch [$inst getName] stays on [$driver getName], whose clock is not the core clock's net"
    continue
  }
  $pin disconnect
  $pin connect $clock_net
  puts "Lockup latch [$inst getName] moved from the gated clock of [$driver getName] to the free core clock"
  incr relinked
}
puts "Lockup latches on the free core clock: $relinked"

proc quadrant_of { x y } {
  global center_x center_y
  return "[expr { $y >= $center_y ? "north" : "south" }]_[expr { $x >= $center_x ? "east" : "west" }]"
}

# Registers and clock gates of the core clock are split by quadrant, and the
# gates get taps of their own so their branches can be balanced against the
# free registers. The AXI clock gate, whose own delay and tree come on top,
# is fed from the trunk beside the center buffer through a branch of its own
# down the spine, so the long wire stays off the symmetric part. The table's
# clock pin stays off the tree until it is hung.
set tap_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  set master [$inst getMaster]
  lassign [box_center [$inst getBBox]] x y
  if { $inst eq $table } {
    $iterm disconnect
    continue
  }
  if { $name eq "clock_trunk_north" } {
    continue
  }
  if { [$master isBlock] } {
    set quadrant [quadrant_of $x $y]
    $iterm disconnect
    dict set quadrants $quadrant lane_pin $iterm
    continue
  }
  if { $name eq $axi_gate } {
    set tap axi
  } elseif { [string match ICG* [$master getName]] } {
    set tap [quadrant_of $x $y]_gated
  } else {
    set tap [quadrant_of $x $y]_free
  }
  dict lappend tap_sinks $tap $iterm
}

# Each node drives its lane's pin directly, a few microns away.
dict for { quadrant info } $quadrants {
  [dict get $info lane_pin] connect [dict get $info node]
}

# Each tap sits at the centroid of its sinks and is fed from its quadrant's node.
set tap_nets {}
dict for { tap iterms } $tap_sinks {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [box_center [[$iterm getInst] getBBox]] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set x [expr { $sum_x / [llength $iterms] }]
  set y [expr { $sum_y / [llength $iterms] }]
  set quadrant [quadrant_of $x $y]
  set feed [dict get $quadrants $quadrant node]
  if { $tap eq "axi" } {
    set feed [add_clock_buffer clock_axi_feed $trunk_buffer $port_x $trunk_y $trunk_net]
    set feed [add_clock_buffer clock_axi_repeater $trunk_buffer $port_x $south_y $feed]
  }
  set net [add_clock_buffer clock_tap_$tap $tap_buffer $x $y $feed]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  puts [format "Tap %-18s %5d sinks at %7.2f %7.2f from %s" $tap [llength $iterms] $x $y $quadrant]
}

# ------------------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------------------

# Every gated net is listed, or it would be left without a tree.
set gated_nets {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net ne "NULL" } {
    lappend gated_nets [$net getName]
  }
}

# The names go over as plain words: a Tcl list would escape the brackets in
# the gated nets' names, and the tree builder would find none of them.
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets] " "] \
  -root_buf $tree_root_buffer -buf_list $tree_buffers -sink_clustering_enable -dont_use_dummy_load

# ------------------------------------------------------------------------------
# Leaf drivers
# ------------------------------------------------------------------------------

# The tree builder hangs a cluster of sinks on the buffer at the end of its
# branch, wherever that buffer stands. In T11 the loader's gate had 20
# registers within 7 x 6 um on a BUFx12f 36.5 um away from them, and their
# clock pins read 61.5 ps of slew at TT here and 74.1 ps in sign-off,
# against its 60 ps limit. A leaf driver whose loads are all sinks (no tree
# cell) and which stands further than this from their box moves to their
# centroid: the wire moves to its input net, which the branch drives with
# a few loads, and the sinks' latency stays about the same. Only leaves
# whose sinks read over the slew bound at the slowest loaded corner move:
# T11's 20 pins read 65.0 ps at SS here, with the estimate about a fifth
# under the routed figure, and the next leaves, which sign-off passed, 50.4
# ps and less (um, ps).
set leaf_reach 12.0
set leaf_slew  45.0

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set moved_leaves 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf* [$inst getName]] || [$inst isFixed] } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  set tree_loads 0
  set slew 0.0
  foreach iterm [[$output getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [regexp {^(BUF|INV|ICG|HB)} [[[$iterm getInst] getMaster] getName]] } {
      incr tree_loads
      continue
    }
    lassign [box_center [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
    set pin_slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set slew [expr { max($slew, $pin_slew) }]
  }
  if { $tree_loads || [llength $xs] == 0 || $slew <= $leaf_slew } {
    continue
  }
  lassign [box_center [$inst getBBox]] driver_x driver_y
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set distance [expr { max(0.0, $x0 - $driver_x, $driver_x - $x1) + max(0.0, $y0 - $driver_y, $driver_y - $y1) }]
  if { $distance <= $leaf_reach } {
    continue
  }
  set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set master [$inst getMaster]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr { round($x * $dbu) - [$master getWidth] / 2 }] \
                    [expr { round($y * $dbu) - [$master getHeight] / 2 }]
  puts [format "Leaf driver %s: %d sinks at up to %.1f ps, %.1f um from their box, moved to %.2f %.2f" \
          [$inst getName] [llength $xs] $slew $distance $x $y]
  incr moved_leaves
}
puts "Leaf drivers moved to their sinks: $moved_leaves"

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Balancing
# ------------------------------------------------------------------------------

# Register clock pins below a driver, through buffers, inverters and gates
proc clock_sinks_below { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set master [[[$load getInst] getMaster] getName]
      if { [regexp {^(BUF|INV|ICG|HB)} $master] } {
        lappend found {*}[clock_sinks_below [$load getInst]]
      } else {
        lappend found "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
  return $found
}

# Late rising arrival of the clock at a pin, per loaded corner: {corner ps}.
# The AXI registers take axi_clk, which the tree carries from core_clk.
proc corner_arrivals { name } {
  set pin [lindex [get_pins $name] 0]
  # The path iterator finds nothing until the pin's arrivals are searched.
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock] } {
      continue
    }
    set time [expr { [$path arrival] * 1e12 }]
    if { ![dict exists $found $corner] || $time > [dict get $found $corner] } {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property [get_pins $pin] arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Mean late arrival of a group's pins per balancing corner, plus its lead
proc group_corner_arrivals { group } {
  global balance_corners
  set sums {}
  foreach pin [dict get $group pins] {
    set times [corner_arrivals $pin]
    foreach corner $balance_corners {
      if { ![dict exists $times $corner] } {
        error "$pin has no clock arrival at $corner"
      }
      set sum [expr { [dict exists $sums $corner] ? [dict get $sums $corner] : 0.0 }]
      dict set sums $corner [expr { $sum + [dict get $times $corner] }]
    }
  }
  set count [llength [dict get $group pins]]
  set means {}
  foreach corner $balance_corners {
    set lead [dict get $group lead]
    set lead [expr { [dict exists $lead $corner] ? [dict get $lead $corner] : 0.0 }]
    dict set means $corner [expr { [dict get $sums $corner] / $count + $lead }]
  }
  return $means
}

proc group_arrivals { groups } {
  set arrivals {}
  dict for { name group } $groups {
    dict set arrivals $name [group_corner_arrivals $group]
  }
  return $arrivals
}

# Groups: each quadrant's lane pin, its free registers, and the registers
# behind each of its clock gates. T10 balanced a quadrant's gated registers
# as one group, and the gates' own trees, from a few registers to several
# hundred, spread them over 66 to 92 ps at SS; each gate is now padded on
# its clock input. The lane pin is aimed one lane register latency ahead of
# the spine's registers, and a delay cell in front of it has to drive the
# lane's whole clock input.
set groups {}
set gate_names {}
dict for { quadrant info } $quadrants {
  set lane_pin "[dict get $info lane]/clk"
  dict set groups lane_$quadrant [dict create feed $lane_pin pins [list $lane_pin] lead $lane_latency pad $tap_buffer]
  set tap [$block findInst clock_tap_${quadrant}_free]
  if { $tap ne "NULL" } {
    dict set groups ${quadrant}_free [dict create feed clock_tap_${quadrant}_free/A \
      pins [clock_sinks_below $tap] lead {} pad $pad_buffer]
  }
}

# Every core clock gate that no other gate feeds, clones that the tree
# builder made included, is a group of its own, named by its quadrant.
proc upstream_gate { inst } {
  while 1 {
    set net [[$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]] getNet]
    if { $net eq "NULL" } {
      return "unclocked"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return [$driver getName]
    }
    if { ![regexp {^(BUF|INV)} $master] } {
      return ""
    }
    set inst $driver
  }
}
set index 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] || [$gate getName] eq $axi_gate } {
    continue
  }
  set above [upstream_gate $gate]
  if { $above eq "unclocked" } {
    error "clock gate [$gate getName] has no clock"
  }
  if { $above ne "" } {
    continue
  }
  set pins [clock_sinks_below $gate]
  if { ![llength $pins] } {
    continue
  }
  lassign [box_center [$gate getBBox]] x y
  set name [quadrant_of $x $y]_gate[incr index]
  dict set gate_names $name [$gate getName]
  dict set groups $name [dict create feed [$gate getName]/CLK pins $pins lead {} pad $pad_buffer]
}
dict for { name gate } $gate_names {
  puts [format "Group %-22s %-40s %5d registers" $name $gate [llength [dict get $groups $name pins]]]
}

# The AXI registers are aimed at the same time but do not set it.
set axi_pins [clock_sinks_below [$block findInst clock_tap_axi]]
# With SS and FF loaded, OpenSTA gives the divided axi_clk the slow corner's
# latency up to its gate at FF as well (100 ps late in T11's first try), so
# that group is balanced at SS alone.
dict set groups axi [dict create feed clock_tap_axi/A pins $axi_pins lead {} pad $pad_buffer corners SS]

# Every group is delayed to the latest one at each corner, so the tree only
# grows. A pad's delay is mostly cell delay, which halves from SS to FF,
# while a group's shortfall can be mostly wire, which changes far less (T10:
# seven pads that balanced a tap at SS left it 35 ps off at FF). The count
# for each group is the one whose worst error over the balancing corners is
# least, from each pad master's delay per corner as the rounds measure it.
proc group_corners { group } {
  global balance_corners
  return [expr { [dict exists $group corners] ? [dict get $group corners] : $balance_corners }]
}

proc corner_targets { arrivals } {
  global balance_corners
  set targets {}
  foreach corner $balance_corners {
    set latest {}
    dict for { name times } [dict remove $arrivals axi] {
      lappend latest [dict get $times $corner]
    }
    dict set targets $corner [tcl::mathfunc::max {*}$latest]
  }
  return $targets
}

proc report_balance { title arrivals targets } {
  global balance_corners groups
  set worst {}
  dict for { name times } $arrivals {
    set line [format "%s %-18s" $title $name]
    foreach corner [group_corners [dict get $groups $name]] {
      set short [expr { [dict get $targets $corner] - [dict get $times $corner] }]
      append line [format "  %s %7.1f ps, %6.1f short" $corner [dict get $times $corner] $short]
      dict lappend worst $corner [dict get $times $corner]
    }
    puts $line
  }
  foreach corner $balance_corners {
    set times [dict get $worst $corner]
    puts [format "%s spread of group means at %s: %.1f ps" $title $corner \
      [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }]]
  }
}

set pad_delay {}
foreach master [lsort -unique [list $pad_buffer $tap_buffer]] {
  foreach corner $balance_corners {
    dict set pad_delay $master $corner [dict get $pad_estimate $corner]
  }
}
# The targets are taken once: taken again each round, they followed every
# overshoot up (T11's first try rose 45 ps in four rounds).
set arrivals [group_arrivals $groups]
set targets  [corner_targets $arrivals]
for { set round 1 } { $round <= $pad_rounds } { incr round } {
  report_balance "Round $round" $arrivals $targets
  set added {}
  dict for { name group } $groups {
    set master [dict get $group pad]
    set error_now 0.0
    set best_count 0
    set best_error ""
    set most 0
    foreach corner [group_corners $group] {
      set short [expr { [dict get $targets $corner] - [dict get $arrivals $name $corner] }]
      set error_now [expr { max($error_now, abs($short)) }]
      set most [expr { max($most, int(ceil($short / [dict get $pad_delay $master $corner]))) }]
    }
    for { set count 0 } { $count <= $most + 1 } { incr count } {
      set worst 0.0
      foreach corner [group_corners $group] {
        set short [expr { [dict get $targets $corner] - [dict get $arrivals $name $corner] }]
        set step  [dict get $pad_delay $master $corner]
        set worst [expr { max($worst, abs($short - $count * $step)) }]
      }
      if { $best_error eq "" || $worst < $best_error - 0.5 } {
        set best_error $worst
        set best_count $count
      }
    }
    if { $best_count < 1 || $error_now < $pad_tolerance } {
      continue
    }
    set feed [dict get $group feed]
    set inst [$block findInst [file dirname $feed]]
    lassign [box_center [[$inst findITerm [file tail $feed]] getBBox]] x y
    for { set i 0 } { $i < $best_count } { incr i } {
      insert_buffer -buffer_cell $master -load_pins [get_pins $feed] -location [list $x $y] \
        -buffer_name clock_pad_${name}_${round}_$i -net_name clock_pad_${name}_${round}_$i
    }
    dict set added $name $best_count
  }
  if { ![dict size $added] } {
    break
  }
  estimate_parasitics -placement
  set before   $arrivals
  set arrivals [group_arrivals $groups]
  # Each master's delay per pad and corner, from the groups padded this round
  foreach master [dict keys $pad_delay] {
    set moved {}
    set count 0
    dict for { name pads } $added {
      if { [dict get $groups $name pad] ne $master || [dict exists $groups $name corners] } {
        continue
      }
      incr count $pads
      foreach corner $balance_corners {
        set sum [expr { [dict exists $moved $corner] ? [dict get $moved $corner] : 0.0 }]
        dict set moved $corner [expr { $sum + [dict get $arrivals $name $corner] - [dict get $before $name $corner] }]
      }
    }
    if { $count } {
      dict set pad_delay $master [dict map { corner total } $moved { expr { $total / $count } }]
      puts [format "Round %d: %d %s pads, %s ps each" $round $count $master [dict get $pad_delay $master]]
    }
  }
}
report_balance "Balanced" $arrivals $targets

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Window table clock
# ------------------------------------------------------------------------------

# The table's registers drive its inputs and take its outputs, at most
# through repair buffers.
proc registers_beside { iterm upstream } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return {}
  }
  set found {}
  foreach other [$net getITerms] {
    if { $upstream ? ![$other isOutputSignal] : ![$other isInputSignal] } {
      continue
    }
    set inst   [$other getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(DFF|SDF)} $master] } {
      lappend found [$inst getName]/CLK
    } elseif { [regexp {^BUF} $master] } {
      set next [$inst findITerm [expr { $upstream ? "A" : "Y" }]]
      lappend found {*}[registers_beside $next $upstream]
    }
  }
  return $found
}

set table_name [$table getName]
set registers {}
foreach iterm [$table getITerms] {
  if { [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk" } {
    continue
  }
  lappend registers {*}[registers_beside $iterm [$iterm isInputSignal]]
}
set registers [lsort -unique $registers]
set table_registers [mean_arrival $registers]

# Buffers of the ungated core clock, from the trunk down to the leaves
proc free_clock_buffers { inst } {
  set found [list $inst]
  set net [[$inst findITerm Y] getNet]
  foreach load [$net getITerms] {
    if { [$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]] } {
      lappend found {*}[free_clock_buffers [$load getInst]]
    }
  }
  return $found
}

# The pin is hung on a net of the ungated tree. On a net, the pin arrives
# about when that net's other loads do; what the trials show beyond that is
# learnt and added before the next candidate is picked.
set lead_low  [lindex $table_lead 0]
set lead_high [lindex $table_lead 1]
set lead_want [expr { ($lead_low + $lead_high) / 2.0 }]
set table_pin [$table findITerm clk]
lassign [box_center [$table_pin getBBox]] table_x table_y
set candidates {}
foreach inst [free_clock_buffers [$block findInst clock_trunk_north]] {
  # A balancing pad is a BUFx2 in front of one group: the table's pin on its
  # net would slow that group (T11's first try: 80 ps on one clock gate).
  if { [string match *clock_pad_* [$inst getName]] } {
    continue
  }
  lassign [box_center [$inst getBBox]] x y
  if { abs($x - $table_x) + abs($y - $table_y) > $table_reach } {
    continue
  }
  set net   [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  lappend candidates [list [tcl::mathfunc::max {*}$loads] $net]
}
set hung ""
set best {}
set correction 0.0
set errors {}
for { set trial 1 } { $trial <= 12 && $hung eq "" && [llength $candidates] } { incr trial } {
  set ranked [lsort -real -index 0 [lmap candidate $candidates {
    list [expr { abs($table_registers - [lindex $candidate 0] - $correction - $lead_want) }] {*}$candidate
  }]]
  lassign [lindex $ranked 0] miss estimate net
  set candidates [lmap entry [lrange $ranked 1 end] { lrange $entry 1 2 }]
  $table_pin connect $net
  estimate_parasitics -placement
  set table_arrival [get_property [get_pins $table_name/clk] arrival_max_rise]
  set lead [expr { round(10 * ($table_registers - $table_arrival)) / 10.0 }]
  puts [format "Table clock on %s: %.1f ps ahead of its %d registers" [$net getName] $lead [llength $registers]]
  set outside [expr { max($lead_low - $lead, $lead - $lead_high, 0) }]
  if { ![llength $best] || $outside < [lindex $best 0] } {
    set best [list $outside $net $lead]
  }
  if { $lead >= $lead_low && $lead <= $lead_high } {
    set hung [$net getName]
  } else {
    $table_pin disconnect
    lappend errors [expr { $table_arrival - $estimate }]
    set correction [expr { [tcl::mathop::+ {*}$errors] / [llength $errors] }]
  }
}

# With no net inside the window, the nearest trial is taken if it misses by
# at most 5 ps: in T9 the twelve trials read 42.0 ps at best.
if { $hung eq "" } {
  lassign $best outside net lead
  if { ![llength $best] || $outside > 5.0 } {
    error "no tree net puts the table clock $lead_low to $lead_high ps ahead of its registers"
  }
  $table_pin connect $net
  estimate_parasitics -placement
  set hung [$net getName]
  puts [format "Table clock on %s: %.1f ps ahead, the nearest of the trials" $hung $lead]
}

# ------------------------------------------------------------------------------
# Timing after the tree
# ------------------------------------------------------------------------------

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_guarded_sdc constraints/brc_top/func.sdc $sdc_allowed
free_scan_enable
apply_flow_margins
estimate_parasitics -placement

proc tree_summary { } {
  global groups lane_latency table_name registers quadrants
  foreach name { clock_trunk_north clock_trunk_center clock_arm_west clock_arm_east } {
    puts [format "Clock arrival %-18s %7.1f ps" $name [get_property [get_pins $name/Y] arrival_max_rise]]
  }
  dict for { quadrant info } $quadrants {
    puts [format "Clock arrival %-18s %7.1f ps, lane pin %7.1f ps" node_$quadrant \
      [get_property [get_pins clock_node_$quadrant/Y] arrival_max_rise] \
      [get_property [get_pins [dict get $info lane]/clk] arrival_max_rise]]
  }
  set arrivals [group_arrivals $groups]
  dict for { name times } $arrivals {
    puts [format "Clock arrival %-18s %s" $name [dict map { corner time } $times { format %.1f $time }]]
  }
  puts [format "Clock arrival %-18s %7.1f ps, registers %7.1f ps" table \
    [get_property [get_pins $table_name/clk] arrival_max_rise] [mean_arrival $registers]]
  report_clock_skew -include_internal_latency
  report_clock_latency -include_internal_latency
  # Sign-off limits the register clock pins' slew to 60 ps at TT; the
  # slowest loaded corner is shown here.
  set slews [lsort -real -decreasing -index 1 [lmap pin [all_registers -clock_pins] {
    list [get_full_name $pin] [get_property $pin slew_max] }]]
  foreach entry [lrange $slews 0 4] {
    puts [format "Clock pin slew %-60s %6.1f ps" {*}$entry]
  }
}
tree_summary
report_worst_slack -max
report_worst_slack -min
report_tns

# Every cell of the tree, gates included, keeps its size and flavour: a
# threshold swap on one branch would undo the balance.
proc hold_clock_cells { inst } {
  $inst setDoNotTouch 1
  set count 1
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] && [regexp {^(BUF|INV|ICG|HB)} [[[$load getInst] getMaster] getName]] } {
        incr count [hold_clock_cells [$load getInst]]
      }
    }
  }
  return $count
}

# Supplies first: a held cell takes no new connection.
global_connect
set tree_cells [hold_clock_cells [$block findInst clock_trunk_north]]
estimate_parasitics -placement
puts "Clock tree: $tree_cells cells held"

repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
check_supplies
check_macros { R0 MY }

estimate_parasitics -placement
tree_summary
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
write_stage 7_cts_setup

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# With both corners loaded, OpenSTA gives axi_clk the slow corner's latency
# up to its clock gate at the fast corner too, which overstates hold from
# core_clk to axi_clk by about 150 ps there (run T6), and the port budgets
# count from another arrival than sign-off's. Hold is therefore repaired in
# sessions of one corner each, as sign-off times it, and the last session
# trims delay cells on paths of the core clock with both corners loaded.
set repaired [repair_hold_per_session brc_top $build_dir/7_cts_setup.odb "" buffer \
  $cts_hold_sessions $hold_margin $setup_margin]
file copy -force $repaired $build_dir/7_cts.odb
puts "Wrote $build_dir/7_cts.odb from $repaired after [expr { [clock seconds] - $stage_start }] s"
time_in_own_session "After tree" brc_top $build_dir/7_cts.odb "" { SS FF }

