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
export FLOOR_SPINE = 40.0
export FLOOR_SCAN_CHAINS = core_clk 4 hclk 1
# The front end's logic stands in a strip at the west edge, with the input
# stage in front of the point pins at mid height. Both point-store macros face
# west, macro B at the front end's east edge, with a pin channel between them.
export FLOOR_STORE_CHANNEL = 10.0
export FLOOR_INPUT_SPAN = 40.0
export FLOOR_HUB_BAND = 6.0
export FLOOR_FEATURE_SPAN = 80.0
# Spare groups keep out of the rows where the port registers are held: the
# 2.2 um cut around each block and the ten rows beside its pin edge.
export FLOOR_PORT_BAND = 6.0

# Placement
# The unit regions leave the placer's lower bound of density meaningless, so
# the top takes a fixed target.
export PLACE_DENSITY_LB_ADDON =
export PLACE_DENSITY = 0.50
# The placer stops by default with a tenth of the cell area still overlapping,
# much of it over the partitions, and the legalizer then drops those cells in
# the nearest channel, up to 140 um from their nets.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.03

# The core clock enters under the hub, everything else by interface.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/porgy_vfe/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Layers and grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(FLOW_DIR)/common/pdn_top.tcl

# Timing ECO
# Flat timing across the levels takes its port budgets from the mean clock
# arrival of every register, the partitions' included, and reads the stream
# port paths about 9 ps worse than the top's own run does. The ECO stage
# therefore repairs the top's setup to 20 ps.
export ECO_SETUP_MARGIN = 20

# Final views
# The partitions' own layouts, from their last step, go into the top's GDS.
# The M9 straps become supply pins before the final DEF, GDS and views are
# written, so that the abstract shows where the bumps land.
export ADDITIONAL_GDS = $(FLOW_WORK)/results/$(PLATFORM)/vfe_bank/eco/6_final.gds \
                        $(FLOW_WORK)/results/$(PLATFORM)/vfe_encoder/eco/6_final.gds
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/porgy_vfe/before_final_report.tcl

include $(FLOW_DIR)/common/settings.mk

# Placement hooks
# Before each global placement the port registers of the partitions and SRAMs
# are held at their pins and the scan enable is taken off its flops; both are
# released after it.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/porgy_vfe/hold_for_placement.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/porgy_vfe/after_skip_io_placement.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/porgy_vfe/hold_for_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/porgy_vfe/after_global_placement.tcl
# Inputs that the port buffering leaves bare, buffered in that hook
export FLOOR_PORT_BUFFERS = core_rst_n
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/porgy_vfe/after_detail_placement.tcl

# Clock tree
# The top's share of the core clock skew is 40 ps, measured flat against each
# partition's mean insertion delay.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 10

# Routing
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/../tools/hooks/top_after_detail_route.tcl

# Corners
# Both lists take the point-store macro's one view and each partition's view
# of that corner. Until the partitions have written their fast views, the fast
# list reads the slow ones.
partition_view = $(firstword $(wildcard $(FLOW_WORK)/abstract/$(1)_$(2).lib) $(FLOW_WORK)/abstract/$(1)_slow.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                        $(call partition_view,vfe_bank,slow) $(call partition_view,vfe_encoder,slow)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                        $(call partition_view,vfe_bank,fast) $(call partition_view,vfe_encoder,fast)
