# Partition views for the top, from the final database, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)

# The timing view is written without the ports' driving cell, which would
# otherwise count into every arc, the clock port's too.
set constraints [open $::env(RESULTS_DIR)/6_final.sdc]
set filtered [open $::env(OBJECTS_DIR)/abstract_$corner.sdc w]
foreach line [split [read $constraints] \n] {
  if { ![string match set_driving_cell* $line] } {
    puts $filtered $line
  }
}
close $constraints
close $filtered
read_sdc $::env(OBJECTS_DIR)/abstract_$corner.sdc
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The top adds its own source latency to the clock port.
set_clock_latency -source 0 [all_clocks]

set level $::env(FLOW_LEVEL)
write_timing_model -library_name ${level}_$corner $::env(FLOW_ABSTRACT)/${level}_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_ABSTRACT)/$level.lef
}
