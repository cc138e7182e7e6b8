# ==============================================================================
# check_top.tcl         Top layout against its floorplan targets
# ==============================================================================

# Run from the project root, on the placed or the final databases:
#   CHECK_DB=build/brc_top/final.odb CHECK_LANE_DB=build/brc_lane/final.odb \
#     openroad -no_init -exit scripts/check_top.tcl

proc from_env { name default } {
  return [expr { [info exists ::env($name)] ? $::env($name) : $default }]
}
set top_database  [from_env CHECK_DB      build/brc_top/6_place.odb]
set lane_database [from_env CHECK_LANE_DB build/brc_lane/6_place.odb]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set lane_master      brc_lane
set channel_limit    8.0
set slvt_share_limit 0.32

# Instance, quadrant and orientation of each lane
set lane_places {
  u_lane0 north west MY
  u_lane1 north east R0
  u_lane2 south west MY
  u_lane3 south east R0
}

# Top pins by die edge, all within the spine: the north lanes' scan bits
# (0 to 7) north with the sensor, the rest of the scan ports south
set north_pins { pix_* clk scan_in?[0-7]? scan_out?[0-7]? }
set south_pins { out_* s_axil_* scan_en scan_mode scan_in?[89]? scan_in?1?? scan_out?[89]? scan_out?1??
                 rst_n axi_rst_n axi_clk_en }

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set passed 0
set failed 0
proc verdict { name ok detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

proc offenders { names } {
  set names [lsort -unique $names]
  if { ![llength $names] } {
    return none
  }
  set shown [join [lrange $names 0 3] {, }]
  return [expr { [llength $names] > 4 ? "$shown and [expr { [llength $names] - 4 }] more" : $shown }]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# A missing database stops the check with an error, which fails it.
foreach file [list $top_database $lane_database] {
  if { ![file isfile $file] } {
    error "missing input: $file"
  }
}

read_db $top_database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
if { [$block getName] ne "brc_top" } {
  error "$top_database holds [$block getName], not brc_top"
}

# The lane's own database, beside the top's
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $lane_database
set lane_block [[$lane_db getChip] getBlock]
if { [$lane_block getName] ne $lane_master } {
  error "$lane_database holds [$lane_block getName], not $lane_master"
}

proc microns { value } {
  return [expr { double($value) / $::dbu }]
}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

set die_middle_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set die_middle_y [expr { ([$die yMin] + [$die yMax]) / 2 }]

set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $lane_master } {
    dict set lanes [$inst getName] $inst
  }
}
verdict lanes/count [expr { [dict size $lanes] == [llength $lane_places] / 4 }] \
  "[dict size $lanes] instances of $lane_master"

# The abstract that the top was placed with has the lane's own outline.
set lane_die [$lane_block getDieArea]
set master   [[lindex [dict values $lanes] 0] getMaster]
set outline_ok [expr { [dict size $lanes] &&
  abs([microns [$master getWidth]]  - [microns [$lane_die dx]]) < 0.001 &&
  abs([microns [$master getHeight]] - [microns [$lane_die dy]]) < 0.001 }]
verdict lanes/outline $outline_ok \
  [format "abstract %.3f x %.3f um, lane database %.3f x %.3f um" \
     [microns [$master getWidth]] [microns [$master getHeight]] [microns [$lane_die dx]] [microns [$lane_die dy]]]

# Orientation, quadrant, and the side of the lane that holds its pins
set place_faults {}
set facing_faults {}
foreach { name row column orientation } $lane_places {
  if { ![dict exists $lanes $name] } {
    lappend place_faults "$name missing"
    continue
  }
  set inst [dict get $lanes $name]
  set box  [$inst getBBox]
  set x    [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y    [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set at_row    [expr { $y > $die_middle_y ? "north" : "south" }]
  set at_column [expr { $x < $die_middle_x ? "west" : "east" }]
  if { [$inst getOrient] ne $orientation || $at_row ne $row || $at_column ne $column ||
       [$inst getPlacementStatus] ni { FIRM LOCKED } } {
    lappend place_faults "$name [$inst getOrient] $at_row-$at_column [$inst getPlacementStatus]"
  }

  # Every signal pin on the lane's edge nearest the spine
  set spine_edge [expr { $column eq "west" ? [$box xMax] : [$box xMin] }]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in { POWER GROUND } } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin xMin] != $spine_edge && [$pin xMax] != $spine_edge } {
      lappend facing_faults "$name/[[$iterm getMTerm] getName]"
    }
  }
}
verdict lanes/placement [expr { ![llength $place_faults] }] \
  "R0 on the east, MY on the west, fixed; faults: [offenders $place_faults]"
