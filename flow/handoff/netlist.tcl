# Timing and power-aware netlists of a level, from its final database

read_db $::env(RESULTS_DIR)/6_final.odb

# Fill, decap and tap cells have no signal pin and are left out of both.
set physical {}
foreach master [lsort -unique [lmap instance [[ord::get_db_block] getInsts] { $instance getMaster }]] {
  set signals 0
  foreach pin [$master getMTerms] {
    if { [$pin getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { !$signals } {
    lappend physical [$master getName]
  }
}

set level $::env(HANDOFF_LEVEL)
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_DIR)/$level.pg.v
