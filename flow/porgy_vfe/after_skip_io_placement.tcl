# After the first global placement: hooks released, chains stitched

source $::env(FLOW_DIR)/porgy_vfe/release_after_placement.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
