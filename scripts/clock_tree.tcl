# ==============================================================================
# clock_tree.tcl        Flat insertion delay and skew, lanes included
# ==============================================================================

source scripts/flat_session.tcl

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

set insertion_limits {
  core_clk  595
  axi_clk   714
}
set skew_limit 100

# SRAM masters and their count across the top and four lanes
set macro_counts {
  fakeram_256x64    32
  fakeram7_64x256   4
  fakeram7_2048x39  1
}
set macro_clock_pin clk
set gate_clock_pin  CLK

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Roles of the clock-to-output and check arcs at a sink, and the edge that
# the first of them acts on: {edge roles}
proc clock_arcs { vertex } {
  set active ""
  set roles {}
  set edges [$vertex out_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    set role [$edge role]
    if { $role in { "Reg Clk to Q" "Latch En to Q" setup } } {
      lappend roles $role
      if { $active eq "" } {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
  }
  $edges finish
  return [list $active $roles]
}

# Latency of the active edge at a pin, midway between early and late, per
# clock: {clock ps}
proc pin_latency { pin edge } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side { min max } {
    set paths [$vertex path_iterator $edge $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark] } {
        continue
      }
      set source_edge [expr { $mark eq "^" ? "rise" : "fall" }]
      set time [expr { [$path arrival] - [[sta::find_clock $clock] time $source_edge] }]
      dict lappend times $clock $time
    }
    $paths finish
  }
  set found {}
  dict for { clock values } $times {
    set middle [expr { ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 }]
    dict set found $clock [sta::time_sta_ui $middle]
  }
  return $found
}

# The path iterators below see arrivals only once both sides are searched.
report_worst_slack -max
report_worst_slack -min

