# ==============================================================================
# config.mk             Lane synthesis settings for ORFS
# ==============================================================================

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME          = brc_lane
export PLATFORM             = asap7

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

export VERILOG_FILES        = $(PROJECT)/rtl/brc_pkg.sv \
                              $(PROJECT)/rtl/brc_lane.sv \
                              $(sort $(wildcard $(PROJECT)/rtl/lane_*.sv)) \
                              $(PROJECT)/rtl/brc_sram_256x64.sv \
                              $(PROJECT)/rtl/brc_sram_64x256.sv \
                              $(PROJECT)/rtl/brc_clock_gate.sv
export SDC_FILE             = $(PROJECT)/constraints/brc_lane/func.sdc
export SYNTH_HDL_FRONTEND   = slang

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

export ADDITIONAL_LEFS      = $(PLATFORM_HOME)/asap7/lef/fakeram_256x64.lef \
                              $(PLATFORM_HOME)/asap7/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS      = $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram_256x64.lib \
                              $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram7_64x256.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Slow corner, LVT first so flops and clock buffers are LVT.
export CORNER               = WC
export ASAP7_USE_VT         = LVT RVT SLVT

# The stock adder map and Yosys's internal ABC pass both give slow
# multipliers at this period, so both are left out.
export ADDER_MAP_FILE       =
export SYNTH_ARGS           = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 841.7

export SYNTH_SCRIPT         = $(PROJECT)/flow/synth.tcl
export SYNTH_HIERARCHICAL   = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SKIP_REPORT_METRICS  = 1
