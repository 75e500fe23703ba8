# Partition flows

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must point at OpenROAD-flow-scripts' flow folder)
endif

REPO_ROOT := $(abspath $(CURDIR)/..)
LANE_WORK ?= $(REPO_ROOT)/build/lane
LANE_CONFIG := $(CURDIR)/lane/config.mk
LANE_OBJECTS = $(LANE_WORK)/objects/asap7/lane/base
LANE_RESULTS = $(LANE_WORK)/results/asap7/lane/base
LANE_MODES = func shift

# Keep the platform's list and add DFFHQx4, which has no scan twin. The list
# must be given here, because the platform sets it after the design config.
# Scan flops stay usable, so that the resizer can size them.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Map without SLVT, which ABC otherwise gives about 30% of the cells. Timing
# repair may still swap SLVT in, up to the specification's 25%.
LANE_SYNTH_DONT_USE = $(LANE_DONT_USE) *_ASAP7_75t_SL

# Pin the thread count, so that runs repeat.
LANE_ORFS_SYNTH = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(LANE_CONFIG) \
  WORK_HOME=$(LANE_WORK) NUM_CORES=8 DONT_USE_CELLS='$(LANE_SYNTH_DONT_USE)'
LANE_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(LANE_CONFIG) \
  WORK_HOME=$(LANE_WORK) NUM_CORES=8 DONT_USE_CELLS='$(LANE_DONT_USE)'

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-eco lane-eco-run \
  lane-vars lane-check lane-ci lane-clean

# Stages
# Each stage runs again when its inputs' content or the stage before it
# changes, and is kept otherwise. The flow's own rules go by file dates, so
# every stage calls its do- targets directly.
STAGE = $(CURDIR)/common/run_stage.sh
LANE_STAMPS = $(LANE_WORK)/stamps
RTL_FILES = $(sort $(wildcard $(REPO_ROOT)/rtl/common/*.sv $(REPO_ROOT)/rtl/lane/*.sv))
# This Makefile itself is not an input: what it passes to a stage is in the
# stage's command, which is hashed, so a new stage leaves the others kept.
LANE_SETTINGS = $(LANE_CONFIG) $(STAGE) \
  $(wildcard $(CURDIR)/constraints/lane_*.sdc)

lane-synth:
	$(STAGE) $(LANE_STAMPS)/synth.stamp - $(RTL_FILES) $(LANE_SETTINGS) -- \
	  $(LANE_ORFS_SYNTH) do-yosys-canonicalize do-yosys do-1_synth

lane-floorplan: lane-synth
	$(STAGE) $(LANE_STAMPS)/floorplan.stamp $(LANE_STAMPS)/synth.stamp \
	  $(CURDIR)/lane/macros.tcl $(CURDIR)/lane/pins.tcl $(CURDIR)/lane/pdn.tcl \
	  $(CURDIR)/common/scan_swap.tcl -- $(LANE_ORFS) do-floorplan

lane-place: lane-floorplan
	$(STAGE) $(LANE_STAMPS)/place.stamp $(LANE_STAMPS)/floorplan.stamp \
	  $(CURDIR)/lane/spares.tcl $(CURDIR)/common/scan_stitch.tcl -- $(LANE_ORFS) do-place

lane-cts: lane-place
	$(STAGE) $(LANE_STAMPS)/cts.stamp $(LANE_STAMPS)/place.stamp \
	  $(CURDIR)/lane/pre_cts.tcl $(CURDIR)/lane/post_cts.tcl -- $(LANE_ORFS) do-cts

lane-route: lane-cts
	$(STAGE) $(LANE_STAMPS)/route.stamp $(LANE_STAMPS)/cts.stamp -- \
	  $(LANE_ORFS) do-route

lane-final: lane-route
	$(STAGE) $(LANE_STAMPS)/final.stamp $(LANE_STAMPS)/route.stamp -- \
	  $(LANE_ORFS) do-finish do-gds

# Repair the last slew and load misses on the routed lane, as a variant of
# its own, then write its final report and GDS. The variant's final database
# is the lane that the cluster and sign-off take.
LANE_ECO_OBJECTS = $(LANE_WORK)/objects/asap7/lane/eco
LANE_ECO_LOGS = $(LANE_WORK)/logs/asap7/lane/eco
LANE_ECO_RESULTS = $(LANE_WORK)/results/asap7/lane/eco
LANE_ECO_REPORTS = $(LANE_WORK)/reports/asap7/lane/eco

lane-eco: lane-final
	$(STAGE) $(LANE_STAMPS)/eco.stamp $(LANE_STAMPS)/final.stamp $(CURDIR)/lane/eco.tcl -- \
	  $(MAKE) -C $(CURDIR) lane-eco-run

lane-eco-run:
	$(LANE_ORFS) FLOW_VARIANT=eco vars
	mkdir -p $(LANE_ECO_LOGS) $(LANE_ECO_RESULTS) $(LANE_ECO_REPORTS)
	bash -c "set -o pipefail; . $(LANE_ECO_OBJECTS)/vars.sh && cd $(FLOW_HOME) && LANE_ECO_BASE=../base \
	  openroad -no_splash -no_init -threads 8 -exit $(CURDIR)/lane/eco.tcl 2>&1 | tee $(LANE_ECO_LOGS)/5_4_eco.log"
	$(LANE_ORFS) FLOW_VARIANT=eco do-6_report do-gds

lane-vars:
	$(LANE_ORFS) vars

# Check the placed lane: constraints, macros and supplies in every mode, then
# the floorplan and scan targets.
lane-check: lane-vars
	test -f $(LANE_RESULTS)/3_place.odb || { echo "lane-check: no placed lane, run lane-place first"; exit 1; }
	for mode in $(LANE_MODES); do \
	  bash -c ". $(LANE_OBJECTS)/vars.sh && LANE_MODE=$$mode \
	    LANE_CHECK_DB=$(LANE_RESULTS)/3_place.odb \
	    openroad -no_splash -no_init -exit $(CURDIR)/common/check_place.tcl" || exit 1; \
	done
	bash -c ". $(LANE_OBJECTS)/vars.sh && openroad -no_splash -python \
	  $(REPO_ROOT)/scripts/check_floorplan.py $(LANE_RESULTS)/3_place.odb $(LANE_OBJECTS)/vars.sh"

# Place the lane and check it
lane-ci: lane-place
	$(MAKE) lane-check

lane-clean:
	rm -rf $(LANE_WORK)
