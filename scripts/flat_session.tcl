# ==============================================================================
# flat_session.tcl      Flat top, lanes and parasitics in sta
# ==============================================================================

proc from_env { name default } {
  return [expr { [info exists ::env($name)] ? $::env($name) : $default }]
}

set mode          [from_env FLAT_MODE   func]
set corner        [from_env FLAT_CORNER SS]
set top_run       [from_env FLAT_TOP_RUN  build/signoff/brc_top]
set lane_run      [from_env FLAT_LANE_RUN build/signoff/brc_lane]
set top_netlist   [from_env FLAT_TOP_NETLIST  $top_run/layout/final.v]
set lane_netlist  [from_env FLAT_LANE_NETLIST $lane_run/layout/final.v]
set top_spef      [from_env FLAT_TOP_SPEF  $top_run/parasitics/$corner.spef]
set lane_spef     [from_env FLAT_LANE_SPEF $lane_run/parasitics/$corner.spef]
set parasitics    [from_env FLAT_PARASITICS 1]
set clocks        [from_env FLAT_CLOCKS propagated]
set out_dir       [from_env FLAT_OUT build/sta/flat]
set platform_dir  [from_env FLOW_HOME /opt/orfs/flow]/platforms/asap7

set lane_master   brc_lane
set lane_names    { u_lane0 u_lane1 u_lane2 u_lane3 }

# SPEF of each unit. A lane instance takes FLAT_LANE_SPEF_u_laneN when set.
set spef_files    [dict create spine $top_spef]
foreach name $lane_names {
  dict set spef_files $name [from_env FLAT_LANE_SPEF_$name $lane_spef]
}

# Unit of a pin, instance or net name: its lane instance, or the spine
proc unit_of { name } {
  set first [lindex [split $name /] 0]
  return [expr { $first in $::lane_names ? $first : "spine" }]
}

# Every fault found on the way; the calling script prints them and exits 1.
set faults {}
proc fault { text } {
  lappend ::faults $text
  puts "FAULT: $text"
}

# with_output_to_variable swallows errors; this one passes them on.
proc capture { variable body } {
  upvar 1 $variable text
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $body } message options]
  set text [sta::redirect_string_end]
  if { $failed } {
    puts $text
    return -options $options $message
  }
}

file mkdir $out_dir

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

if { $corner ni { SS FF TT } || $mode ni { func shift } } {
  puts "FAULT: corner $corner or mode $mode is not one of SS FF TT, func shift"
  exit 1
}

set sdc_file constraints/brc_top/$mode.sdc
set inputs   [list $top_netlist $lane_netlist $sdc_file]
if { $parasitics } {
  lappend inputs {*}[lsort -unique [dict values $spef_files]]
}
set missing {}
foreach file $inputs {
  if { ![file isfile $file] } {
    lappend missing $file
  }
}
if { [llength $missing] } {
  puts "FAULT: missing input: [join $missing {, }]"
  exit 1
}

if { !$parasitics } {
  puts [string repeat * 78]
  puts "*** NO PARASITICS: wires are ideal, so no figure of this run can sign off."
  puts [string repeat * 78]
  fault "parasitics not read (dry run)"
}

# Ideal clocks serve only to time a placed design before its tree is built.
if { $clocks ne "propagated" } {
  puts "*** IDEAL CLOCKS: no figure of this run can sign off."
  fault "clocks ideal (dry run)"
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The files that read_corner_libraries of the flow reads, one corner
suppress_msg 1212
set liberty_files {}
foreach flavour { L R SL } {
  foreach group { AO INVBUF OA SIMPLE SEQ } {
    lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2\[12\]*]
  }
}
foreach name { fakeram_256x64 fakeram7_64x256 fakeram7_2048x39 } {
  lappend liberty_files $platform_dir/lib/NLDM/$name.lib
}

# OpenSTA passes no rising edge through an ICG whose arc keeps its "when"
# condition once ENA or SE is held at 1 (every gate in shift), which leaves
# the registers behind it unclocked. Read a copy of the sequential views with
# the condition removed, as sign-off does. Each session writes its copies
# in a folder of its own, since the runs go side by side and a session could
# otherwise read a copy that another is writing.
set liberty_copies $out_dir/liberty/[pid]
file mkdir $liberty_copies
foreach file $liberty_files {
  if { [string match *_SEQ_* [file tail $file]] } {
    set channel [open $file r]
    set text    [read $channel]
    close $channel
    set edited  [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {}]
    set file    $liberty_copies/[file tail $file]
    set channel [open $file w]
    puts -nonewline $channel $edited
    close $channel
  }
  read_liberty $file
}
file delete -force $liberty_copies

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The lane links as its own netlist, never as the abstract, since its
# Liberty is not read here.
read_verilog $lane_netlist
read_verilog $top_netlist
link_design brc_top

