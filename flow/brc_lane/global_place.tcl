# ==============================================================================
# global_place.tcl      Lane timing-driven global placement
# ==============================================================================

source flow/session.tcl
source flow/brc_lane/settings.tcl

read_db $build_dir/4_taps.odb
read_corner_libraries SS
read_guarded_sdc constraints/brc_lane/func.sdc

free_scan_enable

set_estimate_layers $signal_layers $clock_layers
set_flow_dont_use

check_supplies
check_macros

global_placement -timing_driven -density $place_density
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 5_global_place
