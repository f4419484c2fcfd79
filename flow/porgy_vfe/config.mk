# Top level, with the partitions as hardened blocks

export DESIGN_NAME     = porgy_vfe
export DESIGN_NICKNAME = porgy_vfe
export PLATFORM        = asap7

export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE            = $(FLOW_SDC)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(FLOW_WORK)/abstract/vfe_bank.lef \
                         $(FLOW_WORK)/abstract/vfe_encoder.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(FLOW_WORK)/abstract/vfe_bank_slow.lib \
                         $(FLOW_WORK)/abstract/vfe_encoder_slow.lib

# Outline
# 8393 sites by 1119 rows (453.2 x 302.1 um, 1.500:1), with one row kept free
# at the top and bottom edges
export DIE_AREA  = 0 0 453.222 302.13
export CORE_AREA = 0 0.27 453.222 301.86
export FLOOR_MACROS = fakeram7_2048x39
export FLOOR_BLOCKS = vfe_bank vfe_encoder
export FLOOR_MACRO_PLAN = $(FLOW_DIR)/porgy_vfe/macros.tcl
export FLOOR_FRONT_END = 71.0
export FLOOR_STORE_CHANNEL = 10.0
export FLOOR_SPINE = 40.0
export FLOOR_SCAN_CHAINS = core_clk 4 hclk 1

# Placement
# The unit regions leave the placer's lower bound of density meaningless, so
# the top takes a fixed target.
export PLACE_DENSITY_LB_ADDON =
export PLACE_DENSITY = 0.50

# The core clock enters under the hub, everything else by interface.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/porgy_vfe/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Layers and grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(FLOW_DIR)/common/pdn_top.tcl

include $(FLOW_DIR)/common/settings.mk
