# ==============================================================================
# top_ir.tcl            Top static IR drop at the lanes' pins
# ==============================================================================

# Run from the project root:
#   TOP_IR_DB=build/brc_top/final.odb TOP_IR_DIR=build/top_ir \
#     openroad -no_init -threads 4 -exit scripts/top_ir.tcl
# TOP_IR_LANE_MW replaces the lane's sign-off power, and TOP_IR_LANES=lumped
# draws each lane's power at the lane instance itself, as the sign-off does.
# The spine draws, cell by cell, the power that the top's sign-off run
# computed on the workload's activity (TOP_IR_SPINE_POWER, its per-instance
# table); TOP_IR_SPINE=liberty takes the spine at OpenSTA's default activity
# instead, as run T11's figures did.

proc from_env { name default } {
  return [expr { [info exists ::env($name)] ? $::env($name) : $default }]
}
set database    [from_env TOP_IR_DB      build/brc_top/final.odb]
set parasitics  [from_env TOP_IR_SPEF    build/brc_top/final.spef]
set lane_mw     [from_env TOP_IR_LANE_MW ""]
set lane_model  [from_env TOP_IR_LANES   spread]
set out_dir     [from_env TOP_IR_DIR     build/top_ir]
set spine_model [from_env TOP_IR_SPINE   workload]
set spine_table [from_env TOP_IR_SPINE_POWER build/signoff/brc_top/power/instances.tsv]

set top_config  signoff/brc_top.toml
set lane_config signoff/brc_lane.toml
set lane_report build/signoff/brc_lane/report.json
set supply      0.70
set power_slack 0.01

set faults 0
proc fault { text } {
  global faults
  incr faults
  puts "FAULT: $text"
}
proc give_up { text } {
  fault $text
  exit 1
}

file mkdir $out_dir
set ::env(BUILD_DIR) $out_dir
source flow/session.tcl
source flow/brc_top/settings.tcl

# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

# Power table and IR limit of a sign-off configuration with its includes, and
# the lane's own sign-off drops
set reader {
import json, sys, tomllib

def load(path):
    data = tomllib.load(open(path, "rb"))
    merged = {"power": {}, "limits": {}}
    include = data.get("include", [])
    for name in [include] if isinstance(include, str) else include:
        for key, table in load(name).items():
            merged[key].update(table)
    for key in merged:
        merged[key].update(data.get(key, {}))
    return merged

config = load(sys.argv[1])
power = config["power"]
print("corner", power.get("corner", "TT"))
print("mode", power.get("mode", "func"))
print("limit", config["limits"]["ir_drop_pct"])
for net, points in power.get("sources", {}).items():
    for layer, x, y in points:
        print("source", net, layer, x, y)
for master, mw in power.get("macro_mw", {}).items():
    print("macro_mw", master, mw)
if len(sys.argv) > 2:
    report = json.load(open(sys.argv[2]))
    for item in report["checks"]["ir"]["items"]:
        print("own_drop", item["name"].split("/")[1], item["text"].split()[0])
    print("lane_mw", report["checks"]["power"]["figures"]["power_mw"]["value"])
}

proc read_config { args } {
  global reader
  foreach file $args {
    if { ![file readable $file] } {
      give_up "$file is missing"
    }
  }
  if { [catch { exec python3 -c $reader {*}$args } text] } {
    give_up "unreadable configuration [join $args { and }]: $text"
  }
  return [split $text \n]
}

foreach line [read_config $top_config] {
  switch [lindex $line 0] {
    corner   { set corner [lindex $line 1] }
    mode     { set mode [lindex $line 1] }
    limit    { set top_limit [lindex $line 1] }
    source   { lappend sources([lindex $line 1]) [lrange $line 2 end] }
    macro_mw { set top_macro_mw([lindex $line 1]) [lindex $line 2] }
  }
}
foreach line [read_config $lane_config $lane_report] {
  switch [lindex $line 0] {
    limit    { set lane_limit [lindex $line 1] }
    own_drop { set own_drop([lindex $line 1]) [lindex $line 2] }
    lane_mw  { set lane_signoff_mw [lindex $line 1] }
  }
}
set total_limit [expr { $top_limit + $lane_limit }]

