# Weight macros along the north edge, pins facing each other across one channel

lassign [macros_of fakeram7_64x256] weight0 weight1
place_macro_row [list [list $weight0 MY] channel [list $weight1 R0]] \
  $core_left $core_right $core_top
