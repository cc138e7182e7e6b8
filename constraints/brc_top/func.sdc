# ==============================================================================
# func.sdc              Top functional mode
# ==============================================================================

set core_period 841.7
source constraints/brc_top/core_clk.sdc

# Functional operation: scan muxes, reset bypasses and clock-gate test pins
# held off
set_case_analysis 0 [get_ports scan_mode]

# Functional operation: the shift enable stays low, so scan inputs of the
# flops are not timed at the core clock.
set_case_analysis 0 [get_ports scan_en]

set axi_divided 1
source constraints/brc_top/axi_clk.sdc
source constraints/brc_top/boundary.sdc
source constraints/brc_top/drive.sdc
source constraints/brc_top/ports.sdc
