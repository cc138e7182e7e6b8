# ==============================================================================
# ports.sdc             Lane port budgets by interface
# ==============================================================================

source /opt/signoff/sdc.tcl

# Budgets count from the mean clock arrival at the lane's registers. They are
# the budgets of the one rebudget that the first flat timing of both levels
# gave (Ballast-BRC Integration Notes, section 4): each group's first budget
# was 55% of the period (462.9 ps), and the table there gives the slack figures
# that each new budget comes from. One set serves all four lane placements.
set outside [at_mean_arrival core_clk]

# Samples in
set_input_delay  {*}$outside -max 418.7 [get_ports {smp_valid smp_window_start smp_data[*]}]
set_input_delay  {*}$outside -min 0     [get_ports {smp_valid smp_window_start smp_data[*]}]

# Configuration in
set_input_delay  {*}$outside -max 469.9 [get_ports {cfg_write cfg_addr[*] cfg_data[*] cfg_load}]
set_input_delay  {*}$outside -min 0     [get_ports {cfg_write cfg_addr[*] cfg_data[*] cfg_load}]

# Trial sizes out
set_output_delay {*}$outside -max 438.7 [get_ports {trial_valid trial_size_a[*] trial_size_b[*]}]
set_output_delay {*}$outside -min 0     [get_ports {trial_valid trial_size_a[*] trial_size_b[*]}]

# Final scale in
set_input_delay  {*}$outside -max 465.8 [get_ports {scale_valid scale_value[*] scale_recip[*] scale_window[*]}]
set_input_delay  {*}$outside -min 0     [get_ports {scale_valid scale_value[*] scale_recip[*] scale_window[*]}]

# Reset from the spine's reset pipeline
set_input_delay  {*}$outside -max 421.1 [get_ports rst_n]
set_input_delay  {*}$outside -min 0     [get_ports rst_n]

# Window status out
set_output_delay {*}$outside -max 383.7 [get_ports {stat_valid stat_coded_bits[*] stat_overflow}]
set_output_delay {*}$outside -min 0     [get_ports {stat_valid stat_coded_bits[*] stat_overflow}]

# Coded words out, ready in
set_output_delay {*}$outside -max 552.0 [get_ports {coded_valid coded_data[*] coded_last}]
set_output_delay {*}$outside -min 0     [get_ports {coded_valid coded_data[*] coded_last}]
set_input_delay  {*}$outside -max 462.9 [get_ports coded_ready]
set_input_delay  {*}$outside -min 0     [get_ports coded_ready]

# Scan chains and shift enable. Both levels time their scan ports by one rule:
# in func, scan_en is held low by case analysis, which blocks every path from
# scan_in, and the path from each chain's last flop to its scan_out is timed
# on the core period at the scan budget, as it is in shift at the shift
# period. The last flop is a functional register that toggles in func, and
# timing its path in func keeps it near its port without a false path.
set_input_delay  {*}$outside -max 462.9 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0     [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 462.9 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0     [get_ports {scan_out[*]}]
