# quoin-vpu build and checks

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp

SHELL := /bin/bash
BUILD := build
SIGNOFF_CORES ?= 4

.PHONY: check test-model test-unit test-unit-b0 function-lane function-cluster b0-source b0-on-a0-source \
  function-lane-b0 function-cluster-b0 function-lane-b0-on-a0 function-cluster-b0-on-a0 signoff-b0-function \
  lane-place lane-check cluster-place early-lane early-cluster \
  model cases lane-final lane-views cluster-route cluster-final signoff lane-signoff-status signoff-lane \
  signoff-cluster project-checks four-state scan-lane scan-cluster test-scan targets-lane targets-cluster \
  flat-timing test-scripts pictures signoff-lane-b0 signoff-cluster-b0 lane-b0-signoff-status cluster-signoff-status \
  cluster-b0-signoff-status project-checks-status project-b0-checks-status project-b0-checks flat-timing-b0 layers-lane-b0 layers-cluster-b0 handoff handoff-cluster handoff-cluster-views handoff-lane handoff-lane-views \
  handoff-cluster-b0 handoff-cluster-b0-views handoff-lane-b0 handoff-lane-b0-views handoff-cluster-write \
  handoff-cluster-large handoff-lane-write handoff-lane-large clean

# Run what CI runs
check: test-model test-unit test-unit-b0 function-lane function-cluster lane-check test-scan test-scripts \
  early-lane early-cluster
	@echo "check: all stages passed"

# Test the reference model and the generated cases
test-model:
	python3 -m pytest -q tests/test_model.py

# Run the unit benches at each revision
test-unit:
	python3 scripts/run_unit_benches.py --revision A0

test-unit-b0: b0-source
	python3 scripts/run_unit_benches.py --revision B0

# Run the benches and mutants through sign-off
function-lane:
	signoff run signoff/lane.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/lane-function

function-cluster:
	signoff run signoff/cluster.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/cluster-function

