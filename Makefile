# ==============================================================================
# Makefile              Encoder build from RTL to GDS, views and checks
# ==============================================================================

LEVEL      ?= brc_lane
# Threads, pinned per level so that runs repeat: the top routes beside no
# other level's run.
NUM_CORES  := $(if $(filter brc_top,$(LEVEL)),12,8)
FLOW_HOME  ?= /opt/orfs/flow

BUILD      := build/$(LEVEL)
LANE       := build/brc_lane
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

SDC        := $(sort $(wildcard constraints/$(LEVEL)/*.sdc))

# The lane views that the top is placed against, written from this database
LANE_VIEWS := $(LANE)/brc_lane.lef $(LANE)/brc_lane_SS.lib $(LANE)/brc_lane_TT.lib $(LANE)/brc_lane_FF.lib
VIEW_SOURCE := final

.PHONY: all synth floorplan global_place place cts route final views test signoff FORCE
.DELETE_ON_ERROR:

all: final

# ------------------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------------------

# The checkout is laid anew for every session while build/ persists, so file
# dates say nothing. Each stage depends on a stamp holding the hashes of its
# input files and the flow settings, rewritten only when they change.
STAMPS     := $(BUILD)/stamps
TOOLS      := $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)
SETTINGS   := NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) DONT_USE=$(DONT_USE) TOOLS=$(TOOLS)

$(STAMPS)/%: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL) $*: inputs changed"; fi

# Stages read the mode files, not the views' constraints
FLOW_SDC   := $(filter-out %/views.sdc,$(SDC))
STAGE_INPUTS = flow/session.tcl flow/$(LEVEL)/settings.tcl flow/$(LEVEL)/$(1).tcl $(FLOW_SDC)

# An OpenROAD stage: flow/LEVEL/SCRIPT.tcl, logged under the database's name
define run_stage
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/$(LEVEL)/$(1).tcl > $(BUILD)/logs/$(2).log 2>&1 \
	  || (tail -20 $(BUILD)/logs/$(2).log; false)
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# ORFS decides by dates as well, so its work folder is cleared first.
ORFS_MAKE   = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(LEVEL)/config.mk) \
                WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

synth: $(BUILD)/1_synth.v $(if $(filter brc_lane,$(LEVEL)),$(BUILD)/1_synth.odb)

# The level's RTL as its config.mk lists it, asked of ORFS only when the
# synthesis stamp is made
LEVEL_RTL = $(patsubst $(CURDIR)/%,%,$(filter-out VERILOG_FILES:,$(shell MAKEFLAGS= $(ORFS_MAKE) -s print-VERILOG_FILES)))

.SECONDEXPANSION:
$(STAMPS)/synth: $$(LEVEL_RTL) $(FLOW_SDC) flow/synth.tcl flow/$(LEVEL)/config.mk

$(BUILD)/1_synth.v: $(STAMPS)/synth
	rm -rf $(ORFS_WORK)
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

# The lane starts from ORFS's database. The top links its netlist against the
# lane's abstract, so it waits for the lane's views.
ifeq ($(LEVEL),brc_top)
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(LANE_VIEWS)
else
FLOORPLAN_INPUTS := $(BUILD)/1_synth.odb
endif

floorplan: $(BUILD)/4_taps.odb

$(STAMPS)/floorplan: $(call STAGE_INPUTS,floorplan)
$(BUILD)/2_floorplan.odb: $(FLOORPLAN_INPUTS) $(STAMPS)/floorplan
	$(call run_stage,floorplan,2_floorplan)

$(STAMPS)/scan_swap: $(call STAGE_INPUTS,scan_swap) flow/scan.tcl
$(BUILD)/2_1_scan_swap.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/scan_swap
	$(call run_stage,scan_swap,2_1_scan_swap)

$(STAMPS)/grid: $(call STAGE_INPUTS,grid)
$(BUILD)/3_grid.odb: $(BUILD)/2_1_scan_swap.odb $(STAMPS)/grid
	$(call run_stage,grid,3_grid)

$(STAMPS)/taps: $(call STAGE_INPUTS,taps)
$(BUILD)/4_taps.odb: $(BUILD)/3_grid.odb $(STAMPS)/taps
	$(call run_stage,taps,4_taps)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

global_place: $(BUILD)/5_global_place.odb

place: $(BUILD)/6_place.odb $(BUILD)/reports/timing.rpt $(if $(filter brc_top,$(LEVEL)),placed-top)

$(STAMPS)/global_place: $(call STAGE_INPUTS,global_place)
$(BUILD)/5_global_place.odb: $(BUILD)/4_taps.odb $(STAMPS)/global_place
	$(call run_stage,global_place,5_global_place)

$(STAMPS)/scan_stitch: $(call STAGE_INPUTS,scan_stitch) flow/scan.tcl
$(BUILD)/5_1_scan_stitch.odb: $(BUILD)/5_global_place.odb $(STAMPS)/scan_stitch
	$(call run_stage,scan_stitch,5_1_scan_stitch)

$(STAMPS)/repair_design: $(call STAGE_INPUTS,repair_design)
$(BUILD)/6_1_repair_design.odb: $(BUILD)/5_1_scan_stitch.odb $(STAMPS)/repair_design
	$(call run_stage,repair_design,6_1_repair_design)

$(STAMPS)/repair_timing: $(call STAGE_INPUTS,repair_timing)
$(BUILD)/6_place.odb: $(BUILD)/6_1_repair_design.odb $(STAMPS)/repair_timing
	$(call run_stage,repair_timing,6_place)

# The top's own targets, which sign-off does not measure, are checked on
# every placement.
.PHONY: placed-top
placed-top: $(BUILD)/6_place.odb
	$(OPENROAD) scripts/check_top.tcl

$(STAMPS)/report: flow/session.tcl flow/$(LEVEL)/settings.tcl flow/report.tcl $(FLOW_SDC)
$(BUILD)/reports/timing.rpt: $(BUILD)/6_place.odb $(STAMPS)/report
	mkdir -p $(BUILD)/reports
	$(OPENROAD) flow/report.tcl > $(BUILD)/logs/7_report.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/7_report.log; false)

# ------------------------------------------------------------------------------
# Clock tree, routing, ECO and GDS
# ------------------------------------------------------------------------------

cts:   $(BUILD)/7_cts.odb
route: $(BUILD)/9_detail_route.odb
final: $(BUILD)/final.gds

# The top's tree stage repairs hold in sessions of one mode and corner each.
$(STAMPS)/cts: $(call STAGE_INPUTS,cts) $(if $(filter brc_top,$(LEVEL)),flow/routed.tcl flow/routed_timing.tcl flow/hold_session.tcl)
$(BUILD)/7_cts.odb: $(BUILD)/6_place.odb $(STAMPS)/cts
	$(call run_stage,cts,7_cts)

$(STAMPS)/global_route: $(call STAGE_INPUTS,global_route) $(if $(filter brc_top,$(LEVEL)),flow/routed.tcl flow/hold_session.tcl) \
  flow/clock_leaves.tcl
$(BUILD)/8_global_route.odb: $(BUILD)/7_cts.odb $(STAMPS)/global_route
	$(call run_stage,global_route,8_global_route)

$(STAMPS)/detail_route: $(call STAGE_INPUTS,detail_route)
$(BUILD)/9_detail_route.odb: $(BUILD)/8_global_route.odb $(STAMPS)/detail_route
	$(call run_stage,detail_route,9_detail_route)

$(STAMPS)/eco: $(call STAGE_INPUTS,eco) flow/routed.tcl flow/extract.tcl flow/routed_timing.tcl flow/hold_session.tcl \
  $(if $(filter brc_top,$(LEVEL)),flow/brc_top/eco_session.tcl)
$(BUILD)/10_eco.odb: $(BUILD)/9_detail_route.odb $(STAMPS)/eco
	$(call run_stage,eco,10_eco)

$(STAMPS)/finish: $(call STAGE_INPUTS,finish) flow/routed.tcl flow/extract.tcl
$(BUILD)/final.odb: $(BUILD)/10_eco.odb $(STAMPS)/finish
	$(call run_stage,finish,final)

# The top's stream takes the lane's cell from the lane's own GDS.
$(STAMPS)/stream: flow/stream_gds.sh
STREAM_BLOCKS := $(if $(filter brc_top,$(LEVEL)),$(LANE)/brc_lane.lef $(LANE)/final.gds)

$(BUILD)/final.gds: $(BUILD)/final.odb $(STAMPS)/stream $(STREAM_BLOCKS)
	bash flow/stream_gds.sh $(LEVEL) $(BUILD)/final.def $@ $(STREAM_BLOCKS) > $(BUILD)/logs/11_stream.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/11_stream.log; false)

ifeq ($(LEVEL),brc_top)
$(LANE)/final.gds: FORCE
	$(MAKE) --no-print-directory final LEVEL=brc_lane
endif

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Every view comes from the level's final database. Each Liberty corner and
# each mode's SDC is written in an OpenROAD session of its own, so a timing
# view sees only its own corner.
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
VIEW_FILES   := $(BUILD)/final.gds $(BUILD)/$(LEVEL).lef $(BUILD)/final.v \
                $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(LEVEL)_$(corner).lib $(BUILD)/$(LEVEL)_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),$(BUILD)/$(LEVEL)_$(mode).sdc)

views: $(VIEW_FILES)

# The finish stage writes the netlist and parasitics beside its database.
$(BUILD)/$(VIEW_SOURCE).v $(BUILD)/$(VIEW_SOURCE).spef: $(BUILD)/$(VIEW_SOURCE).odb ;

# The abstract reads no constraints. The timing views read views.sdc and the
# files that it shares with the modes, but neither mode file nor the drivers.
VIEW_SCRIPTS := flow/session.tcl flow/$(LEVEL)/settings.tcl flow/$(LEVEL)/views.tcl
$(STAMPS)/view_lef: $(VIEW_SCRIPTS)
$(STAMPS)/view_lib: $(VIEW_SCRIPTS) $(filter-out %/func.sdc %/shift.sdc %/drive.sdc,$(SDC))
$(STAMPS)/view_sdc: $(VIEW_SCRIPTS) $(FLOW_SDC)

# The top times its lanes through the lane's view of the same corner, and
# writes its mode SDC with the slow corner loaded.
ifeq ($(LEVEL),brc_top)
VIEW_LANE_LIB := $(LANE)/brc_lane_%.lib
MODE_LANE_LIB := $(LANE)/brc_lane_SS.lib
endif

define run_view
	@mkdir -p $(BUILD)/logs
	VIEW=$(1) VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD) flow/$(LEVEL)/views.tcl > $(BUILD)/logs/12_view_$(1).log 2>&1 \
	  || (tail -20 $(BUILD)/logs/12_view_$(1).log; false)
endef

$(BUILD)/$(LEVEL).lef: $(BUILD)/$(VIEW_SOURCE).odb $(STAMPS)/view_lef
	$(call run_view,lef)

$(BUILD)/$(LEVEL)_%.lib: $(BUILD)/$(VIEW_SOURCE).odb $(BUILD)/$(VIEW_SOURCE).spef $(STAMPS)/view_lib $(VIEW_LANE_LIB)
	$(call run_view,$*)

$(BUILD)/$(LEVEL)_%.sdc: $(BUILD)/$(VIEW_SOURCE).odb $(BUILD)/$(VIEW_SOURCE).spef $(STAMPS)/view_sdc $(MODE_LANE_LIB)
	$(call run_view,$*)

# The platform has one set of extraction rules, so the finish stage's single
# extraction serves every corner and is handed off under each corner's name.
$(BUILD)/$(LEVEL)_%.spef: $(BUILD)/$(VIEW_SOURCE).spef
	cp $< $@

# The top's floorplan needs the lane's abstract and Liberty, not its other views.
ifeq ($(LEVEL),brc_top)
$(LANE_VIEWS) &: FORCE
	$(MAKE) --no-print-directory LEVEL=brc_lane $(LANE_VIEWS)
endif

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Each check is a make target of its own, and test runs them all and tallies.
# Placing the top takes the lane through timing repair and views first, which
# is more than the time that CI has, so CI holds the top on its netlist.
CHECKS := check-sram-views check-bench check-lane-flow check-lane-early check-floorplan check-top-early
.PHONY: $(CHECKS) check-top check-top-placed-early sram-views

define tally
	@passed=0; failed=0; \
	for check in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); echo "PASS $$check ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$check ($$(( $$(date +%s) - start )) s)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

test:
	$(call tally,$(CHECKS))

# Each SRAM's Liberty view for sign-off: the platform's view without its power
# groups, so that the limits' power.macro_mw, which holds the specification's
# figure, is the macro's whole power in power and IR analysis. Written at build
# time, never committed; an unchanged view is not rewritten.
SRAM_MACROS := fakeram_256x64 fakeram7_64x256 fakeram7_2048x39
sram-views:
	@for macro in $(SRAM_MACROS); do \
	  python3 scripts/sram_view.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$macro.lib \
	    build/sram_views/$$macro.lib || exit 1; \
	done

# The generator must refuse a view with no power to remove and one whose
# timing group would change; each input names the refusal it must give.
SRAM_VIEW_FAULTS := no_power:no-power-group-or-attribute-to-remove \
                    power_in_timing:a-timing-group-would-change
check-sram-views: sram-views
	@mkdir -p build/sram_views/faults
	@for fault in $(SRAM_VIEW_FAULTS); do \
	  input=tests/sram_view/$${fault%%:*}.lib; says=$$(echo $${fault#*:} | tr - ' '); \
	  log=build/sram_views/faults/$${fault%%:*}.log; \
	  if python3 scripts/sram_view.py $$input build/sram_views/faults/$${fault%%:*}.lib > $$log 2>&1; then \
	    echo "$$input: accepted, but must be refused ($$says)"; exit 1; \
	  fi; \
	  if ! grep -q "$$says" $$log; then \
	    echo "$$input: refused, but not with '$$says':"; cat $$log; exit 1; \
	  fi; \
	  if [ -e build/sram_views/faults/$${fault%%:*}.lib ]; then \
	    echo "$$input: refused, but a view was written"; exit 1; \
	  fi; \
	  echo "$$input: refused: $$(cat $$log)"; \
	done

check-bench: sram-views
	$(SIGNOFF) signoff/brc_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_bench

check-lane-flow:
	$(MAKE) --no-print-directory place LEVEL=brc_lane

check-lane-early: check-lane-flow sram-views
	$(SIGNOFF) signoff/brc_lane.toml --early build/brc_lane/6_place.odb --out build/signoff/ci_lane_early

check-floorplan: check-lane-flow
	CHECK_DB=build/brc_lane/6_place.odb $(OPENROAD) scripts/check_floorplan.tcl

check-top-early: sram-views
	$(MAKE) --no-print-directory synth LEVEL=brc_top
	$(SIGNOFF) signoff/brc_top.toml --early build/brc_top/1_synth.v --out build/signoff/ci_top_early

check-top:
	$(MAKE) --no-print-directory place LEVEL=brc_top

check-top-placed-early: check-top sram-views
	$(SIGNOFF) signoff/brc_top.toml --early build/brc_top/6_place.odb --out build/signoff/top_placed_early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every level is built to GDS and judged in full, the lane first because the
# top's run asks for the lane's verdict on the same GDS. A level passes only
# on SIGNOFF PASS; OPEN still lists its misses in signoff/pending.
# scripts/signoff_all.sh builds each level once and runs the checks side by
# side as their inputs are ready; SIGNOFF_RELEASE=1 judges with the release
# bars. Each check below also runs alone, building what it needs first.
SIGNOFF_CHECKS := signoff-lane signoff-top flat-timing scan-flush-lane scan-flush-top \
                  layout-lane layout-top top-ir xcheck reset-sweep
.PHONY: $(SIGNOFF_CHECKS) signoff-serial

signoff:
	bash scripts/signoff_all.sh

signoff-serial:
	$(call tally,$(SIGNOFF_CHECKS))

print-%:
	@echo $($*)

# BUILT=1 takes the levels' results as they stand: scripts/signoff_all.sh
# builds them before any check starts, so that no two make runs weigh the
# same stamps at once.
build_level = $(if $(BUILT),@true,$(MAKE) --no-print-directory final LEVEL=$(1))
SIGNOFF_JOBS  ?= $(NUM_CORES)
SIGNOFF_FLAGS := $(if $(filter 1,$(SIGNOFF_RELEASE)),--release)

define judge
	$(call build_level,$(1))
	$(if $(BUILT),,$(if $(filter brc_lane,$(1)),$(MAKE) --no-print-directory views LEVEL=brc_lane))
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/$(1).toml > build/signoff/$(1).log 2>&1 || true
	tail -3 build/signoff/$(1).log
	python3 -c "import json, sys; sys.exit(json.load(open('build/signoff/$(1)/report.json'))['verdict'] != 'PASS')"
endef

signoff-lane: sram-views
	@mkdir -p build/signoff
	$(call judge,brc_lane)

signoff-top: sram-views
	@mkdir -p build/signoff
	$(call judge,brc_top)

# Flat timing and the clock tree across both levels, from the netlists and
# parasitics of the two sign-off runs
flat-timing:
	FLAT_JOBS=$(or $(FLAT_JOBS),1) bash scripts/flat_timing.sh build/signoff/brc_top build/signoff/brc_lane

# Layout targets that sign-off does not measure
layout-lane:
	$(call build_level,brc_lane)
	CHECK_DB=build/brc_lane/final.odb $(OPENROAD) scripts/check_floorplan.tcl

layout-top:
	$(call build_level,brc_top)
	CHECK_DB=build/brc_top/final.odb CHECK_LANE_DB=build/brc_lane/final.odb $(OPENROAD) scripts/check_top.tcl

# Shift through every chain of the final netlists
scan-flush-lane:
	$(call build_level,brc_lane)
	bash scripts/scan_flush.sh brc_lane

scan-flush-top:
	$(call build_level,brc_top)
	bash scripts/scan_flush.sh brc_top

# The top's drop with each lane's current drawn at its pin crossings, which
# sign-off draws at one column of points in the middle of each lane
top-ir:
	$(call build_level,brc_top)
	TOP_IR_DB=build/brc_top/final.odb TOP_IR_SPEF=build/brc_top/final.spef TOP_IR_DIR=build/top_ir \
	  $(OPENROAD) scripts/top_ir.tcl

# No control output unknown after reset, in four-state simulation
xcheck:
	bash scripts/xcheck.sh

# Resets in every cycle of the register copies, which the sign-off bench
# only samples
reset-sweep:
	bash scripts/reset_sweep.sh

# The lane's slack per port group under its own budgets, for the rebudget
.PHONY: lane-port-slack
lane-port-slack:
	$(MAKE) --no-print-directory final LEVEL=brc_lane
	BUILD_DIR=build/brc_lane $(OPENROAD) scripts/lane_port_slack.tcl

# The top's slack per port group under the SoC's budgets, for the
# integration notes' port-budget table: SS and FF, each in a session of its
# own
.PHONY: top-port-slack
top-port-slack:
	$(call build_level,brc_top)
	mkdir -p build/port_slack
	for corner in SS FF; do \
	  PORT_SLACK_CORNER=$$corner BUILD_DIR=build/brc_top $(OPENROAD) scripts/top_port_slack.tcl \
	    > build/port_slack/$$corner.log 2>&1 || { tail -5 build/port_slack/$$corner.log; exit 1; }; \
	  sed -n '/^top port slack/,$$p' build/port_slack/$$corner.log; \
	done
