# ==============================================================================
# shift.sdc             Lane scan shift mode
# ==============================================================================

set core_period 10000.0
source constraints/brc_lane/core_clk.sdc

# Scan shift: the tester holds scan_mode high. The shift enable stays free,
# so shift and capture are both timed at the shift period, and the gates
# whose test input is scan_en are timed open and closed.
set_case_analysis 1 [get_ports scan_mode]

source constraints/brc_lane/boundary.sdc
source constraints/brc_lane/drive.sdc
source constraints/brc_lane/ports.sdc
