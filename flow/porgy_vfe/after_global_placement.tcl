# After global placement: hooks released, regions dropped, cells off the
# blocks, supplies checked

source $::env(FLOW_DIR)/porgy_vfe/release_after_placement.tcl

# The legalizer keeps every cell that is not in a region out of it, so with
# the regions in place it would throw the logic around the unit registers into
# the nearest free channel. They have done their work once the global placer
# has placed the registers, and are dropped here.
set block [ord::get_db_block]
set regions [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 979 "$regions unit regions dropped before legalization."

source $::env(FLOW_DIR)/porgy_vfe/off_blocks.tcl

# Port buffers
# The port buffering before global placement leaves core_rst_n bare, since it
# feeds only the reset synchronizer's flops. A repair buffer there was removed
# again by the setup repair after legalization, and sign-off wants a buffer
# between every switching input and its logic. The inputs named in
# FLOOR_PORT_BUFFERS get a dont_touch buffer of their own here.
foreach name $::env(FLOOR_PORT_BUFFERS) {
  set net [$block findNet $name]
  insert_buffer -net $name -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name input_$name -net_name ${name}_buffered
  set buffer [[lindex [$net getITerms] 0] getInst]
  $buffer setDoNotTouch 1
  utl::info FLW 991 "Input $name buffered by [$buffer getName]."
}