foreach net { VDD VSS } {
  if { ![info exists sources($net)] } {
    give_up "$top_config gives $net no sources"
  }
  if { ![info exists own_drop($net)] } {
    give_up "$lane_report has no $net drop"
  }
  foreach point $sources($net) {
    if { [lindex $point 0] ne "M9" } {
      give_up "$net source $point is not on the M9 mesh"
    }
  }
}

if { $lane_model ni { spread lumped } } {
  give_up "TOP_IR_LANES is $lane_model, not spread or lumped"
}
if { $spine_model ni { workload liberty } } {
  give_up "TOP_IR_SPINE is $spine_model, not workload or liberty"
}
if { $spine_model eq "workload" && ![file readable $spine_table] } {
  give_up "$spine_table is missing: the top's sign-off run writes it"
}

# ------------------------------------------------------------------------------
# Lane power
# ------------------------------------------------------------------------------

# The lane's power on the workload from its own sign-off run, which is what
# the top's sign-off draws at each lane instance
if { $lane_mw ne "" } {
  set lane_power [expr { $lane_mw / 1000.0 }]
  set lane_source "TOP_IR_LANE_MW"
} elseif { [info exists lane_signoff_mw] } {
  set lane_power [expr { $lane_signoff_mw / 1000.0 }]
  set lane_source "the lane's sign-off run, $lane_report"
} else {
  give_up "$lane_report has no power figure"
}
puts [format "Lane power: %.2f mW (%s)" [expr { 1000 * $lane_power }] $lane_source]

# ------------------------------------------------------------------------------
# Top session
# ------------------------------------------------------------------------------

foreach file [list $database constraints/brc_top/$mode.sdc \
                [string map [list CORNER $corner] [lindex $block_libraries 0]]] {
  if { ![file readable $file] } {
    give_up "$file is missing"
  }
}

# The database holds the lane abstract as its own library, so only the
# lane's Liberty view is read beside it.
read_corner_libraries $corner
read_db $database
if { $spine_model eq "liberty" } {
  read_sdc constraints/brc_top/$mode.sdc
} else {
  # PSM draws an instance's Liberty power and any power set on it besides
  # (on T11, setting every spine cell to 0 W left the spine's drop at
  # 2.209%). With no clock and no activity, a cell's Liberty power is its
  # leakage alone, and the workload's power is then set on each cell.
  set_power_activity -global -density 0.0 -duty 0.5
  set_power_activity -input -density 0.0 -duty 0.5
}
if { $parasitics eq "" } {
  puts "Note: no parasitics read, so the spine's switching power has no wire load"
} elseif { [file readable $parasitics] } {
  read_spef $parasitics
} else {
  give_up "$parasitics is missing"
}
report_power

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set spine_power [lindex [sta::design_power $scene] 3]

set lane_names {}
foreach inst [instances_of $lane_master] {
  lappend lane_names [$inst getName]
}
if { [llength $lane_names] != 4 } {
  give_up "$database holds [llength $lane_names] instances of $lane_master"
}

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------

# PSM draws a set power on top of the instance's Liberty power but counts only
# the set one in its reported total, so the expected total does the same.
foreach net { VDD VSS } {
  set expected_power($net) $spine_power
}
proc set_power { name power nets } {
  global expected_power scene
  set_pdnsim_inst_power -inst $name -power $power
  set cell [get_cells -quiet $name]
  foreach net $nets {
    set expected_power($net) [expr { $expected_power($net) + $power }]
    if { $cell ne "" } {
      set expected_power($net) [expr { $expected_power($net) - [lindex [sta::instance_power $cell $scene] 3] }]
    }
  }
}

foreach master [array names top_macro_mw] {
  foreach inst [instances_of $master] {
    set_power [$inst getName] [expr { $top_macro_mw($master) / 1000.0 }] { VDD VSS }
  }
}

