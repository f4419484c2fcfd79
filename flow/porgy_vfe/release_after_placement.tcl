# After each global placement

set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
foreach iterm $::held_scan_enables {
  $iterm connect $scan_enable
}
foreach register $::held_port_registers {
  $register setPlacementStatus PLACED
}
utl::info FLW 978 "Scan enable pins back on, [llength $::held_port_registers] port registers released."
