# ==============================================================================
# global_place.tcl      Top timing-driven global placement
# ==============================================================================

source flow/session.tcl
source flow/brc_top/settings.tcl

read_db $build_dir/4_taps.odb
read_corner_libraries SS
read_guarded_sdc constraints/brc_top/func.sdc $sdc_allowed

free_scan_enable

set_estimate_layers $signal_layers $clock_layers
set_flow_dont_use

check_supplies
check_macros { R0 MY }

global_placement -timing_driven -density $place_density
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 5_global_place
