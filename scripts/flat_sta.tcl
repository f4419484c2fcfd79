# Flat timing session across the hierarchy, one mode and corner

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

# Worst and total slack
if {"slack" in $::env(FLAT_TASKS)} {
  # A net that its SPEF lacks is timed with its pin loads alone, which is how a
  # stale or partial extraction shows. Drivers without loads are left out.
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
  foreach {check side} {setup max hold min} {
    puts $output "slack $check [ps [sta::worst_slack_cmd $side]] [ps [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]"
  }
  with_output_to_variable text {
    report_checks -path_delay max -group_path_count 3 -format end -digits 1
    report_checks -path_delay min -group_path_count 3 -format end -digits 1
  }
  foreach line [split $text "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      puts $output "path [string trim $line]"
    }
  }
}

# Clock arrival at every core_clk register and SRAM clock pin, the mean of
# early and late, so that the derate does not count as skew
if {"arrivals" in $::env(FLAT_TASKS)} {
  set clock [get_clocks core_clk]
  set sinks [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"] {
    lappend sinks {*}[get_pins -of_objects $cell -filter "name == clk"]
  }
  foreach pin [lsort -unique $sinks] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    # An unclocked pin reads as infinite.
    if {[string is double -strict $early] && [string is double -strict $late] && max(abs($early), abs($late)) < 1e9} {
      puts $output "arrival [get_full_name $pin] [format %.2f [expr {($early + $late) / 2.0}]]"
    } else {
      puts $output "unclocked [get_full_name $pin]"
    }
  }
}

# Register-to-register hops, worst setup slack of each
if {"hops" in $::env(FLAT_TASKS)} {
  source $::env(FLAT_HOPS)
  foreach hop $hops {
    lassign $hop name from to
    set from_cells [lmap instance $from { sta::find_instance $instance }]
    set to_pins [lmap pin $to { sta::find_pin $pin }]
    if {"NULL" in $from_cells || "NULL" in $to_pins} {
      puts $output "hop $name missing"
      continue
    }
    set ends [find_timing_paths -from $from_cells -to $to_pins -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
      puts $output "hop $name untimed"
      continue
    }
    set end [lindex $ends 0]
    puts $output "hop $name [format %.1f [get_property $end slack]] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
  }
}

puts $output end
close $output
