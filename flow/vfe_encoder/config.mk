# Encoder partition, in the hub above the spine

export DESIGN_NAME     = vfe_encoder
export DESIGN_NICKNAME = vfe_encoder
export PLATFORM        = asap7

export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE            = $(FLOW_SDC)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Outline
# 1500 sites by 484 rows at 55% from the synthesis at eight channels a cycle,
# as tall as a bank, with one row kept free at the top and bottom edges
export DIE_AREA  = 0 0 81.0 130.68
export CORE_AREA = 0 0.27 81.0 130.41
export FLOOR_MACROS = fakeram7_64x256
export FLOOR_MACRO_PLAN = $(FLOW_DIR)/vfe_encoder/macros.tcl
export FLOOR_PIN_EDGE = bottom
export FLOOR_SCAN_CHAINS = core_clk 4
export FLOOR_ROOT_GATE = 1

# About 390 pins share the 81 um spine edge.
export PLACE_PINS_ARGS = -min_distance 3 -min_distance_in_tracks

# Layers and grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(FLOW_DIR)/common/pdn_partition.tcl

include $(FLOW_DIR)/common/settings.mk
