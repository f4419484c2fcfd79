# Point store in the front end, banks around the spine, encoder in the hub

set front_end $::env(FLOOR_FRONT_END)
set store_channel $::env(FLOOR_STORE_CHANNEL)
set spine $::env(FLOOR_SPINE)
set middle [expr { ($core_bottom + $core_top) / 2.0 }]
set spine_bottom [expr { $middle - $spine / 2.0 }]
set spine_top [expr { $middle + $spine / 2.0 }]

# Both point-store macros face west (R0), each with its own channel in front of
# its pins, and the strip west of them holds the input stage.
set stores [macros_of fakeram7_2048x39]
set x [expr { $core_left + $front_end }]
foreach store [lreverse $stores] {
  set x [expr { $x - [macro_width $store] }]
  put_macro $store [on_sites $x] [expr { $middle - [macro_height $store] / 2.0 }] R0
  set x [expr { $x - $store_channel }]
}

# Banks in name order: north-west R0, south-west MX, north-east MY, south-east
# R180. Every port edge then faces the spine, and every directory the hub.
set banks [macros_of vfe_bank]
set encoder [lindex [macros_of vfe_encoder] 0]
set bank_width [macro_width [lindex $banks 0]]
set bank_height [macro_height [lindex $banks 0]]
set hub_width [macro_width $encoder]

set channel [expr { ($core_right - $core_left - $front_end - 2 * $bank_width - $hub_width) / 4.0 }]
utl::info FLW 903 "Top: channels of [format %.2f $channel] um between front end, banks and hub."

set west [on_sites [expr { $core_left + $front_end + $channel }]]
set hub [on_sites [expr { $west + $bank_width + $channel }]]
set east [on_sites [expr { $hub + $hub_width + $channel }]]

lassign $banks north_west south_west north_east south_east
put_macro $north_west $west $spine_top R0
put_macro $south_west $west [expr { $spine_bottom - $bank_height }] MX
put_macro $north_east $east $spine_top MY
put_macro $south_east $east [expr { $spine_bottom - $bank_height }] R180
put_macro $encoder $hub $spine_top R0

# Unit regions
# Each crossbar slice is held in the half of the spine under its bank. Without
# that the placer pulls the slices toward the front end, which feeds all four,
# and the bank requests cross the die twice. Flat synthesis keeps hierarchical
# names on registers only, so the regions hold the registers and the logic
# follows them.
proc unit_region { name pattern x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
      $group addInst $inst
      incr members
    }
  }
  utl::info FLW 904 "Region $name: $members registers."
}

set spine_middle $middle
set slice_spans [list \
  [list $west $spine_middle [expr { $west + $bank_width }] $spine_top] \
  [list $west $spine_bottom [expr { $west + $bank_width }] $spine_middle] \
  [list $east $spine_middle [expr { $east + $bank_width }] $spine_top] \
  [list $east $spine_bottom [expr { $east + $bank_width }] $spine_middle]]
foreach bank $banks span $slice_spans {
  regexp {(\d+)$} [$bank getName] -> index
  unit_region slice$index "u_xbar.g_slice\\\[$index\\\].*" {*}$span
}

