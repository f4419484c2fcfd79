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

  foreach chain [order_chains $registers $count] {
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
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    if { $tied ne "NULL" } {
      remove_dead_drivers $tied
    }
    $scan_out connect $net

    utl::info FLW 921 "Scan chain $chain_index: $clock, [llength $chain] registers, [$scan_in getName] to [$scan_out getName]."
    incr chain_index
  }
}
