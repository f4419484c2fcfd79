# Before each global placement

source $::env(FLOW_DIR)/porgy_vfe/port_registers.tcl

# scan_en reaches every flop of the die from one pin, and in the placer's wire
# model such a net pulls all the outermost cells toward the middle. Its pins
# are taken off for global placement and put back after it; the net gets its
# buffer tree from the repair that follows.
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set ::held_scan_enables [$scan_enable getITerms]
foreach iterm $::held_scan_enables {
  $iterm disconnect
}
utl::info FLW 977 "[llength $::held_scan_enables] scan enable pins held off for global placement."
