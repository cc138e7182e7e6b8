# ==============================================================================
# finish.tcl            Top fill, final checks, database, netlist and DEF
# ==============================================================================

source flow/session.tcl
source flow/brc_top/settings.tcl
source flow/routed.tcl

read_db $build_dir/10_eco.odb
read_timing_corners { SS FF }
set ::clock_tree_built 1
read_guarded_sdc constraints/brc_top/func.sdc $sdc_allowed

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# The ECO's threshold swaps leave R and SL cells, whose implant only a filler
# of the same flavour can abut.
filler_placement [concat $fill_cells \
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
check_placement -verbose
global_connect
check_supplies
check_macros { R0 MY }

# ------------------------------------------------------------------------------
# Hand-off files and final timing
# ------------------------------------------------------------------------------

write_stage final
write_verilog $build_dir/final.v
write_def $build_dir/final.def

extract_in_own_session $build_dir/final.odb $build_dir/final.spef
foreach corner { SS FF } {
  read_spef -corner $corner $build_dir/final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
check_antennas -report_file $build_dir/reports/final_antennas.rpt
slvt_share
