# Top pins by interface: points west, features east, the rest south

set block [ord::get_db_block]
set hub_west 0.0
set hub_east 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if { $master eq "vfe_encoder" } {
    set hub [expr { ([$box xMin] + [$box xMax]) / 2000.0 }]
  }
  if { $master eq "vfe_bank" && [$box yMin] < [[$block getDieArea] yMax] / 2 } {
    if { [$box xMin] < [[$block getDieArea] xMax] / 2 } {
      set hub_west [expr { [$box xMax] / 1000.0 }]
    } else {
      set hub_east [expr { [$box xMin] / 1000.0 }]
    }
  }
}

proc port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Points enter in front of the input stage at mid height, and features leave
# beside the east end of the spine. The 155 feature pins take twice the
# spine's height, so that their port buffers stand in two columns instead of
# one that overflows the spine.
set core [$block getCoreArea]
set middle [expr { ([$core yMin] + [$core yMax]) / 2000.0 }]
set input_span $::env(FLOOR_INPUT_SPAN)
set feature_span $::env(FLOOR_FEATURE_SPAN)
set_io_pin_constraint -pin_names [port_names s_axis_pts_*] \
  -region left:[expr { $middle - $input_span / 2.0 }]-[expr { $middle + $input_span / 2.0 }]
set_io_pin_constraint -pin_names [port_names m_axis_vox_*] \
  -region right:[expr { $middle - $feature_span / 2.0 }]-[expr { $middle + $feature_span / 2.0 }]

# The core clock enters under the hub, and so does the scan enable, whose
# tree reaches every flop of the die.
set_io_pin_constraint -pin_names core_clk -region bottom:[expr { $hub - 1.0 }]-[expr { $hub + 1.0 }]
set_io_pin_constraint -pin_names scan_en -region bottom:[expr { $hub + 2.0 }]-[expr { $hub + 4.0 }]
# The rest of the south pins stand under the hub too, between the southern
# banks. Under a bank a pin's wire has no way north but a detour round it, and
# a scan input there broke its slew limit.
set south {}
foreach pattern {ahb_* irq hclk hresetn core_rst_n scan_in* scan_out*} {
  lappend south {*}[port_names $pattern]
}
set_io_pin_constraint -pin_names $south -region bottom:[expr { $hub_west + 1.0 }]-[expr { $hub_east - 1.0 }]
