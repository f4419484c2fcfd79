# Synthesis of one level with gatesyn, driven by the variables that tools/flow.mk sets

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# Libraries
# The standard cells come first, since the first file sets the units, and the
# macros' views last.
foreach library [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $library
}
read_lef $::env(SYNTH_LEFS)

# Flops map to DFFHQN only, which the layout swaps for its scan twin. Clock
# gates are never inferred, so the instantiated ones are the only ones.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Sources
set options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# Registers keep their names, polarity and equal copies, so that the netlist
# pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
file delete -force $out/stages
synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -violators > $out/limits.txt

# Threshold flavours
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set total 0
dict for {flavour count} $counts {
  incr total $count
}
set channel [open $out/flavours.txt w]
dict for {flavour count} $counts {
  puts $channel [format "%-6s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $channel

# Netlist
write_netlist $out/synth.v
write_register_record $out/registers.tsv
