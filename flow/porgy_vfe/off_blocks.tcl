# Cells left over the partitions after global placement

# The placer ends with a few percent of the cells still over the partitions
# and the point store, where the density field inside a block is flat. The
# legalizer would drop them in the nearest channel, often on the far side of
# a bank from every cell they talk to. Each such cell is moved instead to the
# mean place of the cells and pins on its nets, and out of the block to its
# nearest edge if that mean is still inside one.
source $::env(FLOW_DIR)/common/check_supply.tcl

set block [ord::get_db_block]
set ::blocks {}
set movable {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif { ![$inst isFixed] } {
    lappend movable $inst
  }
}

proc block_under { x y } {
  foreach box $::blocks {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return $box
    }
  }
  return {}
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Nets with many pins say little about where one cell belongs.
set largest_net 32
set clearance [ord::microns_to_dbu 1.0]
set total 0
for { set pass 1 } { $pass <= 4 } { incr pass } {
  set moved 0
  foreach inst $movable {
    lassign [inst_center $inst] x y
    if { [block_under $x $y] eq {} } {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      set terms [$net getITerms]
      if { [llength $terms] > $largest_net } {
        continue
      }
      foreach other $terms {
        set other_inst [$other getInst]
        if { $other_inst eq $inst } {
          continue
        }
        lassign [inst_center $other_inst] ox oy
        if { [[$other_inst getMaster] isBlock] || [block_under $ox $oy] eq {} } {
          set sum_x [expr { $sum_x + $ox }]
          set sum_y [expr { $sum_y + $oy }]
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set sum_x [expr { $sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
        set sum_y [expr { $sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
        incr count
      }
    }
    if { $count == 0 } {
      continue
    }
    set x [expr { round($sum_x / $count) }]
    set y [expr { round($sum_y / $count) }]
    set box [block_under $x $y]
    if { $box ne {} } {
      lassign $box x0 y0 x1 y1
      set exits [list [list [expr { $x - $x0 }] [expr { $x0 - $clearance }] $y] \
                      [list [expr { $x1 - $x }] [expr { $x1 + $clearance }] $y] \
                      [list [expr { $y - $y0 }] $x [expr { $y0 - $clearance }]] \
                      [list [expr { $y1 - $y }] $x [expr { $y1 + $clearance }]]]
      lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
    }
    set master [$inst getMaster]
    $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    incr moved
  }
  incr total $moved
  if { $moved == 0 } {
    break
  }
}
utl::info FLW 970 "Moved $total cells off the blocks after global placement."
