# OpenROAD-flow-scripts settings for pdma
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export SCRIPTS_HOME = $(PROJECT_DIR)/flow/scripts
export CONSTRAINTS_HOME = $(PROJECT_DIR)/flow/constraints

export DESIGN_NAME = pdma
export DESIGN_NICKNAME = pdma
export PLATFORM = asap7
export NUM_CORES ?= 4

# Sources
export SYNTH_HDL_FRONTEND = slang
# The source list is the one in design.json, package first.
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))

# The flow times the fast mode with scan_en free. Slow and shift are held to
# their own files by the mode checks after placement and by sign-off.
export SDC_FILE = $(CONSTRAINTS_HOME)/pdma_flow.sdc

# Macros
MACRO_NAMES = fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Synthesis
export SYNTH_SCRIPT = $(SCRIPTS_HOME)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# An enable shared by fewer registers stays a mux, since a gate costs about
# the area of a flip-flop and adds a branch to the tree.
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_REGISTERS = 4

# Floorplan
# The outline comes from the synthesized cell and SRAM area of the RTL with
# name-keeping synthesis (14,668.9 um2, plain flip-flops) at the
# specification's 53% starting utilization, as a 4:1 strip on the row and
# site grid: a core of 333.936 x 82.89 um (307 rows, 6,184 sites) at 52.995%,
# inside a 2.16 um margin. The die, 29,499.3 um2, leaves 0.7 um2 to the
# 29,500 um2 goal.
export DIE_AREA = 0 0 338.256 87.21
export CORE_AREA = 2.16 2.16 336.096 85.05
export MACRO_PLACEMENT_TCL = $(SCRIPTS_HOME)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(SCRIPTS_HOME)/post_floorplan.tcl
export IO_CONSTRAINTS = $(SCRIPTS_HOME)/pin_place.tcl
export PDN_TCL = $(SCRIPTS_HOME)/pdn.tcl
export POST_PDN_TCL = $(SCRIPTS_HOME)/check_supply.tcl

# Placement
# The stock metrics reports took minutes a stage at full size. Timing is
# reported by the project's own runs instead.
export SKIP_REPORT_METRICS = 1
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_IO_PLACEMENT_TCL = $(SCRIPTS_HOME)/pin_spacing.tcl
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS_HOME)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS_HOME)/place_repair.tcl

# Clock tree
# The pre-tree hook builds the host_clk trunk and fishbone and takes the SRAM
# clock pins off the tree. The post-tree hook hangs them on the register tree,
# places the forwarded clocks, reads the constraints again with the built tree
# and repairs setup and hold at both corners.
export PRE_CTS_TCL = $(SCRIPTS_HOME)/cts_pre.tcl
export POST_CTS_TCL = $(SCRIPTS_HOME)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PDMA_SDC = $(CONSTRAINTS_HOME)/pdma_flow.sdc
export HOLD_SLACK_MARGIN = 10

# Repair margins
# On run fix the routed and extracted design lost about 80 ps of setup slack
# against the placement estimate, and 150 pins went over the slew limit. The
# repairs after the tree and after global routing aim 20 ps and 15% beyond
# the limits, so that routing and coupling leave them met.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS_HOME)/pre_global_route.tcl

# Detailed route
# The trunk rule keeps double width and spacing on M6 and M7 only (see the
# script).
export PRE_DETAIL_ROUTE_TCL = $(SCRIPTS_HOME)/pre_detail_route.tcl
