# ==============================================================================
# config.mk             Top synthesis settings for ORFS
# ==============================================================================

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME          = brc_top
export PLATFORM             = asap7

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

export VERILOG_FILES        = $(PROJECT)/rtl/brc_pkg.sv \
                              $(sort $(filter-out $(PROJECT)/rtl/brc_pkg.sv,$(wildcard $(PROJECT)/rtl/brc_*.sv))) \
                              $(sort $(wildcard $(PROJECT)/rtl/lane_*.sv $(PROJECT)/rtl/spine_*.sv))
export SDC_FILE             = $(PROJECT)/constraints/brc_top/func.sdc
export SYNTH_HDL_FRONTEND   = slang

# The lane is hardened on its own and enters the top as a block.
export SYNTH_BLACKBOXES     = brc_lane

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The lane's SRAMs are listed too: the reader elaborates every module it is
# given, the lane's wrappers among them.
export ADDITIONAL_LEFS      = $(PLATFORM_HOME)/asap7/lef/fakeram7_2048x39.lef \
                              $(PLATFORM_HOME)/asap7/lef/fakeram_256x64.lef \
                              $(PLATFORM_HOME)/asap7/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS      = $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram7_2048x39.lib \
                              $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram_256x64.lib \
                              $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram7_64x256.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export CORNER               = WC
export ASAP7_USE_VT         = LVT RVT SLVT

export ADDER_MAP_FILE       =
export SYNTH_ARGS           = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 841.7

export SYNTH_SCRIPT         = $(PROJECT)/flow/synth.tcl
export SYNTH_HIERARCHICAL   = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SKIP_REPORT_METRICS  = 1
