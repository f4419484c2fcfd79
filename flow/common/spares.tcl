# Spare cell groups for metal-only ECOs

# The groups are placed after the grid and before global placement, so the
# placer works around them. flow/scripts/spare_grid.py finds their places
# from the floorplan that this script writes out, and the cells are created
# here as FIXED and dont_touch, inputs tied to their group's tie cells and
# outputs open.
set block [ord::get_db_block]
set spare_work [file join $::env(OBJECTS_DIR) spares]
file mkdir $spare_work

proc box_list { box } {
  return "\[[$box xMin], [$box yMin], [$box xMax], [$box yMax]\]"
}

# Floorplan as the grid script reads it
set rows {}
foreach row [$block getRows] {
  set site [$row getSite]
  lappend rows "\[[box_list [$row getBBox]], \"[$row getOrient]\", [$site getWidth]\]"
}

set blocks {}
set fixed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set halo [$inst getHalo]
    set margin [expr { $halo eq "NULL" ? 0 : [$halo xMax] }]
    set pins {}
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" } {
        continue
      }
      set box [$iterm getBBox]
      lappend pins "\[[expr { ([$box xMin] + [$box xMax]) / 2 }], [expr { ([$box yMin] + [$box yMax]) / 2 }]\]"
    }
    set name [string map {\\ \\\\ \" \\\"} [$inst getName]]
    lappend blocks "{\"name\": \"$name\", \"box\": [box_list [$inst getBBox]], \"halo\": $margin, \"pins\": \[[join $pins {, }]\]}"
  } elseif { [$inst isFixed] } {
    lappend fixed [box_list [$inst getBBox]]
  }
}

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages "{\"box\": [box_list [$blockage getBBox]], \"soft\": [expr { [$blockage isSoft] ? "true" : "false" }]}"
}

set masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [string match CORE* [$master getType]] } {
      lappend masters "\"[$master getName]\": \[[$master getWidth], [$master getHeight]\]"
    }
  }
}

set floor [file join $spare_work floor.json]
set stream [open $floor w]
puts $stream "{\"level\": \"$::env(DESIGN_NAME)\", \"dbu\": [$block getDefUnits], \"core\": [box_list [$block getCoreArea]],"
puts $stream " \"rows\": \[[join $rows ",\n  "]\],"
puts $stream " \"blocks\": \[[join $blocks ",\n  "]\],"
puts $stream " \"fixed\": \[[join $fixed ", "]\],"
puts $stream " \"blockages\": \[[join $blockages ", "]\],"
puts $stream " \"masters\": {[join $masters ", "]}}"
close $stream

# Places of the groups
set plan [file join $spare_work plan.tcl]
set port_band [expr { [info exists ::env(FLOOR_PORT_BAND)] ? $::env(FLOOR_PORT_BAND) : 0 }]
exec python3 $::env(FLOW_DIR)/scripts/spare_grid.py --floor $floor --mix $::env(FLOW_DIR)/spares.json \
  --port-band $port_band --tcl $plan --record [file join $::env(RESULTS_DIR) spares.json] >@ stdout 2>@ stderr
source $plan

set ::spare_insts {}
proc spare_inst { name master_name x y orient } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 940 "Spare master $master_name is not in the libraries."
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::spare_insts $inst
  return $inst
}

# Tie cells first, then every input of the group's cells on their nets
set spare_nets {}
foreach tie $spare_ties {
  lassign $tie name master x y orient net_name
  set inst [spare_inst $name $master $x $y $orient]
  set net [odb::dbNet_create $block $net_name]
  lappend spare_nets $net
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
}
set tied 0
foreach cell $spare_cells {
  lassign $cell name master x y orient net_name
  set inst [spare_inst $name $master $x $y $orient]
  set net [$block findNet $net_name]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm isInputSignal] } {
      $iterm connect $net
      incr tied
    }
  }
}
global_connect

# Repair, the clock tree, scan and fill leave these alone.
foreach inst $::spare_insts {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
utl::info FLW 941 "Spare cells: [llength $spare_cells] cells and [llength $spare_ties] tie cells, $tied inputs tied."

source $::env(FLOW_DIR)/common/check_supply.tcl