verdict lanes/pins_facing [expr { ![llength $facing_faults] }] \
  "lane pins off the spine-facing edge: [offenders $facing_faults]"

# Channels: lanes of one column may be apart by no more than the limit, and
# never overlap.
set channel_faults {}
set widest 0.0
set names [dict keys $lanes]
foreach first $names {
  foreach second $names {
    if { [string compare $first $second] >= 0 } {
      continue
    }
    set a [[dict get $lanes $first] getBBox]
    set b [[dict get $lanes $second] getBBox]
    if { [$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] } {
      continue
    }
    set gap [microns [expr { max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]) }]]
    set widest [expr { max($widest, $gap) }]
    if { $gap < 0 || $gap > $channel_limit } {
      lappend channel_faults [format "%s-%s %.3f um" $first $second $gap]
    }
  }
}
verdict lanes/channels [expr { [dict size $lanes] && ![llength $channel_faults] }] \
  [format "widest %.3f um (limit %.1f); faults: %s" $widest $channel_limit [offenders $channel_faults]]

# The sides of a lane away from the spine and from its neighbour face the die
# edge, which abuts the next block of the SoC, so those gaps are channels too.
set edge_faults {}
set widest 0.0
foreach { name row column orientation } $lane_places {
  if { ![dict exists $lanes $name] } {
    continue
  }
  set box [[dict get $lanes $name] getBBox]
  set gaps [list \
    $column [expr { $column eq "west" ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax] }] \
    $row    [expr { $row eq "south" ? [$box yMin] - [$die yMin] : [$die yMax] - [$box yMax] }]]
  foreach { side gap } $gaps {
    set gap [microns $gap]
    set widest [expr { max($widest, $gap) }]
    if { $gap < 0 || $gap > $channel_limit } {
      lappend edge_faults [format "%s %s %.3f um" $name $side $gap]
    }
  }
}
verdict lanes/edge_channels [expr { [dict size $lanes] && ![llength $edge_faults] }] \
  [format "widest %.3f um to the die edge (limit %.1f); faults: %s" $widest $channel_limit [offenders $edge_faults]]

# ------------------------------------------------------------------------------
# Top pins
# ------------------------------------------------------------------------------

# The spine is the span between the west and east lane columns.
set spine_x1 [$die xMin]
set spine_x2 [$die xMax]
dict for { name inst } $lanes {
  set box [$inst getBBox]
  if { [$box xMax] <= $die_middle_x } {
    set spine_x1 [expr { max($spine_x1, [$box xMax]) }]
  } else {
    set spine_x2 [expr { min($spine_x2, [$box xMin]) }]
  }
}

proc edge_of { box } {
  global die
  if { [$box yMax] == [$die yMax] } { return north }
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box xMin] == [$die xMin] } { return west }
  if { [$box xMax] == [$die xMax] } { return east }
  return inside
}

set side_faults {}
set spine_faults {}
set unplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  set wanted ""
  foreach { edge patterns } [list north $north_pins south $south_pins] {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set wanted $edge
      }
    }
  }
  if { ![llength [$bterm getBPins]] } {
    lappend unplaced $name
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    incr counted
    if { [edge_of $box] ne $wanted } {
      lappend side_faults "$name on [edge_of $box]"
    }
    if { [$box xMin] < $spine_x1 || [$box xMax] > $spine_x2 } {
      lappend spine_faults $name
    }
  }
}
verdict pins/placed [expr { ![llength $unplaced] }] "$counted pins placed, unplaced: [offenders $unplaced]"
verdict pins/sides [expr { $counted && ![llength $side_faults] }] \
  "[join $north_pins] north, the rest south; faults: [offenders $side_faults]"
