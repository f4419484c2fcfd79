# Point store in the front end, banks around the spine, encoder in the hub

set front_end $::env(FLOOR_FRONT_END)
set spine $::env(FLOOR_SPINE)
set middle [expr { ($core_bottom + $core_top) / 2.0 }]
set spine_bottom [expr { $middle - $spine / 2.0 }]
set spine_top [expr { $middle + $spine / 2.0 }]

# Point store: macro A faces west (R0) over the input strip, and macro B
# stands back to back with it, facing east (MY) toward the rest of the front
# end and the spine. Each macro's pin registers and hold buffers then sit in
# the logic that feeds it, and the front end has one wide strip beside the
# spine instead of two narrow channels between tall macros.
set stores [macros_of fakeram7_2048x39]
lassign $stores store_a store_b
set store_bottom [expr { $middle - [macro_height $store_a] / 2.0 }]
set store_top [expr { $store_bottom + [macro_height $store_a] }]
set store_a_x [on_sites [expr { $core_left + $::env(FLOOR_INPUT_DEPTH) }]]
set store_b_x [expr { $store_a_x + [macro_width $store_a] }]
set store_east [expr { $store_b_x + [macro_width $store_b] }]
put_macro $store_a $store_a_x $store_bottom R0
put_macro $store_b $store_b_x $store_bottom MY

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
# Flat synthesis keeps hierarchical names on registers only, so each region
# holds the registers of one unit and the logic follows them. A unit's own copy
# of the last reset flop goes with it.
proc unit_region { name patterns x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if { [regexp $pattern $inst_name] } {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if { $members == 0 } {
    utl::error FLW 905 "Region $name holds no register."
  }
  utl::info FLW 904 "Region $name: $members registers in [format %.0f [expr { ($x1 - $x0) * ($y1 - $y0) }]] um2."
}

# The crossbar slices need no region: every one of their registers is a port
# register of a bank and is held at its pin for global placement. A region
# keeps the placer's other cells out, so the spine is left free for the logic
# between the slices and the hub.

# The input stage in front of the point pins, and the rest of the front end in
# the strip east of macro B beside the spine. The front end would otherwise
# gather at the hub with everything else, and its pipeline would cross the
# die twice. The point store's pin registers are held at its pins instead.
set input_east [expr { $core_left + $::env(FLOOR_INPUT_DEPTH) }]
set input_bottom [expr { $middle - $::env(FLOOR_INPUT_SPAN) / 2.0 }]
set input_top [expr { $middle + $::env(FLOOR_INPUT_SPAN) / 2.0 }]
unit_region input {{^u_input\.} {^input_rst\$}} \
  $core_left $input_bottom $input_east $input_top
unit_region front {{^u_quantizer\.} {^u_insert_queue\.} {^u_pass2_seq\.(?!issue_)} {^front_rst\$}} \
  $store_east $core_bottom $west $core_top

# Hub registers in a band at mid-spine under the encoder, and the drain's port
# stage behind the feature pins at the east end of the spine. The hub's
# registers that take the encoder's updates are held at its pins too.
set band $::env(FLOOR_HUB_BAND)
unit_region hub {{^u_xbar\.hub_} {^u_xbar\.update_seen} {^xbar_rst\$} {^u_pass2_seq\.issue_}} \
  $hub [expr { $middle - $band / 2.0 }] [expr { $hub + $hub_width }] [expr { $middle + $band / 2.0 }]

unit_region port {{^u_drain\.port_valid} {^u_drain\.skid} {^u_drain\.m_axis_vox_} {^port_rst\$}} \
  [expr { $east + $bank_width }] $spine_bottom $core_right $spine_top
