# Settings shared by every level, by stage

export FLOW_DIR ?= $(dir $(abspath $(lastword $(MAKEFILE_LIST))))..

# Libraries
# The netlist mixes the three threshold flavours, so all are read. The first
# gives taps, fillers and the hold buffer.
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/analysis.tcl

# Repair sees both corners, setup at the slow one and hold at the fast one.
# The SRAMs have one view, read at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the partitions' timing views.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN ?= 10
export HOLD_SLACK_MARGIN ?= 10
export SKIP_REPORT_METRICS = 1

# Floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/common/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/common/check_macros.tcl
# Spare groups go in after the grid, so every later step works around them.
export POST_PDN_TCL = $(FLOW_DIR)/common/spares.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/check_supply.tcl
export PRE_IO_PLACEMENT_TCL ?= $(FLOW_DIR)/common/pins.tcl
export PLACE_PINS_ARGS ?= -min_distance 4 -min_distance_in_tracks
export PLACE_DENSITY_LB_ADDON ?= 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_LAST_GASP = 1

# Clock tree
# The port budgets follow the tree, so the constraints are read again once it
# stands, and timing is repaired in the hook after that.
export MIN_CLK_ROUTING_LAYER = M4
export FLOOR_CLOCK_PORT ?= core_clk
export FLOW_CONSTRAINTS = $(SDC_FILE)
export CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -max_skew 30
export PRE_CTS_TCL = $(FLOW_DIR)/common/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
