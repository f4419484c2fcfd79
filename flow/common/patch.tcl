# Functional ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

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

# Released cells and their places
remove_fillers
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list {*}[$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
}
set before [net_pins $block]
global_route -start_incremental

# Edits
# Nets of the release are named as the database names them; the bus bits of
# ports lose their escapes there.
proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    set net [$::block findNet [string map {"\\\[" "[" "\\\]" "]"} $name]]
  }
  if { $net eq "NULL" } {
    utl::error FLW 970 "The database has no net $name."
  }
  return $net
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 971 "The database has no instance $name."
  }
  return $inst
}

set added {}
set origins {}
set new_nets {}
proc make_eco_net { name } {
  dict set ::new_nets $name [odb::dbNet_create $::block $name]
}

proc make_eco_cell { name master origin } {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lappend ::added $name
  dict set ::origins $name $origin
}

proc make_eco_register { name master } {
  odb::dbInst_create $::block [$::db findMaster $master] $name
  lappend ::added $name
  lappend ::registers $name
}

proc eco_net { kind name } {
  if { $kind eq "new" } {
    return [dict get $::new_nets $name]
  }
  return [find_net $name]
}

proc connect_eco { inst pin kind net } {
  [[find_inst $inst] findITerm $pin] connect [eco_net $kind $net]
}

# A rewired sink of the release leaves its old net, whose driver may then be
# left driving nothing.
proc rewire_eco { inst pin kind net } {
  set iterm [[find_inst $inst] findITerm $pin]
  $iterm disconnect
  $iterm connect [eco_net $kind $net]
  lappend ::rewired "$inst/$pin"
}

set registers {}
set rewired {}
set clock_neighbours {}
proc clock_eco { name args } {
  dict set ::clock_neighbours $name $args
}
source $::env(FLOW_PATCH_EDITS)
utl::info FLW 972 "[llength $added] cells added, [llength $registers] of them registers, [llength $rewired] pins of released registers rewired."

# Dead logic
# Only logic cells whose outputs reach no pin go, round after round, never a
# register, macro or clock gate.
set removed {}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Spare cells are dont_touch, with open outputs by design.
    if { [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master isSequential] || [string match ICG* [$master getName]]
         || [$inst isDoNotTouch] } {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "OUTPUT" } {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if { $net ne "NULL" } {
        incr loads [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
      }
    }
    if { $outputs > 0 && $loads == 0 } {
      lappend dead $inst
    }
  }
  if { [llength $dead] == 0 } {
    break
  }
  foreach inst $dead {
    lappend removed [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $nets] {
      if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      }
    }
  }
}
utl::info FLW 973 "[llength $removed] cells left driving nothing removed."

# Starting places
# Each new cell starts at the mean place of the cells on its nets, the clock
# and nets of many pins aside until nothing else is left, and new cells follow
# the placed ones.
proc neighbours_place { inst limit } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $limit } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE" } {
        continue
      }
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 } {
    return {}
  }
  return [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
    [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
}

set waiting $added
for { set round 0 } { $round < 30 && [llength $waiting] > 0 } { incr round } {
  set limit [expr { $round < 20 ? 24 : 100000 }]
  set next {}
  foreach name $waiting {
    set inst [$block findInst $name]
    set place [neighbours_place $inst $limit]
    if { $place eq {} } {
      lappend next $name
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  set waiting $next
}
if { [llength $waiting] > 0 } {
  utl::error FLW 974 "[llength $waiting] new cells have no placed neighbour, such as [lindex $waiting 0]."
}

# A new flop stays at the mean place of its nets where a released flop of
# its module and clock lies within 20 um, and otherwise starts at the
# nearest such flop, so that it lands beside the leaf net it joins below.
# Placed at the mean of its nets alone, a counter of the quantizer ended
# 150 um from its leaf buffer and broke the clock slew limit.
proc nearest_flop { candidates x y } {
  set best {}
  foreach candidate $candidates {
    lassign [[find_inst $candidate] getLocation] cx cy
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $best eq {} || $distance < [lindex $best 0] } {
      set best [list $distance $candidate]
    }
  }
  return $best
}

set reach [expr { 20 * [$block getDbUnitsPerMicron] }]
dict for {name candidates} $clock_neighbours {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lassign [nearest_flop $candidates $x $y] distance nearest
  if { $distance > $reach } {
    $inst setLocation {*}[[find_inst $nearest] getLocation]
  }
}

# Legalization
# Every released cell is LOCKED while the new ones find free sites, and gets
# its own status back after.
proc legalize { block released } {
  foreach inst [$block getInsts] {
    if { [dict exists $released [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM} } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $released $name] } {
      $inst setPlacementStatus [lindex [dict get $released $name] 3]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $released $name] && [lrange [dict get $released $name] 0 2] ne [list {*}[$inst getOrigin] [$inst getOrient]] } {
      incr moved
    }
  }
  if { $moved > 0 } {
    utl::error FLW 975 "$moved released cells moved in legalization."
  }
  check_placement
}
legalize $block $released
set moved 0

