# ==============================================================================
# taps.tcl              Top well taps and end caps in the spine
# ==============================================================================

source flow/session.tcl
source flow/brc_top/settings.tcl

read_db $build_dir/3_grid.odb

# Taps in the primary flavour, every 25 um so no cell is more than the
# kit's 30 um from one.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $row_min_width
global_connect

check_supplies
check_macros { R0 MY }

write_stage 4_taps
