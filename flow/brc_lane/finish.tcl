# ==============================================================================
# finish.tcl            Lane fill, checks and hand-off files
# ==============================================================================

source flow/session.tcl
source flow/brc_lane/settings.tcl
source flow/routed.tcl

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
write_stage final

extract_in_own_session $build_dir/final.odb $build_dir/final.spef
