# Standard-cell power of the netlist in each window of the workload run

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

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
  incr ::annotated
}

proc input_activity { port value duty } {
  set_power_activity -input_ports [get_ports $port] -activity $value -duty $duty
}

# Clock ports keep their clocks' own activity.
foreach window $::env(CHECK_WINDOWS) {
  set ::annotated 0
  set ::missed 0
  source $window
  puts "WINDOW [file rootname [file tail $window]] annotated $::annotated missed $::missed"
  report_power -digits 6
}
