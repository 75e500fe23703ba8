# Cluster B0 flow

CLUSTER_B0_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CLUSTER_B0_ROOT := $(abspath $(CLUSTER_B0_DIR)/../..)
CLUSTER_B0_CONFIG := $(CLUSTER_B0_ROOT)/flow/cluster/config.mk
CLUSTER_B0_STAGE := $(CLUSTER_B0_ROOT)/flow/common/run_stage.sh
CLUSTER_B0_LANE_FLOW := $(CLUSTER_B0_ROOT)/flow/lane_b0

# Work folders
# A trial elsewhere sets CLUSTER_B0_WORK and CLUSTER_B0_A0. The A0 cluster is
# read only, and the ECO stage takes a copy of it.
CLUSTER_B0_WORK ?= $(CLUSTER_B0_ROOT)/build/cluster_b0
CLUSTER_B0_A0 ?= $(CLUSTER_B0_ROOT)/build/cluster/results/asap7/cluster/eco
CLUSTER_B0_LANE_VIEWS ?= $(CLUSTER_B0_ROOT)/build/lane_b0/views
CLUSTER_B0_LANE_GDS ?= $(CLUSTER_B0_ROOT)/build/lane_b0/results/asap7/lane/b0/6_final.gds
CLUSTER_B0_CORES ?= 8

# Detailed routing of the touched nets stops after pass
# CLUSTER_B0_ROUTE_ITERATIONS, counted from 0. On cluster-route-5 the
# markers beside the held A0 wires stopped falling after the fifth pass, and
# each stubborn-tile pass after it took over 15 minutes on 2 cores.
CLUSTER_B0_ROUTE_ITERATIONS ?= 5

# Route the touched nets again, at most CLUSTER_B0_ROUTE_ROUNDS times, with
# the short nets beside each scratch marker freed and the supply stack under
# each supply marker dropped, and splice the round with the fewest markers.
# Each round's splice is checked by the router's own check against A0's,
# since the scratch session sees nothing between a landing and a held wire.
# Until the held wires were FIXED nets (run cluster-b0-eco-7) the router
# checked no corner spacing against them, and the splice of run
# cluster-b0-eco-5 kept 19 such misses. With CLUSTER_B0_KEEPOUTS at 1, each
# marker found only in the splice becomes a keep-out for the touched nets in
# the next round. Run cluster-b0-eco-6 left shorts with it, but since the new
# access vias lie inside their pins (run b0-pads-1) the first round's splice
# leaves markers beside a held net too long to free, which only keep-outs
# move the touched nets from.
CLUSTER_B0_ROUTE_ROUNDS ?= 4
CLUSTER_B0_KEEPOUTS ?= 1
CLUSTER_B0_SOURCE ?= b0-source

# Build the B0 lane master first, unless a trial names its views
CLUSTER_B0_LANE ?= lane-b0-views

CLUSTER_B0_STAMPS = $(CLUSTER_B0_WORK)/stamps
CLUSTER_B0_RESULTS = $(CLUSTER_B0_WORK)/results/asap7/cluster
CLUSTER_B0_LOGS = $(CLUSTER_B0_WORK)/logs/asap7/cluster/b0
CLUSTER_B0_REPORTS = $(CLUSTER_B0_WORK)/reports/asap7/cluster/b0
CLUSTER_B0_VARS = $(CLUSTER_B0_WORK)/objects/asap7/cluster/b0/vars.sh

