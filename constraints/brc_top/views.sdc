# ==============================================================================
# views.sdc             Top constraints for the block's timing views
# ==============================================================================

# The views carry no input drivers, because the model writer would add the
# driving cell to every arc and the SoC brings its own.
set core_period 841.7
source constraints/brc_top/core_clk.sdc

# Functional views: scan muxes, reset bypasses and clock-gate test pins held
# off. The shift enable stays free, so the views keep its arcs and those of
# the scan inputs.
set_case_analysis 0 [get_ports scan_mode]

set axi_divided 1
source constraints/brc_top/axi_clk.sdc
source constraints/brc_top/boundary.sdc
source constraints/brc_top/ports.sdc
