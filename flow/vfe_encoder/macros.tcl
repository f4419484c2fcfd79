# Weight macros in a column at the north-east corner, pins facing the lanes to the west

# The hub is too narrow for the two macros side by side with a channel, so they
# are stacked.
lassign [macros_of fakeram7_64x256] weight0 weight1
set x [expr { $core_right - [macro_width $weight0] }]
set y [below_track [expr { $core_top - [macro_height $weight0] }]]
put_macro $weight0 $x $y R0
put_macro $weight1 $x [below_track [expr { $y - [macro_height $weight1] }]] R0
