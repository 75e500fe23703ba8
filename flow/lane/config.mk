# Lane partition flow settings

LANE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export REPO_ROOT := $(abspath $(LANE_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = vpu_lane
export DESIGN_NICKNAME = lane

# Design
export VERILOG_FILES ?= $(REPO_ROOT)/rtl/common/vpu_pkg.sv \
  $(filter-out %/vpu_pkg.sv,$(sort $(wildcard $(REPO_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(REPO_ROOT)/rtl/lane/*.sv))
export SDC_FILE = $(REPO_ROOT)/flow/constraints/lane_flow.sdc
export LANE_SDC_FILE = $(SDC_FILE)

SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# Corners
# The SRAMs have one typical view, which both corners read.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Threshold flavours
# LVT comes first, so it gives the flops and clock buffers. RVT also holds the
# port driving cell that the SDC names.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# Floorplan
# The routed lane-route-2 held 3,496 um2 of cells, the tree and repairs
# included, where the plan counted 3,100, and the SRAMs take 1,063 um2. At
# 52% that needs 8,770 um2 of core. At 1.5:1 the outline is 282 rows high
# plus two rows inside it on each side (115.83 x 77.22 um, 2,145 sites wide).
export DIE_AREA = 0 0 115.83 77.22
export CORE_AREA = 0.54 0.54 115.29 76.68
export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(REPO_ROOT)/flow/common/scan_swap.tcl
export IO_CONSTRAINTS = $(LANE_DIR)/pins.tcl
export PDN_TCL = $(LANE_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LANE_DIR)/spares.tcl
export LANE_SPARE_FRACTION = 0.025
export LANE_STALL_PATTERNS = u_execute/store_stall_level_reached \
  u_execute/store_words_committed* u_execute/results_in_flight*
export PRE_DETAIL_PLACE_TCL = $(REPO_ROOT)/flow/common/scan_stitch.tcl

# Repair slew and load to 20% inside the Liberty limits. Without a margin the
# routed datapath's wide fanouts came out up to 26 ps over the 320 ps limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
# A tree of BUFx12 on M4 and M5 spreads its insertion least. The SRAM clock
# pins are off the tree while it is built.
export PRE_CTS_TCL = $(LANE_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Timing repair after the tree runs in POST_CTS_TCL, once the port budgets have
# been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_DIR)/post_cts.tcl
# Repair hold to 10 ps. A 20 ps margin took 3,068 hold buffers and 6% more
# cell area, mostly on scan paths, so the SRAM inputs get their own guard in
# the flow's constraints instead.
export HOLD_SLACK_MARGIN = 10

# Repair setup to 20 ps of slack after the tree and at global route. The
# trial tree left the load-queue clock-gate enables at +1 ps, and routing and
# extraction can take that back.
export SETUP_SLACK_MARGIN = 20