# The spine's cells at the workload's power. The table has to name exactly
# the database's cells: a table from another layout is a fault.
if { $spine_model eq "workload" } {
  set skipped_masters [concat $lane_master [array names top_macro_mw]]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { $master in $skipped_masters || [get_cells -quiet [$inst getName]] eq "" } {
      continue
    }
    set spine_cells([string map {\\ {}} [$inst getName]]) [$inst getName]
  }
  set channel [open $spine_table]
  set header [gets $channel]
  if { $header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w" } {
    give_up "$spine_table: unexpected header: $header"
  }
  set table_power 0.0
  set rows 0
  set unknown {}
  while { [gets $channel line] >= 0 } {
    set fields [split $line \t]
    if { [llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] } {
      give_up "$spine_table: unparsed line: $line"
    }
    lassign $fields name master - - - power
    if { $master in $skipped_masters } {
      continue
    }
    if { ![info exists spine_cells($name)] } {
      lappend unknown $name
      continue
    }
    set_power $spine_cells($name) $power { VDD VSS }
    set table_power [expr { $table_power + $power }]
    unset spine_cells($name)
    incr rows
  }
  close $channel
  if { [llength $unknown] } {
    give_up "$spine_table names [llength $unknown] cells that $database lacks, first [lindex $unknown 0]"
  }
  if { [array size spine_cells] } {
    give_up "$spine_table lacks [array size spine_cells] cells of $database, first [lindex [array names spine_cells] 0]"
  }
  puts [format "Spine power: %.2f mW on %d cells (%s)" [expr { 1000 * $table_power }] $rows $spine_table]
}

# ------------------------------------------------------------------------------
# Lane loads
# ------------------------------------------------------------------------------

# Spread: every V6 via from a top M7 strap down to a lane pin gets one load
# cell, whose M6 pin lies on that lane pin under the via, so the drop of the
# via itself is the top's. The lane instance keeps its pins in the grid and
# draws nothing.
set load_size 0.2
set load_lef [open $out_dir/loads.lef w]
puts $load_lef "VERSION 5.8 ;"
foreach net { VDD VSS } use { POWER GROUND } {
  puts $load_lef "MACRO top_ir_load_$net
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE $load_size BY $load_size ;
  PIN $net
    DIRECTION INOUT ;
    USE $use ;
    PORT
      LAYER M6 ;
        RECT 0 0 $load_size $load_size ;
    END
  END $net
END top_ir_load_$net
"
}
puts $load_lef "END LIBRARY"
close $load_lef

foreach net { VDD VSS } {
  foreach name $lane_names {
    set crossings($name,$net) {}
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] || [$box getBlockVia] eq "NULL" } {
        continue
      }
      set via [$box getBlockVia]
      if { [[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7" } {
        continue
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      foreach name $lane_names {
        set lane_box [[$block findInst $name] getBBox]
        if { $x > [$lane_box xMin] && $x < [$lane_box xMax] && $y > [$lane_box yMin] && $y < [$lane_box yMax] } {
          lappend crossings($name,$net) "$x $y"
        }
      }
    }
  }
}

if { $lane_model eq "spread" } {
  foreach name $lane_names {
    set own [lindex [sta::instance_power [get_cells $name] $scene] 3]
    if { $own != 0.0 } {
      fault "$name has [format %.3f [expr { 1000 * $own }]] mW of its own in the top, drawn at its centre"
    }
  }

  read_lef $out_dir/loads.lef
  set half [expr { round($load_size * $dbu / 2) }]
  foreach net { VDD VSS } {
    set master [[ord::get_db] findMaster top_ir_load_$net]
    foreach name $lane_names {
      set points [lsort -unique $crossings($name,$net)]
      if { ![llength $points] } {
        give_up "$name has no V6 vias on $net"
      }
      set each [expr { $lane_power / [llength $points] }]
      set index 0
      foreach point $points {
        set load [odb::dbInst_create $block $master top_ir_load_${name}_${net}_[incr index]]
        $load setLocation [expr { [lindex $point 0] - $half }] [expr { [lindex $point 1] - $half }]
        $load setPlacementStatus FIRM
        [$load findITerm $net] connect [$block findNet $net]
        set_pdnsim_inst_power -inst [$load getName] -power $each
      }
      set expected_power($net) [expr { $expected_power($net) + $lane_power }]
      puts [format "%s %s: %d loads of %.1f uW" $name $net [llength $points] [expr { 1e6 * $each }]]
    }
  }
} else {
  foreach name $lane_names {
    set_power $name $lane_power { VDD VSS }
  }
}

# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

# The kit's layer and via resistances. The platform gives M8 and M9 none, so
# they take the extraction rules' values, 0.336 and 0.356 ohm per square at
# their 40 nm width.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