# all_registers returns the flops, the latches (lockup latches included) and
# the SRAM macros, and no clock gate, since the ICG views describe the gate
# by a state table. Flops and latches form the skew. A gate's clock pin sits
# ahead of the registers behind it and the SRAM clocks are built early on
# purpose, so both are reported apart.
set returned {}
set registers {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name   [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  lassign [clock_arcs [lindex [$pin vertices] 0]] edge roles
  if { [string match fakeram* $master] } {
    dict incr returned macro
    continue
  } elseif { [string match ICG* $master] } {
    dict incr returned gate
    continue
  }
  dict incr returned [expr { "Latch En to Q" in $roles ? "latch" : "flop" }]
  set latencies [expr { $edge eq "" ? {} : [pin_latency $pin $edge] }]
  if { ![dict size $latencies] } {
    lappend unclocked $name
    continue
  }
  dict for { clock latency } $latencies {
    dict set registers $name $clock [list [unit_of $name] $latency]
  }
}
if { [llength $unclocked] } {
  fault "[llength $unclocked] register clock pins have no clock arrival: [lrange $unclocked 0 4]"
}
if { ![dict size $registers] } {
  fault "no register clock pin carries a clock"
}

# Clock gates: {pin name} -> {clock latency}
set gates {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set pin {}
  foreach gate_pin [get_pins -of_objects $inst] {
    if { [get_property $gate_pin lib_pin_name] eq $gate_clock_pin } {
      set pin $gate_pin
    }
  }
  set edge [expr { [llength $pin] ? [lindex [clock_arcs [lindex [$pin vertices] 0]] 0] : "" }]
  set latencies [expr { $edge eq "" ? {} : [pin_latency $pin $edge] }]
  if { [dict size $latencies] != 1 } {
    fault "[get_full_name $inst]/$gate_clock_pin carries [dict size $latencies] clocks"
    continue
  }
  dict set gates [get_full_name $pin] $latencies
}

# Macros: {instance} -> {master unit clock latency}
set macros {}
set found_masters {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
  set name   [get_full_name $inst]
  set master [get_property $inst ref_name]
  dict incr found_masters $master
  set pin {}
  set data_inputs {}
  set data_outputs {}
  foreach macro_pin [get_pins -of_objects $inst] {
    set direction [get_property $macro_pin direction]
    if { [get_property $macro_pin lib_pin_name] eq $macro_clock_pin } {
      set pin $macro_pin
    } elseif { $direction eq "input" } {
      lappend data_inputs $macro_pin
    } elseif { $direction eq "output" } {
      lappend data_outputs $macro_pin
    }
  }
  set edge [expr { [llength $pin] ? [lindex [clock_arcs [lindex [$pin vertices] 0]] 0] : "" }]
  set latencies [expr { $edge eq "" ? {} : [pin_latency $pin $edge] }]
  if { [dict size $latencies] != 1 } {
    fault "$name/$macro_clock_pin carries [dict size $latencies] clocks"
    continue
  }
  dict for { clock latency } $latencies {
    dict set macros $name [list $master $clock $latency $data_inputs $data_outputs]
  }
}
dict for { master count } $macro_counts {
  set seen [expr { [dict exists $found_masters $master] ? [dict get $found_masters $master] : 0 }]
  if { $seen != $count } {
    fault "$seen instances of $master, expected $count"
  }
}
dict for { master count } $found_masters {
  if { ![dict exists $macro_counts $master] } {
    fault "$count instances of unexpected macro $master"
  }
}

# ------------------------------------------------------------------------------
# Registers by clock and unit
# ------------------------------------------------------------------------------

set lines {}
lappend lines "Clock tree of brc_top with four brc_lane netlists, mode $mode, corner $corner"
lappend lines {*}[parasitic_lines]
lappend lines "Latency from port clk to each sink, midway between early and late arrival"
lappend lines ""
set counts {}
foreach { kind label } { flop flops latch latches macro "SRAM macros" gate "clock gates" } {
  lappend counts "[expr { [dict exists $returned $kind] ? [dict get $returned $kind] : 0 }] $label"
}
lappend lines "all_registers -clock_pins: [join $counts {, }]"
lappend lines "Registers (flops and latches) form the skew. Clock gates and SRAM macros are listed apart."
lappend lines ""
lappend lines [format "%-10s %-9s %8s %12s %12s %10s" clock unit registers "min(ps)" "max(ps)" "skew(ps)"]

set units [concat spine $lane_names]
dict for { clock limit } $insertion_limits {
  set all {}
  foreach unit $units {
    set values {}
    dict for { name clocks } $registers {
      if { [dict exists $clocks $clock] && [lindex [dict get $clocks $clock] 0] eq $unit } {
        lappend values [lindex [dict get $clocks $clock] 1]
      }
    }
    lappend all {*}$values
    if { [llength $values] } {
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      lappend lines [format "%-10s %-9s %8d %12.1f %12.1f %10.1f" $clock $unit [llength $values] $low $high [expr { $high - $low }]]
    }
  }
  if { ![llength $all] } {
    fault "$clock reaches no register"
    continue
  }
  set low  [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set skew [expr { $high - $low }]
  lappend lines [format "%-10s %-9s %8d %12.1f %12.1f %10.1f" $clock all [llength $all] $low $high $skew]
  if { $high > $limit } {
    fault [format "%s register insertion %.1f ps, over %d" $clock $high $limit]
  }
  if { $skew > $skew_limit } {
    fault [format "%s register skew %.1f ps, over %d" $clock $skew $skew_limit]
  }
}

# ------------------------------------------------------------------------------
# Sinks outside the skew
# ------------------------------------------------------------------------------

proc sink_ranges { kind latencies reason } {
  set lines {}
  foreach clock [dict keys $::insertion_limits] {
    set values {}
    foreach entry $latencies {
      if { [dict exists $entry $clock] } {
        lappend values [dict get $entry $clock]
      }
    }
    if { ![llength $values] } {
      continue
    }
    lappend lines [format "%-10s %-12s %5d %12.1f %12.1f  %s" $clock $kind [llength $values] \
                     [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $reason]
  }
  return $lines
}

lappend lines ""
lappend lines [format "%-10s %-12s %5s %12s %12s  %s" clock "not in skew" pins "min(ps)" "max(ps)" reason]
lappend lines {*}[sink_ranges "clock gates" [dict values $gates] \
                    "a gate's clock pin leads the registers behind it by the gate's delay"]
lappend lines {*}[sink_ranges "SRAM macros" [lmap entry [dict values $macros] { dict create [lindex $entry 1] [lindex $entry 2] }] \
                    "the SRAM clocks are built early on purpose, offsets below"]

# ------------------------------------------------------------------------------
# Macros against their registers
# ------------------------------------------------------------------------------

# Offset: macro latency minus the mean latency of the registers that drive
# its inputs or capture its outputs. The macro tree is built early on purpose.
lappend lines ""
lappend lines [format "%-50s %-17s %12s %10s %10s" macro master "latency(ps)" registers "offset(ps)"]
set late_macros {}
dict for { name entry } $macros {
  lassign $entry master clock latency data_inputs data_outputs
  set neighbours {}
  if { [llength $data_inputs] } {
    lappend neighbours {*}[get_fanin -to $data_inputs -flat -startpoints_only -only_cells]
  }
  if { [llength $data_outputs] } {
    lappend neighbours {*}[get_fanout -from $data_outputs -flat -endpoints_only -only_cells]
  }
  set values {}
  foreach cell [lsort -unique $neighbours] {
    foreach pin [get_pins -quiet -of_objects $cell] {
      set pin_name [get_full_name $pin]
      if { [dict exists $registers $pin_name $clock] } {
        lappend values [lindex [dict get $registers $pin_name $clock] 1]
      }
    }
  }
  if { [llength $values] } {
    set mean   [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    set offset [format %10.1f [expr { $latency - $mean }]]
  } else {
    set offset [format %10s "none"]
  }
  lappend lines [format "%-50s %-17s %12.1f %10d %s" $name $master $latency [llength $values] $offset]
  if { $latency > [dict get $insertion_limits $clock] } {
    dict lappend late_macros $clock $latency
  }
}
dict for { clock values } $late_macros {
  fault [format "%d macro clock pins on %s over %d ps, latest %.1f" [llength $values] $clock \
           [dict get $insertion_limits $clock] [tcl::mathfunc::max {*}$values]]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

lappend lines ""
lappend lines "Faults: [llength $faults]"
foreach text $faults {
  lappend lines "  $text"
}
set channel [open $out_dir/clock_tree_${mode}_${corner}.rpt w]
puts $channel [join $lines \n]
close $channel

puts [join $lines \n]
puts "clock_tree $mode $corner: [expr { [llength $faults] ? "FAIL, [llength $faults] faults" : "PASS" }]"
if { [llength $faults] } {
  exit 1
}
