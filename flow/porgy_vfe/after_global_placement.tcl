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
# The port buffering before global placement leaves core_rst_n bare (it feeds
# only the reset synchronizer's flops), and sign-off wants a buffer between
# every switching input and its logic. Any input still bare gets one here,
# before legalization.
set bare 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
       || [$bterm getName] in {core_clk hclk} } {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffered 1
    }
  }
  if { !$buffered && [llength [$net getITerms]] > 0 } {
    set name [$bterm getName]
    if { [string match {*\[*} $name] } {
      utl::warn FLW 992 "Input $name has no buffer and is left as it is."
      continue
    }
    insert_buffer -net $name -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name input_$name -net_name ${name}_buffered
    incr bare
  }
}
utl::info FLW 991 "$bare bare input ports buffered."
