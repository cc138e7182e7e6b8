# ==============================================================================
# session.tcl           Libraries, parasitics and guarded constraints
# ==============================================================================

if { ![info exists ::env(FLOW_HOME)] } {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    $::env(BUILD_DIR)
set stage_start  [clock seconds]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The platform's releases of each library; the fast corner also ships a
# later RVT release, which the platform does not use.
set library_releases { 211120 220122 220123 }
set sram_masters     { fakeram_256x64 fakeram7_64x256 fakeram7_2048x39 }

proc corner_library_files { group flavour corner } {
  global platform_dir library_releases
  set files {}
  foreach release $library_releases {
    lappend files {*}[glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${release}.lib*]
  }
  if { [llength $files] != 1 } {
    error "expected one $group $flavour $corner library, found [llength $files]"
  }
  return $files
}

# The three flavours that synthesis used, and the typical-only SRAM views
proc read_corner_libraries { corner } {
  global platform_dir
  suppress_message STA 1212
  foreach flavour { L R SL } {
    foreach group { AO INVBUF OA SIMPLE SEQ } {
      read_liberty [corner_library_files $group $flavour $corner]
    }
  }
  foreach name $::sram_masters {
    read_liberty $platform_dir/lib/NLDM/$name.lib
  }

  # Views of the hardened blocks that this level instantiates
  if { [info exists ::block_libraries] } {
    foreach file $::block_libraries {
      read_liberty [string map [list CORNER $corner] $file]
    }
  }
}

# Several corners in one session, for repair after the clock tree. A view or
# a forwarded clock is judged with one corner loaded, never here.
proc read_timing_corners { corners } {
  global platform_dir
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour { L R SL } {
      foreach group { AO INVBUF OA SIMPLE SEQ } {
        read_liberty -corner $corner [corner_library_files $group $flavour $corner]
      }
    }
    foreach name $::sram_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$name.lib
    }
    if { [info exists ::block_libraries] } {
      foreach file $::block_libraries {
        read_liberty -corner $corner [string map [list CORNER $corner] $file]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Parasitic estimates
# ------------------------------------------------------------------------------

proc set_estimate_layers { signal_layers clock_layers } {
  global platform_dir
  source $platform_dir/setRC.tcl

  # The platform's clock estimate assumes 51 ohm/um; the tree runs on M5 at 19.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The flow stops on a constraint that names nothing and on any endpoint,
# input or output that the SDC leaves untimed, apart from the names that
# match one of the allowed patterns.
proc read_guarded_sdc { file { allowed {} } } {
  tee -quiet -variable sdc_log [list read_sdc $file]
  puts $sdc_log
  set unmatched [regexp -all -inline -line {^.*WARNING STA-\d+.*not found.*$} $sdc_log]
  if { [llength $unmatched] } {
    error "$file: [llength $unmatched] constraints match nothing\n[join $unmatched \n]"
  }

  tee -quiet -variable setup_log {
    check_setup -verbose -no_clock -unconstrained_endpoints -no_input_delay \
      -no_output_delay -loops -generated_clocks
  }
  set faults {}
  foreach line [split $setup_log \n] {
    set name [string trim $line]
    if { $name eq "" || [string match Warning:* $name] } {
      continue
    }
    set excused 0
    foreach pattern $allowed {
      if { [string match $pattern $name] } {
        set excused 1
      }
    }
    if { !$excused } {
      lappend faults $name
    }
  }
  if { [llength $faults] } {
    puts $setup_log
    error "$file: check_setup is not clean: [lrange $faults 0 9]"
  }
  if { [string trim $setup_log] ne "" } {
    puts "Allowed by the flow:\n$setup_log"
  }
}

# Margins that only the flow's repair sessions add, for a level whose
# settings name them, against the known error of the lane views (see the
# top's settings). Sign-off, the reports and the written constraints keep
# the budgets as the constraints give them.
proc apply_flow_margins { } {
  if { [info exists ::flow_scan_in_margin] } {
    set budget [expr { $::scan_budget + $::flow_scan_in_margin }]
    set_input_delay {*}$::core_outside -max $budget [get_ports {scan_in[*]}]
    puts [format "Flow margin: scan inputs timed at %.1f ps instead of %.1f ps" $budget $::scan_budget]
  }
  if { [info exists ::flow_lane_early_derate] } {
    set_timing_derate -early $::flow_lane_early_derate -cell_delay [get_lib_cells */$::lane_master]
    puts "Flow margin: early derate $::flow_lane_early_derate on the arcs of $::lane_master"
  }
}

# A flow-only hold margin on the scan inputs, for a level whose settings name
# one: their minimum input delay becomes minus the margin (ps), so that the
# repair after the tree and at global route puts that much delay ahead of
# each chain's first flop (see the lane's settings).
proc apply_scan_in_hold_margin { } {
  if { ![info exists ::flow_scan_in_hold_margin] } {
    return
  }
  if { ![info exists ::outside] } {
    error "apply_scan_in_hold_margin: the SDC set no port reference (outside)"
  }
  set_input_delay {*}$::outside -min [expr { -$::flow_scan_in_hold_margin }] [get_ports {scan_in[*]}]
  puts [format "Flow margin: scan inputs held at -%.1f ps instead of 0 ps" $::flow_scan_in_hold_margin]
}

# The flow leaves the shift enable free, so the shift paths into every scan
# input get hold repair. Its setup is judged in shift mode at the 10 ns
# period, not at the core clock. A level whose settings name
# flow_scan_en_cycles bounds every path from the enable to that many core
# periods by set_max_delay, whichever clock captures it, and leaves its hold
# at the launch edge, as in shift, so that repair bounds the enable's fanout
# and no hold repair or threshold swap lengthens it past the shift mode's
# allowance; elsewhere its setup is not timed in the flow. A multicycle
# path would count setup in periods of the capturing clock and hold in those
# of the launching one, so in func it would give the AXI registers 14 core
# periods of setup and time their hold 6 core periods after the launch.
proc free_scan_enable { } {
  unset_case_analysis [get_ports scan_en]
  if { [info exists ::flow_scan_en_cycles] } {
    set bound [expr { $::flow_scan_en_cycles * [get_property [get_clocks core_clk] period] }]
    set_max_delay $bound -from [get_ports scan_en]
    puts [format "Flow margin: shift enable bounded to %d core periods (%.1f ps)" $::flow_scan_en_cycles $bound]
  } else {
    set_false_path -setup -from [get_ports scan_en]
  }
}

# A flow-only hold margin on paths between two different clocks, for a level
# whose settings name flow_crossing_hold_margin (ps): those paths are
# repaired before detailed routing to the constraints' hold uncertainty plus
# the margin. The uncertainty is read from the level's boundary constraints,
# and inter-clock uncertainty replaces the clock's own in OpenSTA.
proc apply_crossing_hold_margin { level } {
  if { ![info exists ::flow_crossing_hold_margin] } {
    return
  }
  set file constraints/$level/boundary.sdc
  set channel [open $file]
  set text [read $channel]
  close $channel
  if { ![regexp -line {^set_clock_uncertainty -hold\s+([0-9.]+)\s+\[all_clocks\]$} $text -> base] } {
    error "apply_crossing_hold_margin: no hold uncertainty for all clocks in $file"
  }
  set value [expr { $base + $::flow_crossing_hold_margin }]
  set pairs 0
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if { [get_full_name $from] ne [get_full_name $to] } {
        set_clock_uncertainty -from $from -to $to -hold $value
        incr pairs
      }
    }
  }
  if { $pairs == 0 } {
    error "apply_crossing_hold_margin: fewer than two clocks"
  }
  puts [format "Flow margin: hold uncertainty %.1f ps instead of %.1f ps between clocks (%d pairs)" $value $base $pairs]
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every supply pin of every instance must sit on a supply net.
proc check_supplies { } {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ni { POWER GROUND } } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType] } {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { [llength $loose] } {
    error "[llength $loose] supply pins are unconnected: [lrange $loose 0 9]"
  }

  # The platform gives M8 and M9 no resistance, which stops the grid
  # analysis; these are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  foreach net { VDD VSS } {
    check_power_grid -net $net
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Block instances of one master, in name order
proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare -nocase [$a getName] [$b getName] } } } $found]
}

