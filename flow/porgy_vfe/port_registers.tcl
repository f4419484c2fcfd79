# Port registers of the partitions and SRAMs beside their pins

# Every top register that takes a partition or SRAM output straight into its
# D, or drives such an input from its output, through at most one gate, is
# held beside that pin for global placement. The crossbar slices and the
# controller's partition registers then spread along each bank's edge, the
# bank traffic crosses the spine instead of running along it to the hub end,
# and the point store's pin registers stand at its pins. The registers are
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
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set outline [$macro getBBox]
  set pins {}
  foreach iterm [$macro getITerms] {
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

  # The pin edge is the one nearest the first pin. Partitions have theirs at
  # the spine, the point-store macros on a long side.
  lassign [lindex $pins 0] pin_x pin_y
  set edges [list [list [expr { abs($pin_y - [$outline yMin]) }] bottom] \
                  [list [expr { abs($pin_y - [$outline yMax]) }] top] \
                  [list [expr { abs($pin_x - [$outline xMin]) }] left] \
                  [list [expr { abs($pin_x - [$outline xMax]) }] right]]
  set edge [lindex [lsort -integer -index 0 $edges] 0 1]
  set along [expr { $edge in {bottom top} ? 0 : 1 }]

  # Registers stand in rows (or columns) beside the edge, each as close to its
  # pin as the ones before it leave room for.
  set free {}
  for { set row 0 } { $row < $rows } { incr row } {
    lappend free -1000000000
  }
  foreach pin [lsort -integer -index $along $pins] {
    set register [lindex $pin 2]
    set master [$register getMaster]
    set size [expr { $along ? $row_height : [$master getWidth] }]
    set start [expr { [lindex $pin $along] - $size / 2 }]
    set choice -1
    for { set row 0 } { $row < $rows } { incr row } {
      if { [lindex $free $row] <= $start } {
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
      set start [lindex $free $choice]
    }
    lset free $choice [expr { $start + $size }]
    switch $edge {
      bottom { $register setLocation $start [expr { [$outline yMin] - $keep_out - ($choice + 1) * $row_height }] }
      top { $register setLocation $start [expr { [$outline yMax] + $keep_out + $choice * $row_height }] }
      left { $register setLocation [expr { [$outline xMin] - $keep_out - ($choice + 1) * [$master getWidth] }] $start }
      right { $register setLocation [expr { [$outline xMax] + $keep_out + $choice * [$master getWidth] }] $start }
    }
    $register setPlacementStatus FIRM
  }
  utl::info FLW 975 "[llength $pins] port registers held at the $edge pins of [$macro getName]."
}
