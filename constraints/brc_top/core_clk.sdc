# ==============================================================================
# core_clk.sdc          Top core clock
# ==============================================================================

# Times in ps, loads in fF. The mode file sets core_period first.
create_clock -name core_clk -period $core_period [get_ports clk]