verdict pins/spine [expr { $counted && ![llength $spine_faults] }] \
  [format "outside the spine (%.3f to %.3f um): %s" [microns $spine_x1] [microns $spine_x2] [offenders $spine_faults]]

# ------------------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------------------

# Logic cells and SLVT among them, with taps, fill and decap left out
proc count_cells { block } {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] in { CORE_SPACER CORE_WELLTAP } } {
      continue
    }
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
  if { !$cells } {
    error "[$block getName] holds no standard cells"
  }
  return [list $cells $slvt]
}
lassign [count_cells $block] top_cells top_slvt
lassign [count_cells $lane_block] lane_cells lane_slvt
set top_share [expr { double($top_slvt) / $top_cells }]
verdict cells/slvt_top [expr { $top_share <= $slvt_share_limit }] \
  [format "%d of %d top cells SLVT, %.1f%% (limit %.0f%%)" \
     $top_slvt $top_cells [expr { 100 * $top_share }] [expr { 100 * $slvt_share_limit }]]

set copies [dict size $lanes]
set cells  [expr { $top_cells + $copies * $lane_cells }]
set slvt   [expr { $top_slvt + $copies * $lane_slvt }]
set share  [expr { double($slvt) / $cells }]
verdict cells/slvt_share [expr { $share <= $slvt_share_limit }] \
  [format "%d of %d cells SLVT, %.1f%% (top %d of %d, lane %d of %d x %d; limit %.0f%%)" \
     $slvt $cells [expr { 100 * $share }] $top_slvt $top_cells $lane_slvt $lane_cells $copies \
     [expr { 100 * $slvt_share_limit }]]

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Spine utilization is taken over the core outside the lanes.
set cell_area  0.0
set tap_area   0.0
set fill_area  0.0
set table_area 0.0
set lane_area  0.0
set taps       0
set fills      0
set tables     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master getName] eq $lane_master } {
    set lane_area [expr { $lane_area + $area }]
  } elseif { [$master isBlock] } {
    set table_area [expr { $table_area + $area }]
    incr tables
  } elseif { [$master getType] eq "CORE_SPACER" } {
    set fill_area [expr { $fill_area + $area }]
    incr fills
  } elseif { [$master getType] eq "CORE_WELLTAP" } {
    set tap_area [expr { $tap_area + $area }]
    incr taps
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set routed 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}

set core        [$block getCoreArea]
set core_area   [expr { [microns [$core dx]] * [microns [$core dy]] }]
set utilization [expr { ($cell_area + $tap_area + $table_area + $lane_area) / $core_area }]
set spine_utilization [expr { ($cell_area + $tap_area + $table_area) / ($core_area - $lane_area) }]
puts ""
puts [format "%-16s %s" database "$top_database ([expr { $routed ? {routed} : {not routed} }])"]
puts [format "%-16s %9.3f x %7.3f um  %9.1f um2" die [microns [$die dx]] [microns [$die dy]] \
        [expr { [microns [$die dx]] * [microns [$die dy]] }]]
puts [format "%-16s %9.3f x %7.3f um  %9.1f um2" core [microns [$core dx]] [microns [$core dy]] $core_area]
puts [format "%-16s %22d  %9.1f um2" "standard cells" $top_cells $cell_area]
puts [format "%-16s %22d  %9.1f um2" taps $taps $tap_area]
puts [format "%-16s %22d  %9.1f um2" "fill and decap" $fills $fill_area]
puts [format "%-16s %22d  %9.1f um2" macros $tables $table_area]
puts [format "%-16s %22d  %9.1f um2" lanes $copies $lane_area]
puts [format "%-16s %21.2f%%" utilization [expr { 100 * $utilization }]]
puts [format "%-16s %21.2f%%" "outside lanes" [expr { 100 * $spine_utilization }]]
puts ""

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "check_top: [expr { $failed ? {FAIL} : {PASS} }], $passed targets met, $failed missed"
if { $failed } {
  exit 1
}
