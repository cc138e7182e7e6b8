# ==============================================================================
# shift.sdc             Top scan shift mode
# ==============================================================================

set core_period 10000.0
source constraints/brc_top/core_clk.sdc

# Scan shift: the tester holds scan_mode high, which opens the AXI clock
# gate and passes each raw reset around its synchronizer. The shift enable
# stays free, so shift and capture are both timed at the shift period.
set_case_analysis 1 [get_ports scan_mode]

set axi_divided 0
source constraints/brc_top/axi_clk.sdc
source constraints/brc_top/boundary.sdc
source constraints/brc_top/drive.sdc
source constraints/brc_top/ports.sdc
