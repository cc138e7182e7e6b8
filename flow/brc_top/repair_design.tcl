# ==============================================================================
# repair_design.tcl     Top port buffers, electrical repair and legalization
# ==============================================================================

source flow/session.tcl
source flow/brc_top/settings.tcl

read_db $build_dir/5_1_scan_stitch.odb
read_corner_libraries SS
read_guarded_sdc constraints/brc_top/func.sdc $sdc_allowed

free_scan_enable

set_estimate_layers $signal_layers $clock_layers
set_flow_dont_use

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports passes over inputs held by case analysis, so those get theirs here.
set block [ord::get_db_block]
foreach name { scan_mode } {
  set net [[$block findBTerm $name] getNet]
  if { [llength [$net getITerms]] } {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $name \
      -buffer_name input_buffer_$name -net_name ${name}_buffered
  }
}

# ------------------------------------------------------------------------------
# Electrical repair and legalization
# ------------------------------------------------------------------------------

# Synthesis leaves one tie cell in each module, whose net reaches every
# clock gate's test enable there. Each load gets a tie cell of its own.
foreach { cell port } { TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H } {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# The scan mode net runs to all four lanes. Under case analysis it would be
# left unrepaired, so it is freed for the electrical repair.
unset_case_analysis [get_ports scan_mode]
repair_design

# Cells that global placement leaves in a channel beside the table have
# to travel to the nearest row beside or beyond it.
detailed_placement -max_displacement { 1000 200 }
check_placement -verbose
global_connect
check_supplies
check_macros { R0 MY }

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage 6_1_repair_design
