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
  lappend inputs $top_spef $lane_spef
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
# the condition removed, as sign-off does.
set liberty_copies $out_dir/liberty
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
# netlists must be flat below it.
set nested [get_cells -quiet -filter "is_hierarchical == true" *]
foreach name $lane_names {
  lappend nested {*}[get_cells -quiet -filter "is_hierarchical == true" $name/*]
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

if { $parasitics } {
  # A name in the SPEF that the netlist lacks leaves its net unannotated.
  set spef_reads [list [list $top_spef]]
  foreach name $lane_names {
    lappend spef_reads [list -path $name $lane_spef]
  }
  foreach arguments $spef_reads {
    capture spef_log { read_spef {*}$arguments }
    set warnings [regexp -all -inline -line {^Warning.*$} $spef_log]
    if { [llength $warnings] } {
      fault "read_spef $arguments: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
  }

  # Every net that drives a load must be annotated.
  capture annotation { report_parasitic_annotation }
  puts $annotation
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
       ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
    fault "parasitic annotation report could not be read"
  } elseif { $unannotated || $partial } {
    fault "$unannotated drivers without parasitics, $partial partly without"
  }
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
