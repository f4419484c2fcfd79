# Standard-cell power of the netlist in each window of the workload run

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)
foreach {instance spef} $::env(CHECK_SPEFS) {
  if {$instance eq "."} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

foreach {clock period} $::env(CHECK_CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_power_activity -input -activity 0.0 -duty 0.0

# Pins are found by their exact names, which hold brackets and dollar signs.
# Activities come per core clock cycle and are set as densities.
set period [sta::clock_min_period [sta::cmd_mode]]

proc activity { name value duty } {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || $pin eq "" } {
    incr ::missed
    return
  }
  sta::set_power_pin_activity $pin [expr { $value / $::period }] $duty
  set ::annotation($name) $value
  incr ::annotated
}

proc input_activity { port value duty } {
  set_power_activity -input_ports [get_ports $port] -activity $value -duty $duty
}

# Classes of the split
set classes [dict create]
set stream [open $::env(CHECK_CLASSES)]
while {[gets $stream line] >= 0} {
  dict set classes [lindex $line 1] [lindex $line 0]
}
close $stream

set ungated {}
set stream [open $::env(CHECK_UNGATED)]
while {[gets $stream line] >= 0} {
  lappend ungated [lindex $line 0] [sta::time_ui_sta [lindex $line 1]]
}
close $stream

# Clock ports keep their clocks' own activity.
foreach window $::env(CHECK_WINDOWS) {
  set name [file rootname [file tail $window]]
  set ::annotated 0
  set ::missed 0
  array unset ::annotation
  source $window
  puts "WINDOW $name annotated $::annotated missed $::missed"
  report_power -digits 6

  # power of each class
  set sums [dict create]
  foreach class {ungated gated register logic macro} {
    dict set sums $class {0.0 0.0 0.0}
  }
  foreach instance [sta::network_leaf_instances] {
    set full_name [string map {\\ {}} [get_full_name $instance]]
    set class logic
    if {[dict exists $classes $full_name]} {
      set class [dict get $classes $full_name]
    }
    lassign [sta::instance_power $instance [sta::cmd_scene]] internal switching leakage
    lassign [dict get $sums $class] sum_internal sum_switching sum_leakage
    dict set sums $class [list [expr { $sum_internal + $internal }] [expr { $sum_switching + $switching }] \
                            [expr { $sum_leakage + $leakage }]]
  }
  dict for {class values} $sums {
    puts "SPLIT $name $class [join $values { }]"
  }

  # Both the annotation and the activity that the power was computed with must be
  # two transitions per period on the ungated tree. OpenSTA takes a clock's own
  # activity there whatever was annotated, so the annotation is checked apart.
  set checked 0
  foreach {pin clock_period} $ungated {
    set annotated -
    if {[info exists ::annotation($pin)]} {
      set annotated [format %.4g [expr { $::annotation($pin) * $clock_period / $period }]]
    }
    set found [sta::find_pin $pin]
    set used -
    if {$found ne "NULL" && $found ne ""} {
      set used [format %.4g [expr { [lindex [get_property $found activity] 0] * $clock_period }]]
    }
    incr checked
    if {$annotated eq "-" || $used eq "-" || abs($annotated - 2.0) > 0.02 || abs($used - 2.0) > 0.02} {
      puts "RATE_OFF $name $pin $annotated $used"
    }
  }
  puts "RATES $name $checked"
}
