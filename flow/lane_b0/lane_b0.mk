# Lane B0 flow

LANE_B0_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LANE_B0_ROOT := $(abspath $(LANE_B0_DIR)/../..)
LANE_B0_CONFIG := $(LANE_B0_ROOT)/flow/lane/config.mk
LANE_B0_STAGE := $(LANE_B0_ROOT)/flow/common/run_stage.sh

# Work folders
# A trial elsewhere sets LANE_B0_WORK and LANE_B0_VIEWS. The A0 lane is read
# only, and the ECO stage takes a copy of it.
LANE_B0_WORK ?= $(LANE_B0_ROOT)/build/lane_b0
LANE_B0_VIEWS ?= $(LANE_B0_WORK)/views
LANE_B0_A0 ?= $(LANE_B0_ROOT)/build/lane/results/asap7/lane/eco
LANE_B0_CORES ?= 8
LANE_B0_SOURCE ?= b0-source

LANE_B0_STAMPS = $(LANE_B0_WORK)/stamps
LANE_B0_RESULTS = $(LANE_B0_WORK)/results/asap7/lane
LANE_B0_LOGS = $(LANE_B0_WORK)/logs/asap7/lane/b0
LANE_B0_REPORTS = $(LANE_B0_WORK)/reports/asap7/lane/b0
LANE_B0_VARS = $(LANE_B0_WORK)/objects/asap7/lane/b0/vars.sh

