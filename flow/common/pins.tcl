# Partition pins on the spine edge, clock pin in its middle

set block [ord::get_db_block]
set edge $::env(FLOOR_PIN_EDGE)
set die [$block getDieArea]
if { $edge eq "bottom" || $edge eq "top" } {
  set middle [expr { ([$die xMin] + [$die xMax]) / 2000.0 }]
} else {
  set middle [expr { ([$die yMin] + [$die yMax]) / 2000.0 }]
}

set signal_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq $::env(FLOOR_CLOCK_PORT) } {
    continue
  }
  lappend signal_pins [$bterm getName]
}

set_io_pin_constraint -pin_names $::env(FLOOR_CLOCK_PORT) \
  -region $edge:[expr { $middle - 1.0 }]-[expr { $middle + 1.0 }]
set_io_pin_constraint -pin_names $signal_pins -region $edge:*
