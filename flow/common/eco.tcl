# Timing ECO on the routed database
#
# Setup and hold are read with extracted parasitics at both corners. Whatever
# still misses is repaired, and only the nets whose pins changed or moved lose
# their wires and are routed again. With nothing to repair the database is
# passed on unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# The extraction reaches the timer only through a SPEF, which is read for
# each corner, since read once it leaves the fast corner's hold a few ps off.
proc extract_for_timing { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

define_process_corner -ext_model_index 0 X
extract_for_timing 7_eco_before

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
utl::info FLW 960 "Routed worst slack: setup [format %.1f $setup], hold [format %.1f $hold]."
report_tns -digits 1
report_tns -min -digits 1

proc net_pins { block } {
  set pins {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getOrigin] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# A level may ask for setup slack to spare (ECO_SETUP_MARGIN, in ps), which
# the repair then takes as its setup margin.
set setup_floor 0
if { [info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne "" } {
  set setup_floor $::env(ECO_SETUP_MARGIN)
  set ::env(SETUP_SLACK_MARGIN) $setup_floor
}

if { $setup < $setup_floor || $hold < 0 } {
  set block [ord::get_db_block]
  remove_fillers
  set before [net_pins $block]

  # Only the side that misses is repaired, since a full repair resizes cells
  # on paths that meet and moves their neighbours.
  set sides {}
  if { $setup < $setup_floor } {
    lappend sides -setup
  }
  if { $hold < 0 } {
    lappend sides -hold
  }
  global_route -start_incremental
  repair_timing_helper {*}$sides
  detailed_placement

  set rerouted 0
  dict for {name terms} [net_pins $block] {
    if { ![dict exists $before $name] || [dict get $before $name] ne $terms } {
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  utl::info FLW 961 "$rerouted nets changed by the repair."
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect

  extract_for_timing 7_eco_after
  utl::info FLW 962 "After the ECO: setup [format %.1f [sta::worst_slack -max]], hold [format %.1f [sta::worst_slack -min]]."
} else {
  utl::info FLW 963 "Nothing to repair."
}

orfs_write_db $::env(FLOW_ECO_RESULTS)/6_1_fill.odb
orfs_write_sdc $::env(FLOW_ECO_RESULTS)/6_1_fill.sdc