# Clock
# New flops join the leaf net of the nearest flop of their module and clock,
# so that the tree keeps its cells.
dict for {name candidates} $clock_neighbours {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set nearest [find_inst [lindex [nearest_flop $candidates $x $y] 1]]
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
}

# Scan
source $::env(FLOW_DIR)/common/patch_scan.tcl

# Timing of the new paths
# Released cells and nets are dont_touch during the repair, so that only the
# new cells are sized and only their nets buffered. Cells and nets that were
# dont_touch before (the spare cells) stay so afterwards.
estimate_parasitics -placement
# Setup is taken with scan_en held off, as sign-off's func mode takes it.
# With scan_en free the released scan_en paths stay worst at -74 ps, which
# the repair may not touch, and it stopped early with a clamp flag 8 ps short
# at sign-off.
set_case_analysis 0 [get_ports scan_en]
set setup [sta::worst_slack -max]
unset_case_analysis [get_ports scan_en]
set hold [sta::worst_slack -min]
utl::info FLW 978 "Placed patch: setup [format %.1f $setup], hold [format %.1f $hold]."
set touched {}
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if { [dict exists $released [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { ![dict exists $touched [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# Slew and load of the new nets, and of released nets that gained far sinks
repair_design

if { $setup < 0 || $hold < 0 } {
  # The margin covers the sign-off's derates and reconvergence, which the
  # flow's own timing leaves out; without it a clamp-flag path passed here and
  # missed setup at sign-off by 10 ps.
  if { $setup < 0 } {
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 30
    unset_case_analysis [get_ports scan_en]
  }
  if { $hold < 0 } {
    repair_timing -hold
  }
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize $block $released
utl::info FLW 979 "Repaired patch: setup [format %.1f [sta::worst_slack -max]], hold [format %.1f [sta::worst_slack -min]]."
set resized 0
set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $released [$inst getName]] } {
    lappend added [$inst getName]
  }
}

# Routing of the changed nets
set rerouted 0
dict for {name terms} [net_pins $block] {
  if { ![dict exists $before $name] || [dict get $before $name] ne $terms } {
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
utl::info FLW 976 "$rerouted nets to route."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_patch_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

# Timing after the patch, with extraction read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/7_patch.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -format end -group_path_count 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
utl::info FLW 977 "After the patch: setup [format %.1f [sta::worst_slack -max]], hold [format %.1f [sta::worst_slack -min]]."

set channel [open $::env(FLOW_PATCH_RESULTS)/patch.json w]
puts $channel "{\"cells_added\": [llength $added], \"registers_added\": [llength $registers], \"cells_removed\": [llength $removed], \"pins_rewired\": [llength $rewired], \"cells_resized\": $resized, \"cells_moved\": $moved, \"nets_rerouted\": $rerouted, \"lockup_latches_added\": $scan_lockups}"
close $channel

set channel [open $::env(FLOW_PATCH_RESULTS)/removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel

orfs_write_db $::env(FLOW_PATCH_RESULTS)/6_1_fill.odb
orfs_write_sdc $::env(FLOW_PATCH_RESULTS)/6_1_fill.sdc
