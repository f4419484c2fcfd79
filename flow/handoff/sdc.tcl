# Standalone constraints of one level, mode and corner

# The layout is read from DEF, so that the helper behind the port budgets
# knows the SRAMs and partitions as blocks and leaves their clock pins out of
# the mean arrival, as in sign-off.
foreach library $::env(HANDOFF_LIBS) { read_liberty $library }
foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# The committed constraints set their port budgets against the built tree's
# mean arrival, and source their partners by paths from the project's root.
set ::clock_tree_built 1
cd $::env(HANDOFF_ROOT)
source $::env(HANDOFF_CONSTRAINTS)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}

write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)
