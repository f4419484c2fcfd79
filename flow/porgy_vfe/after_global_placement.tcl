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
