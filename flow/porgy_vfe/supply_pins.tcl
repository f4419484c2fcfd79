# Supply pins on the M9 straps, where the bumps land

set block [ord::get_db_block]
set pin_layer [[$block getTech] findLayer M9]

foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 985 "Supply net $name has no block terminal."
  }

  # The final stage also runs on a database that went through it before the
  # ECO, so pins left on M9 from that run are taken off first.
  foreach bpin [$bterm getBPins] {
    set layers {}
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
    if { [lsort -unique $layers] eq [list [$pin_layer getName]] } {
      odb::dbBPin_destroy $bpin
    }
  }

  set bpin [odb::dbBPin_create $bterm]
  set straps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getTechLayer] ne $pin_layer || [$wire getWireShapeType] ne "STRIPE" } {
        continue
      }
      odb::dbBox_create $bpin $pin_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      incr straps
    }
  }
  if { $straps == 0 } {
    utl::error FLW 986 "Supply net $name has no strap on [$pin_layer getName]."
  }
  $bpin setPlacementStatus FIRM
  utl::info FLW 987 "$name: $straps pin shapes on its [$pin_layer getName] straps."
}
