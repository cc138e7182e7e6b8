# ==============================================================================
# views.sdc             Lane constraints for the abstract's timing views
# ==============================================================================

# The views carry no input drivers, because the model writer would add the
# driving cell to every arc and the top brings its own.
set core_period 841.7
source constraints/brc_lane/core_clk.sdc

# Functional views: scan muxes and clock-gate test pins held off. The shift
# enable stays free, so the views keep its arcs and those of the scan inputs.
set_case_analysis 0 [get_ports scan_mode]

source constraints/brc_lane/boundary.sdc
source constraints/brc_lane/ports.sdc
