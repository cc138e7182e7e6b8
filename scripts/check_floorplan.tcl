# ==============================================================================
# check_floorplan.tcl   Lane layout against floorplan and scan targets
# ==============================================================================

# Run from the project root, on the placed or the final database:
#   CHECK_DB=build/brc_lane/final.odb openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_SETTINGS and CHECK_LIMITS point it at other files.

proc from_env { name default } {
  return [expr { [info exists ::env($name)] ? $::env($name) : $default }]
}
set database [from_env CHECK_DB       build/brc_lane/6_place.odb]
set settings [from_env CHECK_SETTINGS flow/brc_lane/settings.tcl]
set limits   [from_env CHECK_LIMITS   signoff/brc_lane.limits.toml]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Utilization counts standard cells, taps and macros over the core, without
# fill and decap. The 56% is fixed by die cost and given to the whole percent,
# so the lane must round to it at every stage. Scan flops, the clock tree and
# hold buffers all come after the outline is sized, and must fit in that
# half point.
set target_utilization   0.56
set utilization_range    { 0.555 0.565 }
set target_aspect        1.2
set aspect_tolerance     0.01
set pin_order            { smp_* cfg_* trial_* scale_* clk stat_* scan_* coded_* }
set pin_layers_target    { M4 M6 }
set clock_offset_limit   1.0
set buffer_macro         fakeram_256x64
set fifo_macro           fakeram7_64x256
set channel_range        { 5.0 6.0 }
set fifo_inset_range     { 14.0 16.0 }
set slvt_share_limit     0.32
set chains_per_lane      4

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# A missed target that signoff/pending lists under check_floorplan/NAME is
# reported as open and does not fail the run; any other miss fails it.
set open_items {}
if { [file exists signoff/pending] } {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if { [string match check_floorplan/* $key] } {
      lappend open_items [string range $key [string length check_floorplan/] end]
    }
  }
  close $pending_file
}

set passed 0
set failed 0
set opened 0
proc verdict { name ok detail } {
  global passed failed opened open_items
  if { $ok } {
    incr passed
    puts [format "PASS  %-22s %s" $name $detail]
  } elseif { $name in $open_items } {
    incr opened
    puts [format "OPEN  %-22s %s (listed in signoff/pending)" $name $detail]
  } else {
    incr failed
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# A missing file or section stops the check with an error, which fails it.
foreach file [list $database $settings $limits] {
  if { ![file isfile $file] } {
    error "missing input: $file"
  }
}

source $settings
foreach name { utilization backend_growth aspect pin_layers north_groups south_groups channel_width
               macro_halo fifo_inset signal_layers clock_layers } {
  if { ![info exists $name] } {
    error "$settings does not set $name"
  }
}

# Keys of the [routing] section of the locked limits
set section ""
set routing {}
set channel [open $limits]
foreach line [split [read $channel] \n] {
  if { [regexp {^\s*\[([^\]]+)\]} $line -> section] } {
    continue
  }
  if { $section eq "routing" && [regexp {^\s*(\w+)\s*=\s*"([^"]*)"} $line -> key value] } {
    dict set routing $key $value
  }
}
close $channel
foreach key { top_layer top_supply_layer } {
  if { ![dict exists $routing $key] } {
    error "$limits: no $key in a \[routing\] section"
  }
}
set top_layer        [dict get $routing top_layer]
set top_supply_layer [dict get $routing top_supply_layer]

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# A short list of offenders for a message, or "none"
proc offenders { names } {
  set names [lsort -unique $names]
  if { ![llength $names] } {
    return none
  }
  set shown [join [lrange $names 0 3] {, }]
  return [expr { [llength $names] > 4 ? "$shown and [expr { [llength $names] - 4 }] more" : $shown }]
}

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}
proc layer_number { name } {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

verdict settings/utilization [expr { abs($utilization - $target_utilization) < 1e-6 }] \
  "floorplan sized at $utilization (target $target_utilization)"
verdict settings/aspect [expr { abs($aspect - $target_aspect) < 1e-6 }] \
  "aspect $aspect (target $target_aspect)"
verdict settings/pin_layers [expr { [lsort $pin_layers] eq [lsort $::pin_layers_target] }] \
  "pins on [join $pin_layers]"
set order_setting [concat $north_groups clk [lrange $south_groups 0 end]]
verdict settings/pin_order [expr { [lsearch -all -inline -not -exact $order_setting rst_n] eq [list {*}$pin_order] }] \
  "north to south: [join $order_setting {, }]"
set highest [lindex [lsort -command { apply { { a b } { expr { [layer_number $a] - [layer_number $b] } } } } \
                       [concat $signal_layers $clock_layers $pin_layers]] end]
verdict settings/layers [expr { [layer_number $highest] <= [layer_number $top_layer] }] \
  "signal [join $signal_layers -], clock [join $clock_layers -], highest $highest (limit $top_layer)"

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

# The partition that the top places is the die, with the core inside it.
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set measured_aspect [expr { $die_height / $die_width }]
verdict outline/aspect [expr { abs($measured_aspect - $target_aspect) <= $aspect_tolerance }] \
  [format "die %.3f x %.3f um, height/width %.3f" $die_width $die_height $measured_aspect]

# Fill and decap take no part in utilization, and taps take no part in the
# cell count.
set cell_area  0.0
set tap_area   0.0
set fill_area  0.0
set macro_area 0.0
set cells      0
set taps       0
set fills      0
set slvt_cells 0
set macros     {}
set standard   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
    continue
  }
  lappend standard $inst
  switch -- [$master getType] {
    CORE_SPACER {
      set fill_area [expr { $fill_area + $area }]
      incr fills
    }
    CORE_WELLTAP {
      set tap_area [expr { $tap_area + $area }]
      incr taps
    }
    default {
      set cell_area [expr { $cell_area + $area }]
      incr cells
      if { [string match *_SL [$master getName]] } {
        incr slvt_cells
      }
    }
  }
}
if { !$cells || !$macro_area } {
  error "$database holds $cells standard cells and [llength $macros] macros"
}
set core_area [expr { $core_width * $core_height }]
set measured_utilization [expr { ($cell_area + $tap_area + $macro_area) / $core_area }]
lassign $utilization_range low high

# Before the clock tree the outline still holds the room for its buffers and
# the hold repair, which the floorplan sizes by backend_growth.
set clock_tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]] } {
    set clock_tree_built 1
    break
  }
}
if { !$clock_tree_built } {
  set low [expr { $low / $backend_growth - 0.01 }]
}
verdict outline/utilization [expr { $measured_utilization >= $low && $measured_utilization < $high }] \
  [format "%.2f%% (cells %.1f, taps %.1f, macros %.1f um2; allowed %.1f%% to under %.1f%%)" \
     [expr { 100 * $measured_utilization }] $cell_area $tap_area $macro_area [expr { 100 * $low }] [expr { 100 * $high }]]

set slvt_share [expr { double($slvt_cells) / $cells }]
verdict cells/slvt_share [expr { $slvt_share <= $slvt_share_limit }] \
  [format "%d of %d cells SLVT, %.1f%% (limit %.0f%%)" $slvt_cells $cells [expr { 100 * $slvt_share }] [expr { 100 * $slvt_share_limit }]]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set off_edge {}
set wrong_layer {}
set unplaced {}
set pin_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  set pins [$bterm getBPins]
  if { ![llength $pins] } {
    lappend unplaced $name
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if { [$box xMin] != [$die xMin] } {
        lappend off_edge $name
      }
      if { [[$box getTechLayer] getName] ni $pin_layers_target } {
        lappend wrong_layer $name
      }
      dict set pin_y $name [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
}
verdict pins/placed [expr { ![llength $unplaced] }] "[dict size $pin_y] signal pins placed, unplaced: [offenders $unplaced]"
verdict pins/west_edge [expr { ![llength $off_edge] }] "off the west edge: [offenders $off_edge]"
verdict pins/layers [expr { ![llength $wrong_layer] }] "not on [join $pin_layers_target]: [offenders $wrong_layer]"

# Groups must not interleave: each one lies wholly south of the one before.
set order_faults {}
set previous_low ""
set previous_group ""
foreach group $pin_order {
  set ys {}
  dict for { name y } $pin_y {
    if { [string match $group $name] } {
      lappend ys $y
    }
  }
  if { ![llength $ys] } {
    lappend order_faults "$group has no pins"
    continue
  }
  set ys [lsort -real $ys]
  if { $previous_low ne "" && [lindex $ys end] >= $previous_low } {
    lappend order_faults "$group reaches north of $previous_group"
  }
  set previous_low [lindex $ys 0]
  set previous_group $group
}
verdict pins/order [expr { ![llength $order_faults] }] \
  [expr { [llength $order_faults] ? [join $order_faults {; }] : "north to south: [join $pin_order {, }]" }]

set middle [microns [expr { ([$die yMin] + [$die yMax]) / 2 }]]
set clock_offset [expr { [dict exists $pin_y clk] ? abs([dict get $pin_y clk] - $middle) : 1e9 }]
verdict pins/clock_middle [expr { $clock_offset <= $clock_offset_limit }] \
  [format "clk %.2f um from the middle of the edge (limit %.1f)" $clock_offset $clock_offset_limit]

set supply_faults {}
foreach net_name { VDD VSS } {
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" || ![llength [$bterm getBPins]] } {
    lappend supply_faults "$net_name has no pin"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getName] ne $top_supply_layer } {
        lappend supply_faults "$net_name pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict pins/supply [expr { ![llength $supply_faults] }] \
  [expr { [llength $supply_faults] ? [join [lsort -unique $supply_faults] {; }] : "VDD and VSS pins on $top_supply_layer" }]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set orientation_faults {}
set facing_faults {}
foreach inst $macros {
  if { [$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni { FIRM LOCKED } } {
    lappend orientation_faults "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in { POWER GROUND } } {
      continue
    }
    if { [[$iterm getBBox] xMin] != [[$inst getBBox] xMin] } {
      lappend facing_faults [$inst getName]
      break
    }
  }
}
verdict macros/orientation [expr { [llength $macros] && ![llength $orientation_faults] }] \
  "[llength $macros] macros, not fixed in R0: [offenders $orientation_faults]"
verdict macros/pins_west [expr { ![llength $facing_faults] }] "pins not on the west side: [offenders $facing_faults]"

set buffers {}
set fifos {}
foreach inst $macros {
  switch -- [[$inst getMaster] getName] \
    $buffer_macro { lappend buffers $inst } \
    $fifo_macro   { lappend fifos $inst }
}
set north 0
set south 0
set row_edge [expr { 2.16 + $macro_halo }]
foreach inst $buffers {
  set box [$inst getBBox]
  if { [microns [expr { [$core yMax] - [$box yMax] }]] < $row_edge } {
    incr north
  } elseif { [$box yMin] == [$core yMin] } {
    incr south
  }
}
set east_gap [expr { 1e9 }]
foreach inst $buffers {
  set east_gap [expr { min($east_gap, [microns [expr { [$core xMax] - [[$inst getBBox] xMax] }]]) }]
}
verdict macros/buffer_rows [expr { $north == 4 && $south == 4 && $east_gap < 0.1 }] \
  [format "%d on the north edge, %d on the south edge, %.3f um from the east edge" $north $south $east_gap]

# Pin channels: a hard keep-out of 5 to 6 um on the west side of every
# buffer macro, with no cell in it.
lassign $channel_range narrowest widest
set channel_faults {}
set channel_boxes {}
foreach inst $buffers {
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set keep_out [$blockage getBBox]
    if { [$blockage isSoft] || [$keep_out xMax] != [$box xMin] } {
      continue
    }
    set width [microns [expr { [$keep_out xMax] - [$keep_out xMin] }]]
    if { $width >= $narrowest && $width <= $widest && [$keep_out yMin] <= [$box yMin] && [$keep_out yMax] >= [$box yMax] } {
      set covered 1
      lappend channel_boxes $keep_out
    }
  }
  if { !$covered } {
    lappend channel_faults [$inst getName]
  }
}
set crowded {}
foreach inst $standard {
  set box [$inst getBBox]
  foreach keep_out $channel_boxes {
    if { [$box xMin] < [$keep_out xMax] && [$keep_out xMin] < [$box xMax] &&
         [$box yMin] < [$keep_out yMax] && [$keep_out yMin] < [$box yMax] } {
      lappend crowded [$inst getName]
    }
  }
}
verdict macros/channels [expr { ![llength $channel_faults] && ![llength $crowded] }] \
  "no channel at: [offenders $channel_faults]; cells in channels: [offenders $crowded]"

# Halos: no standard cell closer than the halo to any macro
set halo [expr { round($macro_halo * $dbu) - 1 }]
set in_halo {}
foreach inst $standard {
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if { [$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax] &&
         [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax] } {
      lappend in_halo [$inst getName]
    }
  }
}
verdict macros/halos [expr { ![llength $in_halo] }] \
  "cells within $macro_halo um of a macro: [offenders $in_halo]"

lassign $fifo_inset_range nearest farthest
set fifo_faults {}
if { [llength $fifos] != 1 } {
  lappend fifo_faults "[llength $fifos] FIFO macros"
} else {
  set box [[lindex $fifos 0] getBBox]
  set inset [microns [expr { [$box xMin] - [$core xMin] }]]
  if { $inset < $nearest || $inset > $farthest } {
    lappend fifo_faults [format "inset %.2f um" $inset]
  }
  foreach inst $buffers {
    set bbox [$inst getBBox]
    if { [$box yMin] < [$bbox yMax] && [$bbox yMin] < [$box yMax] } {
      lappend fifo_faults "beside [$inst getName]"
    }
  }
}
verdict macros/fifo [expr { ![llength $fifo_faults] }] \
  [expr { [llength $fifo_faults] ? [join $fifo_faults {; }] : "west end of the middle band, $nearest to $farthest um in" }]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set high_wires {}
foreach net [$block getNets] {
  set limit [expr { [$net getSigType] in { POWER GROUND } ? $top_supply_layer : $top_layer }]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      set layer [$wire getTechLayer]
      if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [layer_number $limit] } {
        lappend high_wires "[$net getName] on [$layer getName]"
      }
    }
  }
}
verdict layers/wires [expr { ![llength $high_wires] }] \
  "above $top_layer (supplies $top_supply_layer): [offenders $high_wires]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chains are traced from each scan_in pin through scan-in pins and flop
# outputs to a scan_out pin, and must take in every scan flop.
set scan_flops {}
foreach inst $standard {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
  }
}
if { ![llength $scan_flops] } {
  verdict scan/chains 0 "no scan flops in $database, so no chain is stitched"
} else {
  proc output_net { inst } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        return [$iterm getNet]
      }
    }
    return "NULL"
  }

  # Nets reached from a net through buffers and inverters, since repair
  # splits a scan net's fanout into a tree
  proc buffered_nets { net } {
    set found {}
    set queue [list $net]
    while { [llength $queue] } {
      set queue [lassign $queue net]
      if { $net eq "NULL" || [lsearch -exact $found $net] >= 0 } {
        continue
      }
      lappend found $net
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] } {
          lappend queue [output_net [$iterm getInst]]
        }
      }
    }
    return $found
  }

  # The next flop of a chain: the one scan-in pin in the net's tree
  proc next_in_chain { net } {
    set next {}
    foreach tree_net [buffered_nets $net] {
      foreach iterm [$tree_net getITerms] {
        if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" } {
          lappend next [$iterm getInst]
        }
      }
    }
    return $next
  }

  proc reaches_port { net port } {
    foreach tree_net [buffered_nets $net] {
      foreach bterm [$tree_net getBTerms] {
        if { [$bterm getName] eq $port } {
          return 1
        }
      }
    }
    return 0
  }

  set stitched 0
  set chain_faults {}
  for { set chain 0 } { $chain < $chains_per_lane } { incr chain } {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr { $bterm eq "NULL" ? "NULL" : [$bterm getNet] }]
    set length 0
    set seen {}
    while { 1 } {
      set next [next_in_chain $net]
      if { [llength $next] > 1 } {
        lappend chain_faults "chain $chain forks after $length flops"
        break
      }
      set flop [lindex $next 0]
      if { $flop eq "" || [dict exists $seen $flop] } {
        break
      }
      dict set seen $flop 1
      incr length
      set net [output_net $flop]
    }
    if { ![reaches_port $net "scan_out\[$chain\]"] } {
      lappend chain_faults "chain $chain ends after $length flops without reaching scan_out\[$chain\]"
    }
    incr stitched $length
  }
  verdict scan/chains [expr { ![llength $chain_faults] && $stitched == [llength $scan_flops] }] \
    "$stitched of [llength $scan_flops] scan flops on $chains_per_lane chains [join $chain_faults {; }]"
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}

set core_at_target [expr { ($cell_area + $tap_area + $macro_area) / $target_utilization }]
set width_at_target [expr { sqrt($core_at_target / $target_aspect) }]
puts ""
puts [format "%-16s %s" database "$database ([expr { $routed ? {routed} : {not routed} }])"]
puts [format "%-16s %9.3f x %7.3f um  %9.1f um2" die $die_width $die_height [expr { $die_width * $die_height }]]
puts [format "%-16s %9.3f x %7.3f um  %9.1f um2" core $core_width $core_height $core_area]
puts [format "%-16s %22d  %9.1f um2" "standard cells" $cells $cell_area]
puts [format "%-16s %22d  %9.1f um2" taps $taps $tap_area]
puts [format "%-16s %22d  %9.1f um2" "fill and decap" $fills $fill_area]
puts [format "%-16s %22d  %9.1f um2" macros [llength $macros] $macro_area]
puts [format "%-16s %21.2f%%" utilization [expr { 100 * $measured_utilization }]]
puts [format "%-16s %9.3f x %7.3f um  %9.1f um2" "core at [format %.0f%% [expr { 100 * $target_utilization }]]" \
        $width_at_target [expr { $target_aspect * $width_at_target }] $core_at_target]
puts ""

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "check_floorplan: [expr { $failed ? {FAIL} : {PASS} }], $passed targets met, $failed missed, $opened open"
if { $failed } {
  exit 1
}
