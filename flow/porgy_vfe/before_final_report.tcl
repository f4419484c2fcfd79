# Before the final views: mesh resistance, supply pins on M9

source $::env(FLOW_DIR)/porgy_vfe/final_layers.tcl
source $::env(FLOW_DIR)/porgy_vfe/supply_pins.tcl
