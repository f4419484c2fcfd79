# Macros legal after their placement: inside the core, on the grid, fixed,
# SRAMs upright, and clear of each other

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set faults 0

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::warn FLW 940 "Macro $name lies outside the core."
    incr faults
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    utl::warn FLW 941 "Macro $name is off the manufacturing grid at ($x, $y)."
    incr faults
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    utl::warn FLW 942 "Macro $name is not fixed ([$inst getPlacementStatus])."
    incr faults
  }
  # Partitions at the top may be mirrored, SRAMs may not.
  set partition [expr { [info exists ::env(FLOOR_BLOCKS)] && [[$inst getMaster] getName] in $::env(FLOOR_BLOCKS) }]
  if { !$partition && [$inst getOrient] ni {R0 MY} } {
    utl::warn FLW 943 "Macro $name stands in [$inst getOrient], not upright."
    incr faults
  }
}

for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      utl::warn FLW 944 "Macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap."
      incr faults
    }
  }
}

if { $faults } {
  utl::error FLW 945 "$faults macro placement faults."
}
utl::info FLW 946 "[llength $macros] macros placed legally."
