# ==============================================================================
# ports.sdc             Lane port budgets by interface
# ==============================================================================

source /opt/signoff/sdc.tcl

# Budgets count from the mean clock arrival at the lane's registers
set outside [at_mean_arrival core_clk]
set budget  [expr {0.55 * $core_period}]

# Samples in
set_input_delay  {*}$outside -max $budget [get_ports {smp_valid smp_window_start smp_data[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {smp_valid smp_window_start smp_data[*]}]

# Configuration in
set_input_delay  {*}$outside -max $budget [get_ports {cfg_write cfg_addr[*] cfg_data[*] cfg_load}]
set_input_delay  {*}$outside -min 0       [get_ports {cfg_write cfg_addr[*] cfg_data[*] cfg_load}]

# Trial sizes out
set_output_delay {*}$outside -max $budget [get_ports {trial_valid trial_size_a[*] trial_size_b[*]}]
set_output_delay {*}$outside -min 0       [get_ports {trial_valid trial_size_a[*] trial_size_b[*]}]

# Final scale in
set_input_delay  {*}$outside -max $budget [get_ports {scale_valid scale_value[*] scale_recip[*] scale_window[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {scale_valid scale_value[*] scale_recip[*] scale_window[*]}]

# Reset from the spine's reset pipeline
set_input_delay  {*}$outside -max $budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0       [get_ports rst_n]

# Window status out
set_output_delay {*}$outside -max $budget [get_ports {stat_valid stat_coded_bits[*] stat_overflow}]
set_output_delay {*}$outside -min 0       [get_ports {stat_valid stat_coded_bits[*] stat_overflow}]

# Coded words out, ready in
set_output_delay {*}$outside -max $budget [get_ports {coded_valid coded_data[*] coded_last}]
set_output_delay {*}$outside -min 0       [get_ports {coded_valid coded_data[*] coded_last}]
set_input_delay  {*}$outside -max $budget [get_ports coded_ready]
set_input_delay  {*}$outside -min 0       [get_ports coded_ready]

# Scan chains and shift enable
set_input_delay  {*}$outside -max $budget [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0       [get_ports {scan_out[*]}]
