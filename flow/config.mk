FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = acq_top
export DESIGN_NICKNAME = acq_top
export PLATFORM = asap7
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# LIBRARIES
# LVT comes first, so taps, ties and the flow's buffers are LVT. RVT and SLVT stay open to repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline is held to the netlist's area at 50% utilization and kept as frozen, so it is set in the hook.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# ROUTING LAYERS
# Signals stay on M2 to M7, and M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/lane_cells.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/lane_cells.tcl

# SCAN CHAINS AND SPARE CELLS
# The chains are stitched by location after global placement, unless SCAN_STITCH is 0, and the spare cells are
# placed after them, ahead of repair and detailed placement.
export SCAN_STITCH ?= 1
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize_pre.tcl

# CLOCK TREE
# One buffer size keeps the tree's stages alike at both corners. Timing is repaired in the hook, after the RAMs
# have joined the trees and the port budgets have moved to the registers' mean arrival.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC := $(SDC_FILE)

# TIMING REPAIR
# Every RAM input needs 50 ps of hold at each corner, and sign-off reads hold a little apart from the flow. The
# setup margin is kept for the kit update, whose wire capacitance and banned cells take about 40 ps from the
# frozen level's worst paths.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 30

# ROUTING
# A detailed route that has not closed by then will not close by more rounds.
export DETAILED_ROUTE_END_ITERATION = 20

# REPORTS
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
