# ==============================================================================
# func.sdc              Lane functional mode
# ==============================================================================

set core_period 841.7
source constraints/brc_lane/core_clk.sdc

# Functional operation: scan muxes and clock-gate test pins held off
set_case_analysis 0 [get_ports scan_mode]

# Functional operation: the shift enable stays low, so scan inputs of the
# flops are not timed at the core clock.
set_case_analysis 0 [get_ports scan_en]

source constraints/brc_lane/boundary.sdc
source constraints/brc_lane/drive.sdc
source constraints/brc_lane/ports.sdc
