# Macros placed by the level's plan, found by master name

proc macros_of { master_name { pattern * } } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names { a b } {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc macro_width { inst } {
  return [expr { [[$inst getMaster] getWidth] / 1000.0 }]
}

proc macro_height { inst } {
  return [expr { [[$inst getMaster] getHeight] / 1000.0 }]
}

proc put_macro { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# The macro pins are on M4, so place_macro puts the macro on the M4 track grid.
# Going down to it keeps a top-aligned row inside the core.
proc below_track { y } {
  return [expr { floor($y / 0.048 + 1e-6) * 0.048 }]
}

# Site grid, so that the rows in a channel line up
proc on_sites { x } {
  return [expr { round($x / 0.054) * 0.054 }]
}

# A row of macros left to right, top edge at y_top. Items are {inst orient}
# pairs or the word channel; the width left over is shared by the channels.
proc place_macro_row { items x_left x_right y_top } {
  set used 0.0
  set channels 0
  foreach item $items {
    if { $item eq "channel" } {
      incr channels
    } else {
      set used [expr { $used + [macro_width [lindex $item 0]] }]
    }
  }
  set channel [expr { $channels ? ($x_right - $x_left - $used) / $channels : 0.0 }]
  utl::info FLW 901 "Macro row: [expr { [llength $items] - $channels }] macros, channels of [format %.2f $channel] um."

  set x $x_left
  foreach item $items {
    if { $item eq "channel" } {
      set x [on_sites [expr { $x + $channel }]]
      continue
    }
    lassign $item inst orient
    put_macro $inst $x [below_track [expr { $y_top - [macro_height $inst] }]] $orient
    set x [expr { $x + [macro_width $inst] }]
  }
}

set core [[ord::get_db_block] getCoreArea]
set core_left [expr { [$core xMin] / 1000.0 }]
set core_right [expr { [$core xMax] / 1000.0 }]
set core_bottom [expr { [$core yMin] / 1000.0 }]
set core_top [expr { [$core yMax] / 1000.0 }]

source $::env(FLOOR_MACRO_PLAN)
