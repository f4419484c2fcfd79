# Scan chains stitched by location after the first global placement

# FLOOR_SCAN_CHAINS gives chains per clock, such as "core_clk 4 hclk 1". Chains
# use the free scan_in ports (no load yet) and the scan_out ports that are
# still tied off, in index order.
set block [ord::get_db_block]

proc port_index { name } {
  if { [regexp {\[(\d+)\]$} $name -> index] } {
    return $index
  }
  return 0
}

proc compare_ports { a b } {
  return [expr { [port_index [$a getName]] - [port_index [$b getName]] }]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# A net is tied off when a tie cell drives it, directly or through buffers.
proc tied_off { net } {
  set driver [net_driver $net]
  while { $driver ne "" && [string match BUF* [[$driver getMaster] getName]] } {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return [expr { $driver ne "" && [string match TIE* [[$driver getMaster] getName]] }]
}

proc free_ports { block pattern } {
  set found {}
  foreach bterm [$block getBTerms] {
    if { ![string match $pattern [$bterm getName]] } {
      continue
    }
    set net [$bterm getNet]
    if { $net eq "NULL" || [llength [$net getITerms]] == 0 || [tied_off $net] } {
      lappend found $bterm
    }
  }
  return [lsort -command compare_ports $found]
}

proc inst_location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2000.0 }] [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]]
}

# Registers are split into chains by x, then each chain runs up and down in
# bands of 10 um, to keep the shift wires short.
proc order_chains { insts count } {
  set located {}
  foreach inst $insts {
    lappend located [list $inst {*}[inst_location $inst]]
  }
  set located [lsort -real -index 1 $located]
  set size [expr { int(ceil([llength $located] / double($count))) }]
  set chains {}
  for { set i 0 } { $i < $count } { incr i } {
    set part [lrange $located [expr { $i * $size }] [expr { ($i + 1) * $size - 1 }]]
    set banded {}
    foreach item $part {
      set band [expr { int([lindex $item 2] / 10.0) }]
      set x [lindex $item 1]
      lappend banded [list [lindex $item 0] $band [expr { $band % 2 ? -$x : $x }]]
    }
    set banded [lsort -real -index 2 $banded]
    set banded [lsort -integer -index 1 $banded]
    set chain {}
    foreach item $banded {
      lappend chain [lindex $item 0]
    }
    lappend chains $chain
  }
  return $chains
}

# Clock branches: a register's branch is the clock gate that drives its clock
# pin, through buffers and inverters, or the clock net itself where no gate
# does.
proc clock_branch { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return [$driver getName]
    }
    if { ![regexp {^(BUF|HB\d|INV|CKINV)} $master] } {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Where a clock has several branches, each branch's registers follow one
# another, in the up-and-down bands of order_chains, and the branches go from
# west to east by their mean place. The chains are then cut from that one
# order, so that each changes branch only where two branches meet.
proc order_branch_chains { insts count } {
  set branches [dict create]
  foreach inst $insts {
    dict lappend branches [clock_branch $inst] $inst
  }
  set placed {}
  dict for {branch members} $branches {
    set sum 0.0
    foreach inst $members {
      set sum [expr { $sum + [lindex [inst_location $inst] 0] }]
    }
    lappend placed [list $branch [expr { $sum / [llength $members] }]]
  }
  set order {}
  foreach item [lsort -real -index 1 $placed] {
    lappend order {*}[lindex [order_chains [dict get $branches [lindex $item 0]] 1] 0]
  }
  set size [expr { int(ceil([llength $order] / double($count))) }]
  set chains {}
  for { set i 0 } { $i < $count } { incr i } {
    lappend chains [lrange $order [expr { $i * $size }] [expr { ($i + 1) * $size - 1 }]]
  }
  return $chains
}

# A lockup latch where a chain passes from one clock branch to the next: a
# latch open while the launching branch's clock is low holds the shifted bit
# for half a cycle, so that skew between the branches cannot cost shift hold.
proc lockup_latch { block from to net index } {
  set master [[ord::get_db] findMaster $::scan_lockup_master]
  if { $master eq "NULL" } {
    utl::error FLW 922 "No lockup latch cell $::scan_lockup_master."
  }
  set latch [odb::dbInst_create $block $master "scan_lockup_$index"]
  lassign [inst_location $from] x0 y0
  lassign [inst_location $to] x1 y1
  $latch setLocation [ord::microns_to_dbu [expr { ($x0 + $x1) / 2.0 }]] [ord::microns_to_dbu [expr { ($y0 + $y1) / 2.0 }]]
  $latch setPlacementStatus PLACED
  foreach supply {VDD VSS} {
    set supply_net [$block findNet $supply]
    if { $supply_net eq "NULL" } {
      utl::error FLW 923 "No $supply net for the lockup latches."
    }
    [$latch findITerm $supply] connect $supply_net
  }
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
  set output [odb::dbNet_create $block "scan_lockup_${index}_q"]
  [$latch findITerm Q] connect $output
  return $output
}
set ::scan_lockup_master DLLx1_ASAP7_75t_R
set lockups 0

# The first stage of a synchronizer may not end a chain, because its shift
# path would then leave the chain through a crossing.
proc synchronizer_first_stage { inst } {
  return [regexp -nocase {sync[^/]*[./]stage1} [$inst getName]]
}

proc output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# Buffers and ties that drove a scan output and now drive nothing
proc remove_dead_drivers { net } {
  while { [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      return
    }
    set input [$driver findITerm A]
    set upstream [expr { $input eq "NULL" ? "NULL" : [$input getNet] }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if { $upstream eq "NULL" } {
      return
    }
    set net $upstream
  }
}

set scan_ins [free_ports $block scan_in*]
set scan_outs [free_ports $block scan_out*]
set chain_index 0
set scanned {}

foreach {clock count} $::env(FLOOR_SCAN_CHAINS) {
  set registers {}
  # Registers are taken from the timer's instances, because findInst misses
  # names with brackets and dollar signs (g_feature[0].u_feature.merge_data[0]$_SDFFE_PP0P_).
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match SDF* [[$inst getMaster] getName]] && [lsearch -exact $scanned $inst] < 0 } {
      lappend registers $inst
    }
  }
  lappend scanned {*}$registers

  set branch_count [llength [lsort -unique [lmap inst $registers { clock_branch $inst }]]]
  if { $branch_count > 1 } {
    set chains [order_branch_chains $registers $count]
  } else {
    set chains [order_chains $registers $count]
  }
  utl::info FLW 924 "Clock $clock: [llength $registers] registers on $branch_count branches."
  foreach chain $chains {
    if { [synchronizer_first_stage [lindex $chain end]] } {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    set scan_in [lindex $scan_ins $chain_index]
    set scan_out [lindex $scan_outs $chain_index]
    if { $scan_in eq "" || $scan_out eq "" } {
      utl::error FLW 920 "Chain $chain_index on $clock has no free scan_in or scan_out port."
    }

    set net [$scan_in getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $net
    }
    set previous ""
    set chain_lockups 0
    foreach inst $chain {
      if { $previous ne "" && [clock_branch $previous] ne [clock_branch $inst] } {
        set net [lockup_latch $block $previous $inst $net $lockups]
        incr lockups
        incr chain_lockups
      }
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
      set previous $inst
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    if { $tied ne "NULL" } {
      remove_dead_drivers $tied
    }
    $scan_out connect $net

    utl::info FLW 921 "Scan chain $chain_index: $clock, [llength $chain] registers, [$scan_in getName] to [$scan_out getName]."
    utl::info FLW 925 "Scan chain $chain_index: $chain_lockups lockup latches."
    incr chain_index
  }
}
