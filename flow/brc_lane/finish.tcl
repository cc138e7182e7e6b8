# ==============================================================================
# finish.tcl            Lane fill, checks and hand-off files
# ==============================================================================

source flow/session.tcl
source flow/brc_lane/settings.tcl

read_db $build_dir/10_eco.odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_supplies
check_macros
check_antennas
if { ![design_is_routed] } {
  error "the lane has unrouted nets"
}

# ------------------------------------------------------------------------------
# Hand-off files
# ------------------------------------------------------------------------------

write_verilog $build_dir/final.v
write_def     $build_dir/final.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef    $build_dir/final.spef

write_stage final
