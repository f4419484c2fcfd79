# Settings shared by every level, by stage

export FLOW_DIR ?= $(dir $(abspath $(lastword $(MAKEFILE_LIST))))..

# Libraries
# The netlist mixes the three threshold flavours, so all are read. The first
# gives taps, fillers and the hold buffer.
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/analysis.tcl

# Floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/common/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/common/check_macros.tcl
export POST_PDN_TCL = $(FLOW_DIR)/common/check_supply.tcl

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
export MIN_CLK_ROUTING_LAYER = M4
export FLOOR_CLOCK_PORT ?= core_clk
