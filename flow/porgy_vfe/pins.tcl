# Top pins by interface: points west, features east, the rest south

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "vfe_encoder" } {
    set hub [expr { ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2000.0 }]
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
set south {}
foreach pattern {ahb_* irq hclk hresetn core_rst_n scan_in* scan_out*} {
  lappend south {*}[port_names $pattern]
}
set_io_pin_constraint -pin_names $south -region bottom:*
