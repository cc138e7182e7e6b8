# ==============================================================================
# repair_timing.tcl     Top setup repair at the slow corner
# ==============================================================================

source flow/session.tcl
source flow/brc_top/settings.tcl

read_db $build_dir/6_1_repair_design.odb
read_corner_libraries SS
read_guarded_sdc constraints/brc_top/func.sdc $sdc_allowed

free_scan_enable
apply_flow_margins

set_estimate_layers $signal_layers $clock_layers
set_flow_dont_use

estimate_parasitics -placement
report_worst_slack -max
report_tns
slvt_share

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# Clocks are still ideal here, so hold waits for the clock tree.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement -max_displacement { 1000 200 }
check_placement -verbose
global_connect
check_supplies
check_macros { R0 MY }

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
if { [slvt_share] > $slvt_limit } {
  error "SLVT share is over [expr { 100 * $slvt_limit }]%"
}

write_stage 6_place
