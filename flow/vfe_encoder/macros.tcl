# Weight macros in a column at the north-east corner, pins facing the lanes to the west

# The hub is too narrow for the two macros side by side with a channel, so they
# are stacked.
lassign [macros_of fakeram7_64x256] weight0 weight1
set x [expr { $core_right - [macro_width $weight0] }]
set y [below_track [expr { $core_top - [macro_height $weight0] }]]
put_macro $weight0 $x $y R0
# A gap between the two keeps the router out of the seam, where a wire to the
# lower macro's top pin shorted to the upper one.
set gap 2.0
put_macro $weight1 $x [below_track [expr { $y - $gap - [macro_height $weight1] }]] R0
