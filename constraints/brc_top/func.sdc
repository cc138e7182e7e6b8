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

# The lanes' views keep their scan inputs' setup and hold arcs for shift, and
# case analysis does not reach through a view, so the top's scan inputs are
# cut from func timing as the lane's own case analysis cuts them. The
# testbench drives noise on every scan input in every run, and its checks
# show that none reaches functional state while scan_en is low.
set_false_path -from [get_ports {scan_in[*]}]

set axi_divided 1
source constraints/brc_top/axi_clk.sdc
source constraints/brc_top/boundary.sdc
source constraints/brc_top/drive.sdc
source constraints/brc_top/ports.sdc
