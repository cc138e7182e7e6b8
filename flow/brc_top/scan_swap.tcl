# ==============================================================================
# scan_swap.tcl         Top scan flops and clock-gate test enables
# ==============================================================================

source flow/session.tcl
source flow/brc_top/settings.tcl
source flow/scan.tcl

read_db $build_dir/2_floorplan.odb

swap_scan_flops $scan_excluded
connect_clock_gate_enables

write_stage 2_1_scan_swap
