# ==============================================================================
# synth.tcl             Yosys mapping with clock gates and scan-ready flops
# ==============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set synth_args [list {*}[env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# ------------------------------------------------------------------------------
# Coarse synthesis
# ------------------------------------------------------------------------------

# Every unit keeps its module, so cells and paths carry the unit's name.
if { $::env(SYNTH_HIERARCHICAL) } {
  synth -run :fine
  keep_hierarchy
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Registers that share an enable take one ICG. The test enable is tied low
# here and joined to scan_en when the chains are stitched.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
opt_clean

# ------------------------------------------------------------------------------
# Flip-flops
# ------------------------------------------------------------------------------

# Registers are named after their RTL signals before mapping, which keeps
# equivalence points and timing reports readable.
splitnets
yosys rename -wire t:*DFF*

# DFFHQx4 is held back by DONT_USE_CELLS, so every flop maps to DFFHQN,
# whose SDFH twin takes the scan swap.
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# ------------------------------------------------------------------------------
# Logic
# ------------------------------------------------------------------------------

setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
