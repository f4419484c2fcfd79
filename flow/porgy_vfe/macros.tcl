# Point store in the front end, banks around the spine, encoder in the hub

set front_end $::env(FLOOR_FRONT_END)
set spine $::env(FLOOR_SPINE)
set middle [expr { ($core_bottom + $core_top) / 2.0 }]
set spine_bottom [expr { $middle - $spine / 2.0 }]
set spine_top [expr { $middle + $spine / 2.0 }]

# Point store: both macros face west (R0), east of the front end's logic
# strip. Macro B ends at the front end's east edge, so its blocked back faces
# the west banks across the plain channel; macro A stands a pin channel west
# of it. Each macro's pin registers and hold buffers sit in the channel in
# front of its pins: A's in the logic strip, B's between the two macros, which
# the router reaches over A on M5 to M7.
set stores [macros_of fakeram7_2048x39]
lassign $stores store_a store_b
set store_bottom [expr { $middle - [macro_height $store_a] / 2.0 }]
set store_top [expr { $store_bottom + [macro_height $store_a] }]
set front_east [expr { $core_left + $front_end }]
set store_b_x [on_sites [expr { $front_east - [macro_width $store_b] }]]
set store_a_x [on_sites [expr { $store_b_x - $::env(FLOOR_STORE_CHANNEL) - [macro_width $store_a] }]]
set store_east [expr { $store_b_x + [macro_width $store_b] }]
put_macro $store_a $store_a_x $store_bottom R0
put_macro $store_b $store_b_x $store_bottom R0
utl::info FLW 906 "Point store: logic strip [format %.2f [expr { $store_a_x - $core_left }]] um, pin channel [format %.2f [expr { $store_b_x - $store_a_x - [macro_width $store_a] }]] um."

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
proc unit_region { name patterns boxes } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set area [expr { $area + ($x1 - $x0) * ($y1 - $y0) }]
  }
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
  utl::info FLW 904 "Region $name: $members registers in [format %.0f $area] um2."
}

# The crossbar slices need no region: every one of their registers is a port
# register of a bank and is held at its pin for global placement. A region
# keeps the placer's other cells out, so the spine is left free for the logic
# between the slices and the hub.

# The input stage in front of the point pins at mid height, and the rest of
# the front end around it: the strip west of macro A and the areas north and
# south of the point store, within the front end's width. The front end would
# otherwise gather at the hub with everything else, and its pipeline would
# cross the die twice. It is also kept out of the plain channel east of macro
# B: a first placement that allowed it there packed the front end into that
# channel at the spine's mouth, where global routing overflowed. The point
# store's pin registers are held at its pins instead.
set input_bottom [expr { $middle - $::env(FLOOR_INPUT_SPAN) / 2.0 }]
set input_top [expr { $middle + $::env(FLOOR_INPUT_SPAN) / 2.0 }]
unit_region input {{^u_input\.} {^input_rst\$}} \
  [list [list $core_left $input_bottom $store_a_x $input_top]]
unit_region front {{^u_quantizer\.} {^u_insert_queue\.} {^u_pass2_seq\.(?!issue_)} {^front_rst\$}} \
  [list [list $core_left $store_top $store_east $core_top] \
        [list $core_left $core_bottom $store_east $store_bottom] \
        [list $core_left $input_top $store_a_x $store_top] \
        [list $core_left $store_bottom $store_a_x $input_bottom]]

# Hub registers in a band at mid-spine under the encoder, and the drain's port
# stage behind the feature pins at the east end of the spine. The hub's
# registers that take the encoder's updates are held at its pins too.
set band $::env(FLOOR_HUB_BAND)
unit_region hub {{^u_xbar\.hub_} {^u_xbar\.update_seen} {^xbar_rst\$} {^u_pass2_seq\.issue_}} \
  [list [list $hub [expr { $middle - $band / 2.0 }] [expr { $hub + $hub_width }] [expr { $middle + $band / 2.0 }]]]

unit_region port {{^u_drain\.port_valid} {^u_drain\.skid} {^u_drain\.m_axis_vox_} {^port_rst\$}} \
  [list [list [expr { $east + $bank_width }] $spine_bottom $core_right $spine_top]]
