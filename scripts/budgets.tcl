# Worst setup slack of each port group, one level and corner, as sign-off times it

set output [open $::env(BUDGET_OUT) w]

# Libraries and design
suppress_msg 1212
foreach library $::env(BUDGET_LIBS) {
  read_liberty $library
}
read_verilog $::env(BUDGET_NETLIST)
link_design $::env(BUDGET_TOP)

set spef $::env(BUDGET_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Constraints as sign-off had them in force
# The sign-off's effective SDC holds the port delays already resolved against
# the register nearest the mean clock arrival. The helper that picks it cannot
# tell the SRAM and partition clock pins from register sinks without a layout
# database, so read here it would pick another register at the top.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(BUDGET_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Annotation
# A driver whose net has no load (an unused carry or SRAM output) has no wire
# and no parasitics, and is not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "cannot read report_parasitic_annotation"
}
set unannotated 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found"
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    incr unannotated
    puts "unannotated driver with loads: $name"
  }
}
puts $output "unannotated $unannotated"

# Ports and clock sources, for the caller's coverage check
foreach port [get_ports *] {
  puts $output "port [get_full_name $port] [get_property $port direction]"
}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    puts $output "clock [get_full_name $clock] [get_full_name $source]"
  }
}

# Port groups
set groups [open $::env(BUDGET_GROUPS)]
while {[gets $groups line] >= 0} {
  if {[string trim $line] eq ""} continue
  set key [lindex $line 0]
  set how [lindex $line 1]
  set patterns [lrange $line 2 end]
  if {[string match */* [lindex $patterns 0]]} {
    set objects [get_pins -quiet $patterns]
  } else {
    set objects [get_ports -quiet $patterns]
  }
  if {[llength $objects] == 0} {
    error "group $key: nothing matches $patterns"
  }
  foreach object $objects {
    puts $output "member $key [get_full_name $object]"
  }
  set worst ""
  foreach path [find_timing_paths -$how $objects -path_delay max -group_path_count 1] {
    set slack [$path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    puts $output "slack $key [llength $objects] none"
  } else {
    lassign $worst slack from to
    puts $output "slack $key [llength $objects] [format %.1f [expr {$slack * 1e12}]] $from $to"
  }
}
close $groups

puts $output "end"
close $output