proc drop_pct { net voltage } {
  global supply
  set drop [expr { $net eq "VDD" ? $supply - $voltage : $voltage }]
  return [expr { 100.0 * $drop / $supply }]
}

foreach net { VDD VSS } {
  # PSM feeds the net at the points of a source file and ignores its pins.
  set source_file $out_dir/$net.vsrc
  set channel [open $source_file w]
  foreach point $sources($net) {
    puts $channel "[lindex $point 1],[lindex $point 2],0,[expr { $net eq {VDD} ? $supply : 0.0 }]"
  }
  close $channel

  set start [clock seconds]
  if { [catch { tee -variable psm_log [list analyze_power_grid -net $net -vsrc $source_file \
                                         -voltage_file $out_dir/$net.voltage.csv] } message] } {
    fault "$net: PSM stopped: $message"
    continue
  }
  puts "$net analysis: [expr { [clock seconds] - $start }] s"

  set unconnected [regexp -all -line -inline {^.*(PSM-0038|PSM-0039|PSM-0042|ERROR).*$} $psm_log]
  if { [llength $unconnected] } {
    fault "$net: PSM reports [llength $unconnected] unconnected shapes or instances, first [lindex $unconnected 0]"
  }
  if { ![regexp -line {^Total power\s*:\s*(\S+) W} $psm_log -> psm_power] } {
    fault "$net: no total power in the PSM report"
    continue
  }
  set off [expr { abs($psm_power - $expected_power($net)) / $expected_power($net) }]
  puts [format "%s current: PSM %.2f mA, expected %.2f mA" $net \
          [expr { 1000 * $psm_power / $supply }] [expr { 1000 * $expected_power($net) / $supply }]]
  if { $off > $power_slack } {
    fault [format "%s: PSM draws %.1f%% off the expected total" $net [expr { 100 * $off }]]
  }

  # Worst drop of the spine cells and at each lane's load points
  foreach name $lane_names {
    set lane_worst($name) {-1 - -}
  }
  set spine_worst {-1 - -}
  set spine_drops {}
  set channel [open $out_dir/$net.voltage.csv]
  gets $channel
  while { [gets $channel line] >= 0 } {
    lassign [split $line ,] inst - - x y voltage
    set drop [drop_pct $net $voltage]
    if { ![regexp {^top_ir_load_(.+)_V[DS][DS]_\d+$} $inst -> owner] } {
      set owner $inst
    }
    if { $owner in $lane_names } {
      # In the spread model the lane's own terminal carries no current.
      if { $lane_model eq "spread" && $owner eq $inst } {
        continue
      }
      if { $drop > [lindex $lane_worst($owner) 0] } {
        set lane_worst($owner) [list $drop $x $y]
      }
    } else {
      lappend spine_drops $drop
      if { $drop > [lindex $spine_worst 0] } {
        set spine_worst [list $drop $x $y $inst]
      }
    }
  }
  close $channel

  set spine_drops [lsort -real $spine_drops]
  set p99 [lindex $spine_drops [expr { int(0.99 * [llength $spine_drops]) }]]
  lassign $spine_worst drop x y inst
  puts [format "%s spine:   worst %.3f%% at %s (%s, %s), p99 %.3f%%, limit %.1f%%" \
          $net $drop $inst $x $y $p99 $top_limit]
  if { $drop > $top_limit } {
    fault [format "%s: spine drop %.3f%% over %.1f%%" $net $drop $top_limit]
  }
  foreach name $lane_names {
    lassign $lane_worst($name) drop x y
    if { $drop < 0 } {
      fault "$net: no voltage for $name in the PSM report"
      continue
    }
    set total [expr { $drop + $own_drop($net) }]
    puts [format "%s %s: top %.3f%% at (%s, %s), with the lane's own %.3f%%: %.3f%%, limits %.1f%% and %.1f%%" \
            $net $name $drop $x $y $own_drop($net) $total $top_limit $total_limit]
    if { $drop > $top_limit || $total > $total_limit } {
      fault [format "%s: %s drop %.3f%% at its pins, %.3f%% with its own, over %.1f%% or %.1f%%" \
               $net $name $drop $total $top_limit $total_limit]
    }
  }
}

puts "top_ir: [expr { $faults ? {FAIL} : {PASS} }], lanes $lane_model, spine $spine_model, $faults faults"
if { $faults } {
  exit 1
}
