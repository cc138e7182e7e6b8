# ==============================================================================
# floorplan.tcl         Lane outline, pins, macros and keep-outs
# ==============================================================================

source flow/session.tcl
source flow/brc_lane/settings.tcl

read_db $build_dir/1_synth.odb
read_corner_libraries SS
read_guarded_sdc constraints/brc_lane/func.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Utilization counts standard cells and macros over the core. Flops count
# at the size of their scan twins, which the scan stage swaps in, and the
# cells at the growth that the clock tree and repairs gave the last routed
# lane, so the final layout lands on the target.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> drive flavour] } {
    set master [[ord::get_db] findMaster SDFH$drive$flavour]
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

set cell_area   [expr { $cell_area * $backend_growth }]
set core_area   [expr { ($cell_area + $macro_area) / $utilization }]
set core_width  [expr { $site_width * round(sqrt($core_area / $aspect) / $site_width) }]
set core_height [expr { $row_height * round($aspect * $core_width / $row_height) }]
set die_width   [expr { $core_width + 2 * $core_margin }]
set die_height  [expr { $core_height + 2 * $core_margin }]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr { $core_margin + $core_width }] [expr { $core_margin + $core_height }]]
source $platform_dir/openRoad/make_tracks.tcl

set core_x1 $core_margin
set core_y1 $core_margin
set core_x2 [expr { $core_margin + $core_width }]
set core_y2 [expr { $core_margin + $core_height }]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every signal pin is on the west edge, alternating between the two pin
# layers, in interface order from north to south with the clock at the middle.
proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set found {}
  foreach pattern $patterns {
    lappend found {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
  }
  return $found
}

proc on_track { layer_name y } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [$grid getGridPatternY 0] origin count step
  set track [expr { round(($y * $dbu - $origin) / double($step)) }]
  return [expr { ($origin + $track * $step) / double($dbu) }]
}

proc place_west_pin { name layer_name y } {
  global pin_length
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr { double([$layer getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
  place_pin -pin_name $name -layer $layer_name -location [list [expr { $pin_length / 2 }] [on_track $layer_name $y]] \
    -pin_size [list $pin_length $width] -force_to_die_boundary
}

set clock_y [expr { $die_height / 2 }]
place_west_pin clk M6 $clock_y

set north_pins  [ports_matching $north_groups]
set north_pitch [expr { ($core_y2 - $clock_y) / [llength $north_pins] }]
set index 0
foreach name $north_pins {
  place_west_pin $name [lindex $pin_layers [expr { $index % 2 }]] [expr { $core_y2 - $index * $north_pitch }]
  incr index
}

set south_pins  [ports_matching $south_groups]
set south_pitch [expr { ($clock_y - $core_y1) / [llength $south_pins] }]
set index 0
foreach name $south_pins {
  place_west_pin $name [lindex $pin_layers [expr { $index % 2 }]] [expr { $clock_y - ($index + 1) * $south_pitch }]
  incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] } {
  error "pins in no group: $unplaced"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Macro corners sit on 2.16 um in y, which is both a row edge and an M4 track
# under the first pin, and on the site grid in x.
set macro_step 2.16
proc snap_down { value origin step } {
  return [expr { $origin + $step * floor(($value - $origin) / $step + 1e-6) }]
}

set buffers [instances_of $buffer_master]
set fifos   [instances_of $fifo_master]
if { [llength $buffers] != 8 || [llength $fifos] != 1 } {
  error "expected 8 $buffer_master and 1 $fifo_master, found [llength $buffers] and [llength $fifos]"
}

set buffer_cell   [[lindex $buffers 0] getMaster]
set buffer_width  [expr { double([$buffer_cell getWidth]) / $dbu }]
set buffer_height [expr { double([$buffer_cell getHeight]) / $dbu }]
set north_y [snap_down [expr { $core_y2 - $buffer_height }] 0 $macro_step]
set south_y [snap_down $core_y1 0 $macro_step]
if { $south_y < $core_y1 } {
  set south_y [expr { $south_y + $macro_step }]
}

# Coefficient buffer: two rows of four at the east end, each macro with its
# pin channel on the west side kept free of cells.
for { set column 0 } { $column < 4 } { incr column } {
  set right [expr { $core_x2 - $column * ($buffer_width + $channel_width) }]
  set x [snap_down [expr { $right - $buffer_width }] $core_x1 $site_width]
  foreach { inst y } [list [lindex $buffers $column] $north_y [lindex $buffers [expr { $column + 4 }]] $south_y] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    create_blockage -region [list [expr { $x - $channel_width }] $y $x [expr { $y + $buffer_height }]]
  }
}

# Coded-slice FIFO at the west end of the middle band, its pins facing the
# strip that holds the gather, split and coded_ port registers.
set fifo         [lindex $fifos 0]
set fifo_height  [expr { double([[$fifo getMaster] getHeight]) / $dbu }]
set band_bottom  [expr { $south_y + $buffer_height }]
set band_middle  [expr { ($band_bottom + $north_y) / 2 }]
set fifo_x       [expr { $core_x1 + $fifo_inset }]
set fifo_y       [snap_down [expr { $band_middle - $fifo_height / 2 }] 0 $macro_step]
place_macro -macro_name [$fifo getName] -location [list $fifo_x $fifo_y] -orientation R0 -exact

check_macros

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Rows within the halo of a macro are cut, and row pieces too short for a tap
# (the pin channels between macros among them) are removed.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# The channel of the westmost macro in each row opens onto the logic, so rows
# that run into it are ended at its west side.
foreach blockage [$block getBlockages] {
  set keep_out [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] <= [$keep_out xMin] || [$box xMin] >= [$keep_out xMax] ||
         [$box yMax] <= [$keep_out yMin] || [$box yMin] >= [$keep_out yMax] } {
      continue
    }
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    set sites [expr { ([$keep_out xMin] - [$box xMin]) / $spacing }]
    if { $sites * $spacing >= $row_min_width * $dbu } {
      odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $spacing
    }
  }
}

write_stage 2_floorplan
