# Metal-only ECO on the routed database: spare cells rewired, nothing placed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc net_pins { block } {
  set pins {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [list PIN [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc cell_state { block } {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $cells
}

# Released state
set cells_before [cell_state $block]
set pins_before [net_pins $block]
set wires_before {}
foreach net [$block getNets] {
  dict set wires_before [$net getName] [expr { [$net getWire] ne "NULL" }]
}

# The change keeps to the lower wire layers, which the spares' pins and the
# nets they join already use.
set_routing_layers -signal $::env(METAL_MIN_LAYER)-$::env(METAL_MAX_LAYER) \
  -clock $::env(METAL_MIN_LAYER)-$::env(METAL_MAX_LAYER)
global_route -start_incremental

# Edits
proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    set net [$::block findNet [string map {"\\\[" "[" "\\\]" "]"} $name]]
  }
  if { $net eq "NULL" } {
    utl::error FLW 990 "The database has no net $name."
  }
  return $net
}

proc find_iterm { inst_name pin } {
  set inst [$::block findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 991 "The database has no instance $inst_name."
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 992 "$inst_name has no pin $pin."
  }
  return $iterm
}

proc metal_net { name } {
  if { [$::block findNet $name] ne "NULL" } {
    utl::error FLW 993 "Net $name exists already."
  }
  odb::dbNet_create $::block $name
}

# Spare cells are dont_touch, and stay so once their pins are joined
set held {}
proc release { object } {
  if { [$object isDoNotTouch] } {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

# A spare's input leaves its tie only here; its output must be open
proc metal_connect { inst pin kind name } {
  set iterm [find_iterm $inst $pin]
  release [$iterm getInst]
  set old [$iterm getNet]
  if { $old ne "NULL" && [$iterm isOutputSignal] } {
    utl::error FLW 994 "Output $inst/$pin already drives [$old getName]."
  }
  if { $old ne "NULL" } {
    release $old
    $iterm disconnect
  }
  set net [find_net $name]
  release $net
  $iterm connect $net
}

proc metal_rewire { inst pin name } {
  set iterm [find_iterm $inst $pin]
  release [$iterm getInst]
  release [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $name]
}

# The scan pin that follows a flop: a flop's SI, a latch's D, a partition's
# scan input or a scan_out port, found through buffers. The pin that moves is
# the first on that path whose fanout is scan alone, so hold buffers stay in
# front of the next flop and no functional load changes its driver.
proc scan_sink { iterm } {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr { ([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")
                 || ([[$inst getMaster] isBlock] && [string match scan_in* $pin]) }]
}

proc scan_buffer_output { iterm } {
  set inst [$iterm getInst]
  if { [[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB\d)} [[$inst getMaster] getName]] } {
    return [[$inst findITerm Y] getNet]
  }
  return "NULL"
}

# 1 when everything behind a load pin is scan, 0 when none of it is, and 2
# when it mixes both
proc scan_fanout { iterm } {
  if { [scan_sink $iterm] } {
    return 1
  }
  set output [scan_buffer_output $iterm]
  if { $output eq "NULL" } {
    return 0
  }
  set kinds {}
  foreach bterm [$output getBTerms] {
    lappend kinds [expr { [string match scan_out* [$bterm getName]] ? 1 : 0 }]
  }
  foreach next [$output getITerms] {
    if { ![$next isOutputSignal] } {
      lappend kinds [scan_fanout $next]
    }
  }
  set kinds [lsort -unique $kinds]
  if { $kinds eq {1} } {
    return 1
  }
  if { $kinds eq {0} || $kinds eq {} } {
    return 0
  }
  return 2
}

proc scan_follower { net } {
  while { 1 } {
    set mixed "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set kind [scan_fanout $iterm]
      if { $kind == 1 } {
        return $iterm
      }
      if { $kind == 2 } {
        set mixed $iterm
      }
    }
    if { $mixed eq "NULL" } {
      utl::error FLW 996 "No scan pin follows net [$net getName]."
    }
    set net [scan_buffer_output $mixed]
  }
}

proc metal_splice { spare neighbour } {
  set output [[find_iterm $neighbour QN] getNet]
  set follower [scan_follower $output]
  set scan_net [$follower getNet]
  set spare_output [[find_iterm $spare QN] getNet]
  utl::info FLW 997 "Scan: $spare after $neighbour on [$scan_net getName], before [[$follower getInst] getName]/[[$follower getMTerm] getName]."
  release [$follower getInst]
  release $scan_net
  $follower disconnect
  $follower connect $spare_output
  set si [find_iterm $spare SI]
  release [$si getInst]
  release [$si getNet]
  $si disconnect
  $si connect $scan_net
}

source $::env(FLOW_METAL_EDITS)
foreach object $held {
  $object setDoNotTouch 1
}

# Nothing may be added, removed, moved or resized
if { [cell_state $block] ne $cells_before } {
  utl::error FLW 998 "The edits changed a cell."
}

# Timing before routing, from the placement
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set setup [sta::worst_slack -max]
unset_case_analysis [get_ports scan_en]
set hold [sta::worst_slack -min]
utl::info FLW 980 "Rewired: setup [format %.1f $setup], hold [format %.1f $hold] before routing."

# Routing of the nets whose pins changed
# Their wires are kept, so the router reroutes each of them from what it has.
# Destroying them first changed more segments (74 nets and about 3,900
# segments against 70 and 2,300) for the same timing.
set rewired {}
set pins_after [net_pins $block]
dict for {name terms} $pins_after {
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms } {
    lappend rewired $name
  }
}
utl::info FLW 981 "[llength $rewired] nets to route."
global_route -end_incremental

# The detailed router takes its layer range from the same setting, and would
# route every net with wire above it anew.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/7_metal_drc.rpt -verbose 1
global_connect

# Timing after routing, with extraction read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/7_metal.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -format end -group_path_count 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
set_case_analysis 0 [get_ports scan_en]
set setup [sta::worst_slack -max]
unset_case_analysis [get_ports scan_en]
utl::info FLW 982 "After the metal ECO: setup [format %.1f $setup], hold [format %.1f [sta::worst_slack -min]]."

# Record
set channel [open $::env(FLOW_METAL_RESULTS)/metal_routing.json w]
puts $channel "{\"nets_rewired\": \[[join [lmap name [lsort $rewired] {string cat \" [string map {\\ \\\\} $name] \"}] {, }]\],"
puts $channel " \"cells_changed\": [expr { [cell_state $block] ne $cells_before }]}"
close $channel

orfs_write_db $::env(FLOW_METAL_RESULTS)/6_1_fill.odb
orfs_write_sdc $::env(FLOW_METAL_RESULTS)/6_1_fill.sdc
