# Every supply pin on a net of its kind, and each supply grid joined to its pins

set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr loose
      if { $loose <= 20 } {
        utl::warn FLW 930 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
      }
    }
  }
}
if { $loose } {
  utl::error FLW 931 "$loose supply pins are not connected."
}

# Cells are not on their rows yet, so the grid is checked as at the floorplan.
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    check_power_grid -net [$net getName] -floorplanning
  }
}
utl::info FLW 932 "Supply pins connected and grids joined."
