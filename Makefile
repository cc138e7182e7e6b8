# ==============================================================================
# Makefile              Synthesis, floorplan, placement and checks
# ==============================================================================

LEVEL      ?= brc_lane
NUM_CORES  := 8
FLOW_HOME  ?= /opt/orfs/flow

BUILD      := build/$(LEVEL)
ORFS_WORK  := $(abspath $(BUILD)/orfs)
ORFS_OUT   := $(ORFS_WORK)/results/asap7/$(LEVEL)/base

export FLOW_HOME
export BUILD_DIR := $(BUILD)
export TMPDIR    := /tmp
export QT_QPA_PLATFORM := offscreen

OPENROAD   := openroad -no_init -threads $(NUM_CORES) -exit
SIGNOFF    := signoff run -j $(NUM_CORES)

# The platform sets its own list, so this one goes on the command line.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

RTL        := $(wildcard rtl/*.sv)
SDC        := $(wildcard constraints/$(LEVEL)/*.sdc)
STAGE_TCL   = flow/session.tcl flow/$(LEVEL)/settings.tcl flow/$(LEVEL)/$(1).tcl $(SDC)

.PHONY: synth floorplan global_place place test
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The top's database needs the lane's abstract, so until that exists the top
# stops at its netlist.
ORFS_MAKE   = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(LEVEL)/config.mk) \
                WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

synth: $(BUILD)/1_synth.v $(if $(filter brc_lane,$(LEVEL)),$(BUILD)/1_synth.odb)

$(BUILD)/1_synth.v: $(RTL) $(SDC) flow/synth.tcl flow/$(LEVEL)/config.mk
	mkdir -p $(BUILD)/logs
	$(ORFS_MAKE) $(ORFS_OUT)/1_2_yosys.v > $(BUILD)/logs/1_synth.log 2>&1 \
	  || (tail -40 $(BUILD)/logs/1_synth.log; false)
	cp $(ORFS_WORK)/reports/asap7/$(LEVEL)/base/synth_stat.txt $(BUILD)/synth_stat.txt
	cp $(ORFS_OUT)/1_2_yosys.v $@

$(BUILD)/1_synth.odb: $(BUILD)/1_synth.v
	$(ORFS_MAKE) synth > $(BUILD)/logs/1_synth_odb.log 2>&1 \
	  || (tail -40 $(BUILD)/logs/1_synth_odb.log; false)
	cp $(ORFS_OUT)/1_synth.odb $@

# ------------------------------------------------------------------------------
# Floorplan, grid and taps
# ------------------------------------------------------------------------------

floorplan: $(BUILD)/4_taps.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.odb $(call STAGE_TCL,floorplan)
	$(OPENROAD) flow/$(LEVEL)/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/2_floorplan.log; false)

$(BUILD)/3_grid.odb: $(BUILD)/2_floorplan.odb $(call STAGE_TCL,grid)
	$(OPENROAD) flow/$(LEVEL)/grid.tcl > $(BUILD)/logs/3_grid.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/3_grid.log; false)

$(BUILD)/4_taps.odb: $(BUILD)/3_grid.odb $(call STAGE_TCL,taps)
	$(OPENROAD) flow/$(LEVEL)/taps.tcl > $(BUILD)/logs/4_taps.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/4_taps.log; false)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

global_place: $(BUILD)/5_global_place.odb

place: $(BUILD)/6_place.odb $(BUILD)/reports/timing.rpt

$(BUILD)/5_global_place.odb: $(BUILD)/4_taps.odb $(call STAGE_TCL,global_place)
	$(OPENROAD) flow/$(LEVEL)/global_place.tcl > $(BUILD)/logs/5_global_place.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/5_global_place.log; false)

$(BUILD)/6_place.odb: $(BUILD)/5_global_place.odb $(call STAGE_TCL,detail_place)
	$(OPENROAD) flow/$(LEVEL)/detail_place.tcl > $(BUILD)/logs/6_place.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/6_place.log; false)

$(BUILD)/reports/timing.rpt: $(BUILD)/6_place.odb flow/report.tcl
	mkdir -p $(BUILD)/reports
	$(OPENROAD) flow/report.tcl > $(BUILD)/logs/7_report.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/7_report.log; false)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Each check is a make target of its own, and test runs them all and tallies.
CHECKS := check-bench check-lane-flow check-lane-early check-top-early check-floorplan
.PHONY: $(CHECKS)

test:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); echo "PASS $$check ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$check ($$(( $$(date +%s) - start )) s)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-bench:
	$(SIGNOFF) signoff/brc_top.toml --only lock,design,bench --out build/signoff/ci_bench

check-lane-flow:
	$(MAKE) --no-print-directory place LEVEL=brc_lane

check-lane-early: check-lane-flow
	$(SIGNOFF) signoff/brc_lane.toml --early build/brc_lane/6_place.odb --out build/signoff/ci_lane_early

check-top-early:
	$(MAKE) --no-print-directory synth LEVEL=brc_top
	$(SIGNOFF) signoff/brc_top.toml --early build/brc_top/1_synth.v --out build/signoff/ci_top_early

check-floorplan: check-lane-flow
	CHECK_DB=build/brc_lane/6_place.odb $(OPENROAD) scripts/check_floorplan.tcl