# B0 sources in the A0 order
LANE_B0_RTL_DIR = $(LANE_B0_ROOT)/build/b0/rtl
LANE_B0_RTL = $(LANE_B0_RTL_DIR)/common/vpu_pkg.sv \
  $(filter-out %/vpu_pkg.sv,$(sort $(wildcard $(LANE_B0_RTL_DIR)/common/*.sv))) \
  $(sort $(wildcard $(LANE_B0_RTL_DIR)/lane/*.sv))

# Keep A0's cell lists from flow/Makefile
LANE_B0_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
LANE_B0_SYNTH_DONT_USE = $(LANE_B0_DONT_USE) *_ASAP7_75t_SL
LANE_B0_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(LANE_B0_CONFIG) \
  WORK_HOME=$(LANE_B0_WORK) NUM_CORES=$(LANE_B0_CORES) DONT_USE_CELLS='$(LANE_B0_DONT_USE)'

.PHONY: lane-b0-synth lane-b0-eco lane-b0-eco-run lane-b0-views lane-b0-views-run lane-b0-clean

# Synthesise the B0 RTL with the A0 settings
# Its netlist is what the patched A0 lane is proved equal to.
lane-b0-synth: $(LANE_B0_SOURCE)
	$(LANE_B0_STAGE) $(LANE_B0_STAMPS)/synth.stamp - $(LANE_B0_RTL) $(LANE_B0_CONFIG) $(LANE_B0_STAGE) -- \
	  $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(LANE_B0_CONFIG) WORK_HOME=$(LANE_B0_WORK) FLOW_VARIANT=synth \
	  NUM_CORES=$(LANE_B0_CORES) DONT_USE_CELLS='$(LANE_B0_SYNTH_DONT_USE)' VERILOG_FILES='$(LANE_B0_RTL)' \
	  do-yosys-canonicalize do-yosys

# Patch the routed A0 lane on its spares, then report and stream it
# The patch drops the touched nets' wires, a scratch session routes them
# with every other net held, and the splice puts their wiring back into the
# patched database, which the final report and GDS of the variant take. The
# scratch routing starts from the M2 pads of A0's pin vias, so only pins that
# A0 left open get new vias on M1. The stage's database is the B0 lane master.
LANE_B0_RUN = bash -c "set -o pipefail; . $(LANE_B0_VARS) && cd $(FLOW_HOME) && LANE_B0_BASE=../a0

lane-b0-eco: lane-b0-synth
	$(LANE_B0_STAGE) $(LANE_B0_STAMPS)/eco.stamp - $(LANE_B0_A0)/6_final.odb $(LANE_B0_A0)/6_final.spef \
	  $(LANE_B0_A0)/6_1_fill.sdc $(LANE_B0_DIR)/eco.tcl $(LANE_B0_DIR)/route_held.py $(LANE_B0_DIR)/splice.py \
	  $(LANE_B0_CONFIG) -- \
	  $(MAKE) -f $(LANE_B0_DIR)/lane_b0.mk lane-b0-eco-run LANE_B0_WORK=$(LANE_B0_WORK) \
	  LANE_B0_A0=$(LANE_B0_A0) LANE_B0_CORES=$(LANE_B0_CORES)

lane-b0-eco-run:
	rm -rf $(LANE_B0_RESULTS)/b0 $(LANE_B0_LOGS) $(LANE_B0_REPORTS)
	mkdir -p $(LANE_B0_RESULTS)/a0 $(LANE_B0_RESULTS)/b0 $(LANE_B0_LOGS) $(LANE_B0_REPORTS)
	cp $(LANE_B0_A0)/6_final.odb $(LANE_B0_A0)/6_final.spef $(LANE_B0_RESULTS)/a0/
	cp $(LANE_B0_A0)/6_1_fill.sdc $(LANE_B0_RESULTS)/a0/6_final.sdc
	$(LANE_B0_ORFS) FLOW_VARIANT=b0 vars
	$(LANE_B0_RUN) openroad -no_splash -no_init -threads $(LANE_B0_CORES) -exit $(LANE_B0_DIR)/eco.tcl 2>&1 \
	  | tee $(LANE_B0_LOGS)/5_4_eco.log"
	$(LANE_B0_RUN) ROUTE_HELD_THREADS=$(LANE_B0_CORES) openroad -no_splash -no_init -threads $(LANE_B0_CORES) -python -exit $(LANE_B0_DIR)/route_held.py 2>&1 \
	  | tee $(LANE_B0_LOGS)/5_5_route_held.log"
	$(LANE_B0_RUN) openroad -no_splash -no_init -threads $(LANE_B0_CORES) -python -exit $(LANE_B0_DIR)/splice.py 2>&1 \
	  | tee $(LANE_B0_LOGS)/5_6_splice.log"
	cp $(LANE_B0_RESULTS)/a0/6_final.sdc $(LANE_B0_RESULTS)/b0/6_1_fill.sdc
	$(LANE_B0_ORFS) FLOW_VARIANT=b0 do-6_report do-gds

# Write the B0 lane views, one corner a session
LANE_B0_VIEWS_SDC = $(LANE_B0_ROOT)/flow/constraints/lane_func.sdc

lane-b0-views: lane-b0-eco
	$(LANE_B0_STAGE) $(LANE_B0_STAMPS)/views.stamp $(LANE_B0_STAMPS)/eco.stamp $(LANE_B0_VIEWS_SDC) \
	  $(LANE_B0_ROOT)/flow/lane/write_views.tcl -- \
	  $(MAKE) -f $(LANE_B0_DIR)/lane_b0.mk lane-b0-views-run LANE_B0_WORK=$(LANE_B0_WORK) \
	  LANE_B0_VIEWS=$(LANE_B0_VIEWS) LANE_B0_CORES=$(LANE_B0_CORES)

lane-b0-views-run:
	for corner in slow fast typical; do \
	  bash -c ". $(LANE_B0_VARS) && LANE_VIEWS_CORNER=$$corner LANE_VIEWS_DIR=$(LANE_B0_VIEWS) \
	    LANE_VIEWS_DB=$(LANE_B0_RESULTS)/b0/6_final.odb LANE_VIEWS_SDC=$(LANE_B0_VIEWS_SDC) \
	    openroad -no_splash -no_init -threads $(LANE_B0_CORES) -exit $(LANE_B0_ROOT)/flow/lane/write_views.tcl" \
	    || exit 1; \
	done

lane-b0-clean:
	rm -rf $(LANE_B0_WORK)
