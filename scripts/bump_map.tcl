# ==============================================================================
# bump_map.tcl          Supply bump feed points for the top's IR analysis
# ==============================================================================

# Prints the [power] sources of signoff/brc_top.toml from a top database with
# its grid (TOP_DB, default build/brc_top/3_grid.odb). Each rail has a bump
# every bump_pitch in both directions, the two rails offset by half a pitch,
# and a bump feeds the M9 strap under it at three points across the 16 um pad.
set bump_pitch 43.2
set pad_points { -6.0 0.0 6.0 }

set database [expr { [info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/brc_top/3_grid.odb" }]
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# M9 strap centres and extent per rail
foreach net { VDD VSS } {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M9" } {
        lappend straps($net) [expr { ([$box xMin] + [$box xMax]) / (2.0 * $dbu) }]
      }
    }
  }
  set straps($net) [lsort -real $straps($net)]
  if { [llength $straps($net)] < 2 } {
    error "$net has [llength $straps($net)] M9 straps in $database"
  }
}

set height [expr { double([$die yMax]) / $dbu }]
set rows   [expr { int($height / $bump_pitch) }]
set margin [expr { ($height - ($rows - 1) * $bump_pitch) / 2 }]

# Bump rows and columns
foreach { net row_offset } { VDD 0.0 VSS 0.5 } {
  set points {}
  set last_x -1e9
  foreach x $straps($net) {
    if { $x - $last_x < $bump_pitch - 1e-6 } {
      continue
    }
    set last_x $x
    for { set row 0 } { $row < $rows } { incr row } {
      set y [expr { $margin + ($row + $row_offset) * $bump_pitch }]
      if { $y > $height - 8.0 } {
        continue
      }
      foreach dy $pad_points {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr { $y + $dy }]]
      }
    }
  }
  puts "sources.$net = \["
  foreach point [lrange $points 0 end-1] {
    puts "  $point,"
  }
  puts "  [lindex $points end]"
  puts "\]"
}