# Copy the frozen sources and apply the B0 patches
# build/b0 takes both patches and holds the B0 design and benches. build/b0-on-a0
# takes the bench patch alone, so that the B0 benches run on the A0 RTL. Each
# copy is made again when a patch, the script or a frozen source changes.
STAGE = flow/common/run_stage.sh
ECO_SOURCES = $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.sv tests/unit/*.sv))
B0_PATCHES = eco/b0/rtl.patch eco/b0/bench.patch

b0-source:
	@$(STAGE) $(BUILD)/b0/b0-source.stamp - $(ECO_SOURCES) scripts/apply_eco.sh $(B0_PATCHES) -- \
	  scripts/apply_eco.sh $(BUILD)/b0 $(B0_PATCHES)

b0-on-a0-source:
	@$(STAGE) $(BUILD)/b0-on-a0/b0-on-a0-source.stamp - $(ECO_SOURCES) scripts/apply_eco.sh eco/b0/bench.patch -- \
	  scripts/apply_eco.sh $(BUILD)/b0-on-a0 eco/b0/bench.patch

# Run the B0 benches and mutants on the patched copy, outside CI. On one core
# the lane takes about 8 minutes and the cluster about 47.
function-lane-b0: b0-source
	signoff run signoff/lane_b0.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/lane_b0-function

function-cluster-b0: b0-source
	signoff run signoff/cluster_b0.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/cluster_b0-function

# Show that the new B0 runs fail on A0
# The designs are the B0 ones with the copy swapped for build/b0-on-a0. Sign-off
# fails there, and the target passes only when the report fails the listed runs
# and no other item.
B0_ON_A0 = $(BUILD)/b0-on-a0

function-lane-b0-on-a0: b0-on-a0-source
	sed 's|build/b0/|$(B0_ON_A0)/|' designs/lane_b0.json > $(B0_ON_A0)/lane_b0_on_a0.json
	sed -e 's|build/b0/|$(B0_ON_A0)/|' -e 's|designs/lane_b0.json|$(B0_ON_A0)/lane_b0_on_a0.json|' \
	  signoff/lane_b0.toml > $(B0_ON_A0)/lane_b0_on_a0.toml
	signoff run $(B0_ON_A0)/lane_b0_on_a0.toml --only design,bench -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/lane_b0_on_a0-bench; test $$? -le 1
	python3 scripts/expect_failures.py $(BUILD)/signoff/lane_b0_on_a0-bench/report.json \
	  bench:run/test=store_limit,seed=4

function-cluster-b0-on-a0: b0-on-a0-source
	sed 's|build/b0/|$(B0_ON_A0)/|' designs/cluster_b0.json > $(B0_ON_A0)/cluster_b0_on_a0.json
	sed -e 's|build/b0/|$(B0_ON_A0)/|' -e 's|designs/cluster_b0.json|$(B0_ON_A0)/cluster_b0_on_a0.json|' \
	  signoff/cluster_b0.toml > $(B0_ON_A0)/cluster_b0_on_a0.toml
	signoff run $(B0_ON_A0)/cluster_b0_on_a0.toml --only design,bench -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/cluster_b0_on_a0-bench; test $$? -le 1
	python3 scripts/expect_failures.py $(BUILD)/signoff/cluster_b0_on_a0-bench/report.json \
	  bench:run/test=dma_wait,link_locked=1,seed=4

# Build the B0 lane as a metal-only ECO on the routed A0 lane and sign it off
include flow/lane_b0/lane_b0.mk
include flow/cluster_b0/cluster_b0.mk

signoff-lane-b0: handoff-lane-b0-views
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/lane_b0.toml -j $(LANE_SIGNOFF_CORES) $(SIGNOFF_RECORD) 2>&1 | tee $(SIGNOFF_LOGS)/lane_b0.log; exit $${PIPESTATUS[0]}

# Run every B0 function check, and the new B0 runs on A0
signoff-b0-function: function-lane-b0 function-cluster-b0 function-lane-b0-on-a0 function-cluster-b0-on-a0

# Place the lane and hold it to the floorplan, scan and constraint targets
lane-place:
	$(MAKE) -C flow lane-place

lane-check:
	$(MAKE) -C flow lane-ci

cluster-place:
	$(MAKE) -C flow/cluster place

# Judge each level's constraints before routing
early-lane: lane-place
	signoff run signoff/lane.toml --early $(BUILD)/lane/results/asap7/lane/base/3_place.odb -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/lane-early

early-cluster:
	$(MAKE) -C flow/cluster synth
	signoff run signoff/cluster.toml --early $(BUILD)/cluster/results/asap7/cluster/base/1_2_yosys.v -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/cluster-early

# Build both levels to GDS
# Each flow takes one job at a time, also under make -j2, because the flow's
# own rules are not written for parallel jobs.
LANE_FINAL_DB = $(abspath $(BUILD)/lane/results/asap7/lane/eco/6_final.odb)
CLUSTER_RESULTS ?= $(BUILD)/cluster/results/asap7/cluster/eco
CLUSTER_BASE_RESULTS ?= $(BUILD)/cluster/results/asap7/cluster/base

lane-final:
	$(MAKE) -j1 -C flow lane-eco

lane-views: lane-final
	$(MAKE) -j1 -C flow/cluster views LANE_DB=$(LANE_FINAL_DB)

# The cluster routes beside the lane's flow, on the lane's committed views,
# and ends with its routed ECO stage once the lane's GDS exists. The ECO
# variant is the cluster that sign-off and the project's checks take.
cluster-route:
	$(MAKE) -j1 -C flow/cluster route

cluster-final: cluster-route lane-final
	$(MAKE) -j1 -C flow/cluster eco LANE_DB=$(LANE_FINAL_DB)

# Sign off both levels of both revisions in every mode and corner, then run
# the project's own checks. Every part runs even when one before it fails, so
# that each check reports a figure, and the target fails at the end if any
# part failed. With make -j3 the lanes' sign-off runs on LANE_SIGNOFF_CORES
# beside the cluster's build, and the B0 cluster's ECO and sign-off beside
# the A0 cluster's sign-off. SIGNOFF_RECORD=--record writes every level's
# figures to runs/signoff.csv.
SIGNOFF_LOGS = $(BUILD)/signoff-logs
LANE_SIGNOFF_CORES ?= 4
CLUSTER_SIGNOFF_CORES ?= 6
SIGNOFF_RECORD ?=
SIGNOFF_PARTS = lane lane_b0 cluster cluster_b0 project project_b0

signoff: lane-signoff-status lane-b0-signoff-status cluster-signoff-status cluster-b0-signoff-status \
  project-checks-status project-b0-checks-status
	@for part in $(SIGNOFF_PARTS); do \
	  echo "signoff: $$part exit status $$(cat $(SIGNOFF_LOGS)/$$part.status)"; \
	done
	@! grep -qv '^0$$' $(foreach part,$(SIGNOFF_PARTS),$(SIGNOFF_LOGS)/$(part).status)

lane-signoff-status: lane-final handoff-lane-views
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) signoff-lane; echo $$? > $(SIGNOFF_LOGS)/lane.status

# The B0 lane waits for the cluster's detailed route, so that its eight
# threads do not slow that route. It is built well before the B0 cluster
# needs its views.
lane-b0-signoff-status: lane-final | cluster-route
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) signoff-lane-b0; echo $$? > $(SIGNOFF_LOGS)/lane_b0.status

# The cluster's levels check reads the lane's sign-off report, which the
# lane's own run empties when it starts, so the lane is signed off first.
cluster-signoff-status: cluster-final handoff-cluster-views | lane-signoff-status
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) signoff-cluster; echo $$? > $(SIGNOFF_LOGS)/cluster.status

cluster-b0-signoff-status: cluster-final lane-b0-signoff-status
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) signoff-cluster-b0; echo $$? > $(SIGNOFF_LOGS)/cluster_b0.status

# The A0 checks run beside the B0 cluster's sign-off, and the B0 flat timing
# after it.
project-checks-status: cluster-signoff-status lane-signoff-status
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) project-checks; echo $$? > $(SIGNOFF_LOGS)/project.status

project-b0-checks-status: cluster-b0-signoff-status lane-b0-signoff-status
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) project-b0-checks; echo $$? > $(SIGNOFF_LOGS)/project_b0.status

signoff-lane: handoff-lane-views
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/lane.toml -j $(LANE_SIGNOFF_CORES) $(SIGNOFF_RECORD) 2>&1 | tee $(SIGNOFF_LOGS)/lane.log; exit $${PIPESTATUS[0]}

signoff-cluster: handoff-cluster-views
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/cluster.toml -D cluster_results=$(CLUSTER_RESULTS) -D cluster_base=$(CLUSTER_BASE_RESULTS) -j $(CLUSTER_SIGNOFF_CORES) $(SIGNOFF_RECORD) 2>&1 | tee $(SIGNOFF_LOGS)/cluster.log; exit $${PIPESTATUS[0]}

signoff-cluster-b0: handoff-cluster-b0-views
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/cluster_b0.toml -j $(CLUSTER_SIGNOFF_CORES) $(SIGNOFF_RECORD) 2>&1 | tee $(SIGNOFF_LOGS)/cluster_b0.log; exit $${PIPESTATUS[0]}

# Measure what sign-off does not
project-checks: four-state scan-lane scan-cluster targets-lane targets-cluster flat-timing

project-b0-checks: flat-timing-b0 layers-lane-b0 layers-cluster-b0

# Compare each B0 level's GDS with A0's below V1
# The reports go to the B0 hand-off views.
LAYER_COMPARE = $(PYTHON_EXE) scripts/compare_layers.py --threads 4

layers-lane-b0:
	$(LAYER_COMPARE) $(basename $(LANE_FINAL_DB)).gds $(LANE_B0_RESULTS)/b0/6_final.gds \
	  --report $(BUILD)/handoff/b0/lane/layer_compare.rpt

layers-cluster-b0:
	$(LAYER_COMPARE) $(CLUSTER_RESULTS)/6_final.gds $(CLUSTER_B0_RESULTS)/b0/6_final.gds \
	  --report $(BUILD)/handoff/b0/cluster/layer_compare.rpt

# Hold both levels to the floorplan, SLVT, spare and B0 reserve targets
targets-lane:
	openroad -threads 2 -python -exit scripts/check_targets.py lane

targets-cluster:
	openroad -threads 2 -python -exit scripts/check_targets.py cluster --odb $(CLUSTER_RESULTS)/6_final.odb

# Time both levels flat, from the netlists and extractions of their sign-off runs
flat-timing:
	sta -no_init -no_splash -exit scripts/flat_timing.tcl

flat-timing-b0:
	FLAT_LANE_OUT=$(SIGNOFF_OUT)/lane_b0 FLAT_CLUSTER_OUT=$(SIGNOFF_OUT)/cluster_b0 \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl

# Test the target and flat timing checks on small good and broken designs
test-scripts:
	python3 -m pytest -q tests/scripts

# Flush every scan chain of the final netlists
scan-lane:
	python3 scripts/scan_shift_sim.py $(LANE_FINAL_DB) --work $(BUILD)/scan/lane

scan-cluster:
	python3 scripts/scan_shift_sim.py $(CLUSTER_RESULTS)/6_final.odb \
	  $(LANE_FINAL_DB) --top vpu_cluster --simulator verilator --work $(BUILD)/scan/cluster

# Test the scan simulation on good and broken chains
test-scan:
	python3 -m pytest -q -rs tests/scan

four-state:
	python3 scripts/four_state_check.py cluster

# Draw a level's layout picture and its maps of routing demand and cell
# density on global routes, for the run records
PICTURE_RESULTS ?= $(CLUSTER_BASE_RESULTS)
PICTURE_FINAL ?= $(CLUSTER_RESULTS)/6_final.odb
PICTURE_NAME ?= cluster
PICTURE_REGION ?= 180 78 300 139
PYTHON_EXE ?= python3

pictures:
	@mkdir -p $(BUILD)/pictures
	PICTURE_DB=$(PICTURE_FINAL) PICTURE_BOXES=$(BUILD)/pictures/$(PICTURE_NAME)_final.boxes \
	  openroad -no_splash -no_init -threads 2 -exit scripts/dump_placement.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/pictures/$(PICTURE_NAME)_final.boxes runs/$(PICTURE_NAME)_routed.png
	PICTURE_DB=$(PICTURE_RESULTS)/5_1_grt.odb PICTURE_BOXES=$(BUILD)/pictures/$(PICTURE_NAME)_grt.boxes \
	  openroad -no_splash -no_init -threads 2 -exit scripts/dump_placement.tcl
	$(PYTHON_EXE) scripts/congestion_map.py $(BUILD)/pictures/$(PICTURE_NAME)_grt.boxes $(PICTURE_RESULTS)/route.guide \
	  --routing runs/$(PICTURE_NAME)_routing.png --density runs/$(PICTURE_NAME)_density.png --region $(PICTURE_REGION)

# Write the hand-off views of both levels
# Each corner's timing model is written in a session of its own. The SPEF
# files are sign-off's extractions, and the lane's timing models are the
# views that the cluster was built with. HANDOFF_REVISION names the folder.
HANDOFF_REVISION ?= a0
HANDOFF = $(BUILD)/handoff/$(HANDOFF_REVISION)
HANDOFF_CORNERS = slow typical fast
CLUSTER_VARS = $(BUILD)/cluster/objects/asap7/cluster/base/vars.sh
LANE_VARS = $(BUILD)/lane/objects/asap7/lane/base/vars.sh
LANE_VIEWS = $(BUILD)/lane/views
CLUSTER_LANE_VIEWS = handoff/a0/lane
SIGNOFF_OUT = $(BUILD)/signoff
HANDOFF_VIEWS = flow/handoff/write_views.tcl

handoff: handoff-cluster handoff-lane handoff-cluster-b0 handoff-lane-b0

# Name the databases and sign-off runs that the views come from
# The B0 targets below set them to the B0 lane and cluster.
HANDOFF_CLUSTER_RESULTS ?= $(CLUSTER_RESULTS)
HANDOFF_CLUSTER_VARS ?= $(CLUSTER_VARS)
HANDOFF_CLUSTER_BLOCKS ?= $(CLUSTER_LANE_VIEWS)
HANDOFF_CLUSTER_SCAN ?= $(subst /results/,/reports/,$(CLUSTER_RESULTS))/scan_chains.rpt
HANDOFF_CLUSTER_SIGNOFF ?= $(SIGNOFF_OUT)/cluster
HANDOFF_LANE_DB ?= $(LANE_FINAL_DB)
HANDOFF_LANE_VARS ?= $(LANE_VARS)
HANDOFF_LANE_VIEWS ?= $(LANE_VIEWS)
HANDOFF_LANE_SIGNOFF ?= $(SIGNOFF_OUT)/lane
HANDOFF_B0 = HANDOFF_REVISION=b0 HANDOFF_CLUSTER_RESULTS=$(CLUSTER_B0_RESULTS)/b0 \
  HANDOFF_CLUSTER_VARS=$(CLUSTER_B0_VARS) HANDOFF_CLUSTER_BLOCKS=$(CLUSTER_B0_LANE_VIEWS) \
  HANDOFF_CLUSTER_SCAN=$(CLUSTER_B0_REPORTS)/scan_chains.rpt HANDOFF_CLUSTER_SIGNOFF=$(SIGNOFF_OUT)/cluster_b0 \
  HANDOFF_LANE_DB=$(LANE_B0_RESULTS)/b0/6_final.odb HANDOFF_LANE_VARS=$(LANE_B0_VARS) \
  HANDOFF_LANE_VIEWS=$(LANE_B0_VIEWS) HANDOFF_LANE_SIGNOFF=$(SIGNOFF_OUT)/lane_b0

handoff-cluster-views: cluster-final
	$(MAKE) handoff-cluster-write

handoff-cluster-b0-views: cluster-b0-eco
	$(MAKE) -C flow/cluster scan SCAN_DB=$(CLUSTER_B0_RESULTS)/b0/6_final.odb \
	  SCAN_REPORT=$(CLUSTER_B0_REPORTS)/scan_chains.rpt LANE_DB=$(LANE_B0_RESULTS)/b0/6_final.odb
	$(MAKE) handoff-cluster-write $(HANDOFF_B0)

handoff-cluster-write:
	@mkdir -p $(HANDOFF)/cluster
	for corner in $(HANDOFF_CORNERS); do \
	  bash -c ". $(HANDOFF_CLUSTER_VARS) && HANDOFF_CORNER=$$corner HANDOFF_MODE=func HANDOFF_MODELS=1 \
	    HANDOFF_DIR=$(HANDOFF)/cluster HANDOFF_DESIGN=vpu_cluster HANDOFF_DB=$(HANDOFF_CLUSTER_RESULTS)/6_final.odb \
	    HANDOFF_SPEF=$(HANDOFF_CLUSTER_RESULTS)/6_final.spef HANDOFF_SDC=flow/constraints/cluster_func.sdc \
	    HANDOFF_BLOCK_VIEWS=$(HANDOFF_CLUSTER_BLOCKS) openroad -no_splash -no_init -threads 1 -exit $(HANDOFF_VIEWS)" || exit 1; \
	done
	for mode in func shift; do \
	  bash -c ". $(HANDOFF_CLUSTER_VARS) && HANDOFF_CORNER=slow HANDOFF_MODE=$$mode HANDOFF_MODELS=0 \
	    HANDOFF_DIR=$(HANDOFF)/cluster HANDOFF_DESIGN=vpu_cluster HANDOFF_DB=$(HANDOFF_CLUSTER_RESULTS)/6_final.odb \
	    HANDOFF_SPEF=$(HANDOFF_CLUSTER_RESULTS)/6_final.spef HANDOFF_SDC=flow/constraints/cluster_$$mode.sdc \
	    HANDOFF_BLOCK_VIEWS=$(HANDOFF_CLUSTER_BLOCKS) openroad -no_splash -no_init -threads 1 -exit $(HANDOFF_VIEWS)" || exit 1; \
	done
	HANDOFF_DB=$(HANDOFF_CLUSTER_RESULTS)/6_final.odb HANDOFF_SPARES=$(HANDOFF)/cluster/spares.csv \
	  openroad -no_splash -no_init -threads 1 -exit flow/handoff/spares.tcl
	cp $(HANDOFF_CLUSTER_SCAN) $(HANDOFF)/cluster/scan_chains.rpt

handoff-cluster: handoff-cluster-views
	$(MAKE) handoff-cluster-large

handoff-cluster-b0: handoff-cluster-b0-views
	$(MAKE) handoff-cluster-large $(HANDOFF_B0)

handoff-cluster-large:
	cp $(HANDOFF_CLUSTER_RESULTS)/6_final.gds $(HANDOFF)/cluster/vpu_cluster.gds
	cp $(HANDOFF_CLUSTER_RESULTS)/6_final.v $(HANDOFF)/cluster/vpu_cluster.v
	for corner in SS TT FF; do \
	  cp $(HANDOFF_CLUSTER_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/cluster/vpu_cluster_$$corner.spef || exit 1; \
	done
	python3 scripts/handoff_summary.py $(HANDOFF_CLUSTER_SIGNOFF)/report.json $(HANDOFF)/cluster/power.md

# Write the lane's small views, which sign-off compares with the committed
# copies in handoff/, and then the large ones and the power summary, which
# come from the lane's sign-off.
handoff-lane-views: lane-views
	$(MAKE) handoff-lane-write

handoff-lane-b0-views: lane-b0-views
	$(MAKE) handoff-lane-write $(HANDOFF_B0)

handoff-lane-write:
	@mkdir -p $(HANDOFF)/lane
	for mode in func shift; do \
	  bash -c ". $(HANDOFF_LANE_VARS) && HANDOFF_CORNER=slow HANDOFF_MODE=$$mode HANDOFF_MODELS=0 \
	    HANDOFF_DIR=$(HANDOFF)/lane HANDOFF_DESIGN=vpu_lane HANDOFF_DB=$(HANDOFF_LANE_DB) \
	    HANDOFF_SPEF=$(basename $(HANDOFF_LANE_DB)).spef HANDOFF_SDC=flow/constraints/lane_$$mode.sdc \
	    HANDOFF_BLOCK_VIEWS=/nonexistent openroad -no_splash -no_init -threads 1 -exit $(HANDOFF_VIEWS)" || exit 1; \
	done
	cp $(HANDOFF_LANE_VIEWS)/vpu_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_VIEWS)/vpu_lane_$(corner).lib) \
	  $(HANDOFF)/lane/
	HANDOFF_DB=$(HANDOFF_LANE_DB) HANDOFF_SPARES=$(HANDOFF)/lane/spares.csv \
	  openroad -no_splash -no_init -threads 1 -exit flow/handoff/spares.tcl
	SCAN_REPORT_LEVEL=lane SCAN_REPORT_LANE_DB=$(HANDOFF_LANE_DB) SCAN_REPORT_SHIFT_SDC=$(HANDOFF)/lane/vpu_lane_shift.sdc \
	  SCAN_REPORT_FILE=$(HANDOFF)/lane/scan_chains.rpt openroad -no_splash -no_init -threads 1 -exit flow/cluster/scan_report.tcl

handoff-lane: handoff-lane-views
	$(MAKE) handoff-lane-large

handoff-lane-b0: handoff-lane-b0-views
	$(MAKE) handoff-lane-large $(HANDOFF_B0)

handoff-lane-large:
	cp $(basename $(HANDOFF_LANE_DB)).gds $(HANDOFF)/lane/vpu_lane.gds
	cp $(basename $(HANDOFF_LANE_DB)).v $(HANDOFF)/lane/vpu_lane.v
	for corner in SS TT FF; do \
	  cp $(HANDOFF_LANE_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/lane/vpu_lane_$$corner.spef || exit 1; \
	done
	python3 scripts/handoff_summary.py $(HANDOFF_LANE_SIGNOFF)/report.json $(HANDOFF)/lane/power.md

# Check the crossbar protocol models (outside CI)
model:
	bash formal/run_models.sh

# Regenerate the bench cases from the reference model
cases:
	python3 model/generate_cases.py

clean:
	rm -rf $(BUILD)/lane $(BUILD)/cluster $(BUILD)/signoff $(BUILD)/b0 $(BUILD)/b0-on-a0 $(BUILD)/lane_b0 $(BUILD)/cluster_b0