# Every macro is fixed, in an allowed orientation, on the manufacturing grid,
# inside the core and clear of every other macro.
proc check_macros { { orientations R0 } } {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if { [$inst getPlacementStatus] ni { FIRM LOCKED COVER } } {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if { [$inst getOrient] ni $orientations } {
      lappend faults "$name is in [$inst getOrient]"
    }
    if { [$box xMin] % $grid || [$box yMin] % $grid } {
      lappend faults "$name is off the manufacturing grid"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend faults "$name leaves the core"
    }
    foreach other $macros {
      if { $other eq $inst } {
        continue
      }
      set obox [$other getBBox]
      if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
           [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if { [llength $faults] } {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "Macros: [llength $macros] placed legally"
}

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

proc write_stage { name } {
  global build_dir stage_start
  write_db $build_dir/$name.odb
  puts "Wrote $build_dir/$name.odb after [expr { [clock seconds] - $stage_start }] s"
}

# ------------------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------------------

# The same cells that synthesis left out: the smallest drives, scan flops and
# clock gates (both placed by their own steps) and the flop without a scan twin.
proc set_flow_dont_use { } {
  set_dont_use { *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* }
}

# ------------------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------------------

# Share of standard cells in SLVT, taps and blocks left out
proc slvt_share { } {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
      continue
    }
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
  set share [expr { $cells ? double($slvt) / $cells : 0.0 }]
  puts [format "SLVT: %d of %d cells, %.1f%%" $slvt $cells [expr { 100 * $share }]]
  return $share
}
