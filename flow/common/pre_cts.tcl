# Root gate beside the clock pin
#
# The tree builder takes the SRAM clock pins as sinks of the register tree and
# balances them with the registers, each on a leaf buffer of its own.

set block [ord::get_db_block]
set clock_port [$block findBTerm $::env(FLOOR_CLOCK_PORT)]

# A partition clocks everything from one gate behind its clock pin, so the gate
# goes on the first row right above the pin and the tree starts there.
if { [info exists ::env(FLOOR_ROOT_GATE)] && $::env(FLOOR_ROOT_GATE) } {
  set root_gate ""
  foreach iterm [[$clock_port getNet] getITerms] {
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      set root_gate [$iterm getInst]
    }
  }
  if { $root_gate eq "" } {
    utl::error FLW 950 "No clock gate on $::env(FLOOR_CLOCK_PORT)."
  }
  set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
  set width [[$root_gate getMaster] getWidth]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2 }]
  $root_gate setLocation $x [[$block getCoreArea] yMin]
  $root_gate setPlacementStatus PLACED
  detailed_placement
  lassign [$root_gate getOrigin] x y
  utl::info FLW 951 "Root gate [$root_gate getName] at ([expr { $x / 1000.0 }], [expr { $y / 1000.0 }])."
}
