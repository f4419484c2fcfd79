# Partition views for the top, from the placed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The timing view is written without the ports' driving cell, which would
# otherwise count into every arc.
set constraints [open $::env(RESULTS_DIR)/3_place.sdc]
set filtered [open $::env(OBJECTS_DIR)/abstract.sdc w]
foreach line [split [read $constraints] \n] {
  if { ![string match set_driving_cell* $line] } {
    puts $filtered $line
  }
}
close $constraints
close $filtered
read_sdc $::env(OBJECTS_DIR)/abstract.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set level $::env(FLOW_LEVEL)
write_abstract_lef -bloat_occupied_layers $::env(FLOW_ABSTRACT)/$level.lef
write_timing_model -library_name ${level}_slow $::env(FLOW_ABSTRACT)/${level}_slow.lib
