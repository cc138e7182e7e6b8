# ==============================================================================
# check_top.tcl         Placed top against its floorplan targets
# ==============================================================================

# Run from the project root:
#   openroad -no_init -exit scripts/check_top.tcl
# CHECK_TOP_DB and CHECK_LANE_DB point it at other databases.

proc from_env { name default } {
  return [expr { [info exists ::env($name)] ? $::env($name) : $default }]
}
set top_database  [from_env CHECK_TOP_DB  build/brc_top/6_place.odb]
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

# Top pins by die edge, all within the spine
set north_pins { pix_* clk }
set south_pins { out_* s_axil_* scan_* rst_n axi_rst_n axi_clk_en }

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

# Standard cells of the top and of every lane copy, taps left out
proc count_cells { block } {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
      continue
    }
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
  return [list $cells $slvt]
}
lassign [count_cells $block] top_cells top_slvt
lassign [count_cells $lane_block] lane_cells lane_slvt
set copies [dict size $lanes]
set cells  [expr { $top_cells + $copies * $lane_cells }]
set slvt   [expr { $top_slvt + $copies * $lane_slvt }]
set share  [expr { $cells ? double($slvt) / $cells : 1.0 }]
verdict cells/slvt_share [expr { $cells && $share <= $slvt_share_limit }] \
  [format "%d of %d cells SLVT, %.1f%% (top %d of %d, lane %d of %d x %d; limit %.0f%%)" \
     $slvt $cells [expr { 100 * $share }] $top_slvt $top_cells $lane_slvt $lane_cells $copies \
     [expr { 100 * $slvt_share_limit }]]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "check_top: $passed targets met, $failed missed"
if { $failed } {
  exit 1
}
