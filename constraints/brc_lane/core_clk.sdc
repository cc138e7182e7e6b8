# ==============================================================================
# core_clk.sdc          Lane core clock
# ==============================================================================

# Times in ps, loads in fF. The mode file sets core_period first.
create_clock -name core_clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]
