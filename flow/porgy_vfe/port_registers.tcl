# Port registers of the partitions under their pins

# Every top register that takes a partition output straight into its D, or
# drives a partition input from its output, through at most one gate, is held beside that pin for global placement. The crossbar slices
# and the controller's partition registers then spread along each bank's edge,
# and the bank traffic crosses the spine instead of running along it to the
# hub end. The registers stand in rows next to the edge, in pin order, and are
# released once the placer has placed the logic around them.
set block [ord::get_db_block]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set rows 10
# Rows are cut 2 um around every block.
set keep_out [ord::microns_to_dbu 2.2]

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] }]
}

proc is_repeater { inst } {
  return [regexp {^(INV|BUF)} [[$inst getMaster] getName]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Registers behind a partition input, and in front of a partition output
proc registers_at { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {core_clk} } {
    return {}
  }
  set found {}
  if { [$iterm isInputSignal] } {
    set driver [net_driver $net]
    if { $driver ne "" && [is_repeater $driver] } {
      foreach term [$driver getITerms] {
        if { [$term isInputSignal] && [$term getNet] ne "NULL" } {
          set driver [net_driver [$term getNet]]
        }
      }
    }
    if { $driver ne "" && [is_register $driver] } {
      lappend found $driver
    }
  } else {
    # Straight into D, or through one gate such as the reset's AND
    set nets [list $net]
    foreach term [$net getITerms] {
      set sink [$term getInst]
      if { [$term isInputSignal] && ![is_register $sink] && ![[$sink getMaster] isBlock] } {
        foreach out [$sink getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend nets [$out getNet]
          }
        }
      }
    }
    foreach each $nets {
      foreach term [$each getITerms] {
        if { [$term isInputSignal] && [[$term getMTerm] getName] eq "D" && [is_register [$term getInst]] } {
          lappend found [$term getInst]
        }
      }
    }
  }
  return $found
}

set ::held_port_registers {}
foreach partition [$block getInsts] {
  if { ![[$partition getMaster] isBlock] || [string match fakeram* [[$partition getMaster] getName]] } {
    continue
  }
  set outline [$partition getBBox]
  set pins {}
  foreach iterm [$partition getITerms] {
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach register [registers_at $iterm] {
      if { [lsearch -exact $::held_port_registers $register] < 0 } {
        lappend pins [list $x $y $register]
        lappend ::held_port_registers $register
      }
    }
  }
  if { [llength $pins] == 0 } {
    continue
  }

  # The pin edge is the one nearest the pins: bottom or top at the spine.
  set pin_y [lindex [lindex $pins 0] 1]
  set below [expr { abs($pin_y - [$outline yMin]) < abs($pin_y - [$outline yMax]) }]
  set free {}
  for { set row 0 } { $row < $rows } { incr row } {
    lappend free -1000000000
  }
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x y register
    set width [[$register getMaster] getWidth]
    set left [expr { $x - $width / 2 }]
    set choice -1
    for { set row 0 } { $row < $rows } { incr row } {
      if { [lindex $free $row] <= $left } {
        set choice $row
        break
      }
    }
    if { $choice < 0 } {
      set choice 0
      for { set row 1 } { $row < $rows } { incr row } {
        if { [lindex $free $row] < [lindex $free $choice] } {
          set choice $row
        }
      }
      set left [lindex $free $choice]
    }
    lset free $choice [expr { $left + $width }]
    if { $below } {
      set place_y [expr { [$outline yMin] - $keep_out - ($choice + 1) * $row_height }]
    } else {
      set place_y [expr { [$outline yMax] + $keep_out + $choice * $row_height }]
    }
    $register setLocation $left $place_y
    $register setPlacementStatus FIRM
  }
  utl::info FLW 975 "[llength $pins] port registers held at the pins of [$partition getName]."
}
