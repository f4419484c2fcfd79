# Voxel bank partition, placed four times at the top

export DESIGN_NAME     = vfe_bank
export DESIGN_NICKNAME = vfe_bank
export PLATFORM        = asap7

export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE            = $(FLOW_SDC)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# Outline
# 2475 sites by 484 rows at 54% from the synthesis at eight channels a cycle,
# with one row kept free at the top and bottom edges
export DIE_AREA  = 0 0 133.65 130.68
export CORE_AREA = 0 0.27 133.65 130.41
export FLOOR_MACROS = fakeram_256x128 fakeram7_256x34
export FLOOR_MACRO_PLAN = $(FLOW_DIR)/vfe_bank/macros.tcl
export FLOOR_PIN_EDGE = bottom
export FLOOR_SCAN_CHAINS = core_clk 4
export FLOOR_ROOT_GATE = 1

# Layers and grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(FLOW_DIR)/common/pdn_partition.tcl

include $(FLOW_DIR)/common/settings.mk