# B0 sources in the A0 order
# The lanes stay black boxes, so only the common and cluster sources count.
CLUSTER_B0_RTL_DIR = $(CLUSTER_B0_ROOT)/build/b0/rtl
CLUSTER_B0_RTL = $(CLUSTER_B0_RTL_DIR)/common/vpu_pkg.sv \
  $(filter-out %/vpu_pkg.sv,$(sort $(wildcard $(CLUSTER_B0_RTL_DIR)/common/*.sv))) \
  $(sort $(wildcard $(CLUSTER_B0_RTL_DIR)/cluster/*.sv))

# Keep A0's cell lists from flow/cluster/Makefile
CLUSTER_B0_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
CLUSTER_B0_SYNTH_DONT_USE = $(CLUSTER_B0_DONT_USE) *_ASAP7_75t_SL
CLUSTER_B0_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CLUSTER_B0_CONFIG) \
  WORK_HOME=$(CLUSTER_B0_WORK) NUM_CORES=$(CLUSTER_B0_CORES) DONT_USE_CELLS='$(CLUSTER_B0_DONT_USE)' \
  LANE_VIEWS=$(CLUSTER_B0_LANE_VIEWS) LANE_GDS=$(CLUSTER_B0_LANE_GDS)

.PHONY: cluster-b0-synth cluster-b0-eco cluster-b0-eco-run cluster-b0-clean

# Synthesise the B0 RTL with the A0 settings
# Its netlist is what the patched A0 cluster is proved equal to.
cluster-b0-synth: $(CLUSTER_B0_SOURCE) $(CLUSTER_B0_LANE)
	$(CLUSTER_B0_STAGE) $(CLUSTER_B0_STAMPS)/synth.stamp - $(CLUSTER_B0_RTL) $(CLUSTER_B0_CONFIG) \
	  $(CLUSTER_B0_LANE_VIEWS)/vpu_lane_slow.lib $(CLUSTER_B0_STAGE) -- \
	  $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CLUSTER_B0_CONFIG) WORK_HOME=$(CLUSTER_B0_WORK) FLOW_VARIANT=synth \
	  NUM_CORES=$(CLUSTER_B0_CORES) DONT_USE_CELLS='$(CLUSTER_B0_SYNTH_DONT_USE)' VERILOG_FILES='$(CLUSTER_B0_RTL)' \
	  LANE_VIEWS=$(CLUSTER_B0_LANE_VIEWS) LANE_GDS=$(CLUSTER_B0_LANE_GDS) \
	  do-yosys-canonicalize do-yosys

# Patch the routed A0 cluster on its spares, then report and stream it
# eco.tcl connects the spares and drops the touched nets' wires, and the
# lane's route_held.py and splice.py route those nets with every other net
# held and put their wiring back. splice.py reads the A0 folder from
# LANE_B0_BASE. The stage's database is the B0 cluster.
CLUSTER_B0_RUN = bash -c "set -o pipefail; . $(CLUSTER_B0_VARS) && cd $(FLOW_HOME) && \
  CLUSTER_B0_BASE=../a0 LANE_B0_BASE=../a0

cluster-b0-eco: cluster-b0-synth
	$(CLUSTER_B0_STAGE) $(CLUSTER_B0_STAMPS)/eco.stamp - $(CLUSTER_B0_A0)/6_final.odb $(CLUSTER_B0_A0)/6_final.spef \
	  $(CLUSTER_B0_A0)/6_final.sdc $(CLUSTER_B0_DIR)/eco.tcl $(CLUSTER_B0_LANE_FLOW)/route_held.py \
	  $(CLUSTER_B0_DIR)/route_rounds.sh $(CLUSTER_B0_DIR)/free_nets.tcl $(CLUSTER_B0_ROOT)/flow/common/route_markers.tcl \
	  $(CLUSTER_B0_DIR)/check_routing.tcl $(CLUSTER_B0_DIR)/new_markers.py \
	  $(CLUSTER_B0_LANE_FLOW)/splice.py $(CLUSTER_B0_CONFIG) $(CLUSTER_B0_LANE_VIEWS)/vpu_lane.lef \
	  $(CLUSTER_B0_LANE_GDS) -- \
	  $(MAKE) -f $(CLUSTER_B0_DIR)/cluster_b0.mk cluster-b0-eco-run CLUSTER_B0_WORK=$(CLUSTER_B0_WORK) \
	  CLUSTER_B0_A0=$(CLUSTER_B0_A0) CLUSTER_B0_CORES=$(CLUSTER_B0_CORES) \
	  CLUSTER_B0_ROUTE_ITERATIONS=$(CLUSTER_B0_ROUTE_ITERATIONS) CLUSTER_B0_ROUTE_ROUNDS=$(CLUSTER_B0_ROUTE_ROUNDS) \
	  CLUSTER_B0_KEEPOUTS=$(CLUSTER_B0_KEEPOUTS) \
	  CLUSTER_B0_LANE_VIEWS=$(CLUSTER_B0_LANE_VIEWS) CLUSTER_B0_LANE_GDS=$(CLUSTER_B0_LANE_GDS)

cluster-b0-eco-run:
	rm -rf $(CLUSTER_B0_RESULTS)/b0 $(CLUSTER_B0_LOGS) $(CLUSTER_B0_REPORTS)
	mkdir -p $(CLUSTER_B0_RESULTS)/a0 $(CLUSTER_B0_RESULTS)/b0 $(CLUSTER_B0_LOGS) $(CLUSTER_B0_REPORTS)
	cp $(CLUSTER_B0_A0)/6_final.odb $(CLUSTER_B0_A0)/6_final.spef $(CLUSTER_B0_A0)/6_final.sdc $(CLUSTER_B0_RESULTS)/a0/
	$(CLUSTER_B0_ORFS) FLOW_VARIANT=b0 DETAILED_ROUTE_END_ITERATION=$(CLUSTER_B0_ROUTE_ITERATIONS) vars
	$(CLUSTER_B0_RUN) openroad -no_splash -no_init -threads $(CLUSTER_B0_CORES) -exit $(CLUSTER_B0_DIR)/eco.tcl 2>&1 \
	  | tee $(CLUSTER_B0_LOGS)/5_4_eco.log"
	$(CLUSTER_B0_RUN) $(CLUSTER_B0_DIR)/route_rounds.sh $(CLUSTER_B0_ROUTE_ROUNDS) $(CLUSTER_B0_CORES) \
	  $(CLUSTER_B0_LANE_FLOW) $(CLUSTER_B0_KEEPOUTS)"
	$(CLUSTER_B0_RUN) openroad -no_splash -no_init -threads $(CLUSTER_B0_CORES) -python -exit \
	  $(CLUSTER_B0_LANE_FLOW)/splice.py 2>&1 | tee $(CLUSTER_B0_LOGS)/5_6_splice.log"
	cp $(CLUSTER_B0_RESULTS)/a0/6_final.sdc $(CLUSTER_B0_RESULTS)/b0/6_1_fill.sdc
	$(CLUSTER_B0_ORFS) FLOW_VARIANT=b0 do-6_report do-gds
	cp $(CLUSTER_B0_RESULTS)/b0/6_1_fill.sdc $(CLUSTER_B0_RESULTS)/b0/6_final.sdc

cluster-b0-clean:
	rm -rf $(CLUSTER_B0_WORK)