foreach name $lane_names {
  set lane [get_cells -quiet $name]
  if { ![llength $lane] } {
    fault "lane instance $name is missing from $top_netlist"
  } elseif { [get_property $lane ref_name] ne $lane_master || ![get_property $lane is_hierarchical] } {
    fault "$name is [get_property $lane ref_name], not the netlist of $lane_master"
  }
}

# Spine and lanes are split by the first level of the hierarchy, so both
# netlists must be flat below it. The filter takes 1 and 0 and matches
# nothing on true or false, so the lanes themselves must be found by it.
set nested [get_cells -quiet -filter "is_hierarchical == 1" *]
if { [llength $nested] < [llength $lane_names] } {
  fault "the hierarchy filter finds [llength $nested] hierarchical instances in the top"
}
foreach name $lane_names {
  lappend nested {*}[get_cells -quiet -filter "is_hierarchical == 1" $name/*]
}
foreach inst $nested {
  if { [get_full_name $inst] ni $lane_names } {
    fault "[get_full_name $inst] is a hierarchical instance; the netlists must be flat"
  }
}

# A cell without a view is a fault unless it has no pins at all (taps).
set blind {}
set iterator [sta::leaf_instance_iterator]
while { [$iterator has_next] } {
  set inst [$iterator next]
  if { [$inst liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $inst]] } {
    dict incr blind [get_property $inst ref_name]
  }
}
$iterator finish
dict for { cell count } $blind {
  fault "$count instances of $cell have no Liberty view"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Leaf pins that a driver pin reaches by wire
proc wire_loads { pin } {
  set loads {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] eq "wire" } {
      lappend loads [[$edge to] pin]
    }
  }
  $edges finish
  return $loads
}

# Resistors of the named nets in one SPEF, names compared without escapes:
# {nets COUNT resistors {NET {COUNT OHMS} ...}}. A net that the file does
# not hold is absent from the resistors.
proc spef_resistors { file names } {
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set aliases {}
  set resistors {}
  set nets 0
  set net ""
  set in_resistors 0
  set channel [open $file r]
  while { [gets $channel line] >= 0 } {
    if { [string index $line 0] eq "*" } {
      set in_resistors 0
      if { [regexp {^\*D_NET\s+(\S+)} $line -> token] } {
        incr nets
        set name [expr { [dict exists $aliases $token] ? [dict get $aliases $token] : [string map {\\ {}} $token] }]
        set net [expr { [dict exists $wanted $name] ? $name : "" }]
        if { $net ne "" } {
          dict set resistors $net {0 0.0}
        }
      } elseif { [string match {\*RES*} $line] } {
        set in_resistors [expr { $net ne "" }]
      } elseif { [string match {\*END*} $line] } {
        set net ""
      } elseif { [regexp {^(\*[0-9]+)\s+(\S+)\s*$} $line -> token name] } {
        set name [string map {\\ {}} $name]
        if { [dict exists $wanted $name] } {
          dict set aliases $token $name
        }
      }
    } elseif { $in_resistors && [string trim $line] ne "" } {
      set fields [regexp -all -inline {\S+} $line]
      set ohms [lindex $fields 3]
      if { [llength $fields] != 4 || ![string is double -strict $ohms] } {
        fault "$file: unparsed resistor line: $line"
        continue
      }
      lassign [dict get $resistors $net] count total
      dict set resistors $net [list [incr count] [expr { $total + $ohms }]]
    }
  }
  close $channel
  return [list nets $nets resistors $resistors]
}

set exempt_drivers {}

if { $parasitics } {
  set start [clock seconds]

  # A name in the SPEF that the netlist lacks leaves its net unannotated.
  set unreadable {}
  dict for { unit file } $spef_files {
    set arguments [expr { $unit eq "spine" ? [list $file] : [list -path $unit $file] }]
    if { [catch { capture spef_log { read_spef {*}$arguments } } message] } {
      fault "read_spef $arguments: $message"
      lappend unreadable $unit
      continue
    }
    set warnings [regexp -all -inline -line {^Warning.*$} $spef_log]
    if { [llength $warnings] } {
      fault "read_spef $arguments: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
  }

  # Every driver without parasitics, as the annotation report lists it
  capture annotation { report_parasitic_annotation -report_unannotated }
  puts $annotation
  set listed {}
  set counts {}
  set kind ""
  foreach line [split $annotation \n] {
    if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind] } {
      dict set counts $kind $count
      dict set listed $kind {}
    } elseif { $kind ne "" && [regexp {^ (\S+)$} $line -> name] } {
      dict lappend listed $kind $name
    } elseif { $kind eq "partially unannotated" && [regexp {^  \S+$} $line] } {
      continue
    } elseif { [string trim $line] ne "" } {
      fault "unparsed line in the annotation report: $line"
    }
  }
  foreach kind { unannotated "partially unannotated" } {
    if { ![dict exists $counts $kind] || [dict get $counts $kind] != [llength [dict get $listed $kind]] } {
      fault "annotation report: count of $kind drivers missing or unlike its list"
    }
  }

  # Exempt are the drivers whose net has no wire to annotate: a top input
  # or a cell output without loads, which the router leaves unrouted, and a
  # driver that meets its only load in its own unit without a wire. The extractor writes no net for pins that touch, so such
  # a net holds no resistance in the unit's SPEF or is absent from it.
  # Absence counts only while the SPEF annotates every driver of the unit
  # that has several loads or a load in another unit, so a lane instance
  # left without parasitics fails as a whole.
  set refused {}
  set candidates {}
  foreach name [concat {*}[dict values $listed]] {
    set unit [unit_of $name]
    set pin  [sta::find_pin $name]
    if { $pin eq "NULL" } {
      dict lappend refused $unit [list $name "pin not found"]
      continue
    }
    set loads [wire_loads $pin]
    if { [$pin is_top_level_port] } {
      if { [llength $loads] } {
        dict lappend refused $unit [list $name "top input with loads"]
      } else {
        lappend exempt_drivers [list $name "top input without loads"]
      }
    } elseif { [llength $loads] == 0 } {
      lappend exempt_drivers [list $name "no load"]
    } elseif { [llength $loads] > 1 } {
      dict lappend refused $unit [list $name "several loads"]
    } elseif { [unit_of [get_full_name [lindex $loads 0]]] ne $unit } {
      dict lappend refused $unit [list $name "load in another unit"]
    } else {
      set net [string map {\\ {}} [get_full_name [$pin net]]]
      if { $unit ne "spine" } {
        set net [string range $net [string length $unit/] end]
      }
      dict lappend candidates $unit [list $name $net]
    }
  }

  set incomplete $unreadable
  dict for { unit entries } $refused {
    foreach entry $entries {
      if { [lindex $entry 1] in { "several loads" "load in another unit" "pin not found" } } {
        lappend incomplete $unit
      }
    }
  }

  set wanted {}
  dict for { unit entries } $candidates {
    if { $unit ni $unreadable } {
      dict lappend wanted [dict get $spef_files $unit] {*}[lmap entry $entries { lindex $entry 1 }]
    }
  }
  set extracted {}
  dict for { file names } $wanted {
    dict set extracted $file [spef_resistors $file $names]
  }
  dict for { unit entries } $candidates {
    set file [dict get $spef_files $unit]
    set tail [file tail $file]
    foreach entry $entries {
      lassign $entry name net
      if { $unit in $unreadable } {
        dict lappend refused $unit [list $name "SPEF not read"]
      } elseif { [dict get $extracted $file nets] == 0 } {
        dict lappend refused $unit [list $name "SPEF holds no nets"]
      } elseif { [dict exists $extracted $file resistors $net] } {
        if { [lindex [dict get $extracted $file resistors $net] 1] > 0 } {
          dict lappend refused $unit [list $name "one load, wired in $tail"]
        } else {
          lappend exempt_drivers [list $name "one load, no resistance in $tail"]
        }
      } elseif { $unit in $incomplete } {
        dict lappend refused $unit [list $name "one load, absent from incomplete $tail"]
      } else {
        lappend exempt_drivers [list $name "one load, absent from $tail"]
      }
    }
  }
  dict for { unit entries } $refused {
    set reasons {}
    foreach entry $entries {
      dict incr reasons [lindex $entry 1]
    }
    set summary [join [lmap { reason count } $reasons { format "%d %s" $count $reason }] {, }]
    fault "$unit: [llength $entries] drivers without parasitics outside the exemption ($summary),\
           first [lmap entry [lrange $entries 0 3] { lindex $entry 0 }]"
  }
  puts "Parasitics read and checked in [expr { [clock seconds] - $start }] s"
}

# Parasitics read and exempt drivers, for the reports
proc parasitic_lines {} {
  if { !$::parasitics } {
    return [list "Parasitics: NONE (dry run, ideal wires)"]
  }
  set lines {}
  dict for { unit file } $::spef_files {
    lappend lines [format "%-12s %-8s %s" [expr { [llength $lines] ? "" : "Parasitics:" }] $unit $file]
  }
  lappend lines "Drivers without parasitics, exempt: [llength $::exempt_drivers]"
  foreach entry [lsort -index 0 $::exempt_drivers] {
    lappend lines [format "  %-64s %s" {*}$entry]
  }
  return $lines
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Read after the parasitics: the port budgets take the mean clock arrival,
# which needs the propagated clocks and their wire loads.
set ::clock_tree_built [expr { $clocks eq "propagated" }]
capture sdc_log { read_sdc $sdc_file }
puts $sdc_log
foreach line [split $sdc_log \n] {
  if { [regexp {^(Warning|Error)} $line] } {
    fault "$sdc_file: $line"
  }
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
