# Wire values, read at every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire value (51 ohm/um) is an average of all layers, while
# the tree is routed on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
