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

set_io_pin_constraint -pin_names [port_names s_axis_pts_*] -region left:*
set_io_pin_constraint -pin_names [port_names m_axis_vox_*] -region right:*

# The core clock enters under the hub, and the fabric clock beside it.
set_io_pin_constraint -pin_names core_clk -region bottom:[expr { $hub - 1.0 }]-[expr { $hub + 1.0 }]
set south {}
foreach pattern {ahb_* irq hclk hresetn core_rst_n scan_*} {
  lappend south {*}[port_names $pattern]
}
set_io_pin_constraint -pin_names $south -region bottom:*
