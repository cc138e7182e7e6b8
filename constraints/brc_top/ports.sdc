# ==============================================================================
# ports.sdc             Top port budgets by interface
# ==============================================================================

source /opt/signoff/sdc.tcl

# Budgets count from the mean clock arrival at the registers of each clock
set core_outside [at_mean_arrival core_clk]
set axi_outside  [at_mean_arrival axi_clk]

# Sensor samples in at the north end
set_input_delay  {*}$core_outside -max 340 [get_ports {pix_valid pix_window_start pix_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {pix_valid pix_window_start pix_data[*]}]

# Coded stream out at the south end
set_output_delay {*}$core_outside -max 380 [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$core_outside -min 0   [get_ports {out_valid out_data[*] out_last}]
set_input_delay  {*}$core_outside -max 380 [get_ports out_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports out_ready]

# AXI4-Lite slave on the divided clock
set axil_inputs  [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                             s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                             s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay  {*}$axi_outside -max 840 $axil_inputs
set_input_delay  {*}$axi_outside -min 0   $axil_inputs
set_output_delay {*}$axi_outside -max 840 $axil_outputs
set_output_delay {*}$axi_outside -min 0   $axil_outputs

# AXI clock enable from the SoC clock controller
set_input_delay  {*}$core_outside -max 420 [get_ports axi_clk_en]
set_input_delay  {*}$core_outside -min 0   [get_ports axi_clk_en]

# Scan chains and shift enable. Both levels time their scan ports by one rule:
# in func they keep the scan budget on the core period, as in shift on the
# shift period, with no exception. Held low, scan_en blocks each scan input at
# its first scan flop, but the lanes' views keep their scan arcs, which both
# modes share, so here scan_in is timed into the lanes' scan inputs in func as
# well. The last flop of each chain is a functional register that toggles in
# func, and timing its path to scan_out keeps it near its port.
set scan_budget [expr { 0.40 * $core_period }]
set_input_delay  {*}$core_outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_outside -min 0            [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0            [get_ports {scan_out[*]}]

# Both resets are asserted asynchronously. In func each reaches only the first
# stage of its synchronizer and in shift the scan bypass carries it to the
# registers, so each is bounded to one period from the pin.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n axi_rst_n}]

# An asynchronous reset has no hold relation to the clock that samples it.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
