# Failing endpoints and port paths across the hierarchy, one mode and corner

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(FLAT_CORNER)
set output [open $::env(FLAT_OUT) w]

# Libraries
# Every threshold flavour is read, since the netlists mix them. The SRAMs have
# one view, which serves both corners.
set process [dict get {slow SS fast FF} $corner]
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122} {
    set stem asap7sc7p5t_[format $group $flavour $process]
    read_liberty [lindex [glob $platform/$stem.lib $platform/$stem.lib.gz] 0]
  }
  # Sequential cells from the copies whose clock gates pass every edge
  read_liberty $::env(FLAT_SEQUENTIAL)/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_64x256 fakeram7_2048x39} {
  read_liberty $platform/$macro.lib
}

# Netlists and parasitics
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
foreach {instance spef} $::env(FLAT_SPEFS) {
  if {$instance eq "."} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Constraints, with the clocks propagated through the built trees
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Analysis as sign-off sets it
sta::set_analysis_type_cmd on_chip_variation
sta::set_crpr_enabled 1
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Times from the commands are in seconds, and properties in ps
proc ps {time} {
  format %.1f [sta::time_sta_ui $time]
}

proc loaded {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# Annotation
# A net that its SPEF lacks is timed with its pin loads alone. Drivers without
# loads are left out.
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
set sections 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $name -> partial]} {
    incr sections
    continue
  }
  if {$name eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [sta::get_port_pin [sta::find_port [sta::top_instance] $name]]
  }
  if {$partial ne "" || [loaded $pin]} {
    lappend unannotated $name
  }
}
if {$sections != 2} {
  error "cannot read report_parasitic_annotation"
}
puts $output "unannotated [llength $unannotated] [lrange $unannotated 0 9]"

# Worst and total slack
foreach {check side} {setup max hold min} {
  puts $output "slack $check [ps [sta::worst_slack_cmd $side]] [ps [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]"
}

# One path and its points, with the capture clock's delay and the check's own
# margin
proc master {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

proc write_path {kind key end} {
  global output
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  set launch [expr {$launch eq "" || $launch eq "NULL" ? "none" : [get_name $launch]}]
  set capture [expr {$capture eq "" || $capture eq "NULL" ? "none" : [get_name $capture]}]
  set type check
  if {[$end is_path_delay]} {
    set type max_delay
  } elseif {[$end is_gated_clock]} {
    set type gate
  } elseif {[$end is_output_delay]} {
    set type output
  } elseif {[$end is_unconstrained]} {
    set type none
  }
  puts $output "$kind $key [ps [$end slack]] [get_full_name $start] [get_full_name $finish] $launch $capture $type [master $start] [master $finish]"
  puts $output "times [ps [$end data_arrival_time]] [ps [$end data_required_time]] [ps [$end target_clk_delay]] [ps [$end margin]]"
  set points {}
  foreach point [get_property $end points] {
    lappend points [get_full_name [get_property $point pin]] [format %.1f [get_property $point arrival]]
  }
  puts $output "points [join $points]"
}

# The same paths as report_checks prints them, in the same order, with every
# stage's load, slew and fanout
proc write_reports {key args} {
  global output
  # The body runs in the frame of with_output_to_variable, whose own args would
  # stand in for these, so the command goes in whole.
  set command [list report_checks {*}$args -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1]
  with_output_to_variable text $command
  puts $output "reports $key"
  foreach line [split [string trimright $text] "\n"] {
    puts $output "| $line"
  }
  puts $output "report end"
}

# Every failing endpoint, the worst path of each
foreach side {max min} {
  set search [list -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set ends [find_timing_paths {*}$search]
  foreach end $ends {
    write_path failing $side $end
  }
  puts $output "listed $side [llength $ends]"
  if {[llength $ends]} {
    write_reports $side {*}$search
  }
}

# Port groups of the partitions
# The caller lists each group with a name and the partition pins of every
# instance. The worst setup path through the group's pins is written with its
# points, and the mean clock arrival of every instance's registers is the
# reference of the partition's port budgets.
if {$::env(GRADE_GROUPS) ne ""} {
  set clock [get_clocks core_clk]
  set sums {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} continue
    set name [get_full_name $cell]
    set instance [expr {[string first / $name] < 0 ? "." : [lindex [split $name /] 0]}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || max(abs($early), abs($late)) > 1e9} continue
    dict lappend sums $instance [expr {($early + $late) / 2.0}]
  }
  dict for {instance arrivals} $sums {
    puts $output "mean $instance [format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]] [llength $arrivals]"
  }

  set groups [open $::env(GRADE_GROUPS)]
  while {[gets $groups line] >= 0} {
    if {[string trim $line] eq ""} continue
    set key [lindex $line 0]
    set pins [get_pins -quiet [lrange $line 1 end]]
    if {[llength $pins] == 0} {
      error "group $key: no pin matches [lrange $line 1 end]"
    }
    set ends [find_timing_paths -through $pins -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts $output "untimed $key [llength $pins]"
      continue
    }
    write_path through $key [lindex $ends 0]
    write_reports $key -through $pins -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack
  }
  close $groups
}

puts $output end
close $output
