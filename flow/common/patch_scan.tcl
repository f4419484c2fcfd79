# Scan flops for the patch's new registers, spliced into the released chains

# Swap
# Each new DFF[HL]QN becomes the SDF[HL] of the same drive and flavour, as in
# the release's swap. Enables and resets are already in the D logic, so D, CLK
# and QN carry over unchanged.
set scan_registers {}
foreach name $registers {
  set inst [find_inst $name]
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QN(x[123])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive flavour] } {
    utl::error FLW 980 "New register $name is a $master_name, which has no scan flop."
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}${drive}_ASAP7_75t_$flavour] $name]
  $inst setOrient $orient
  $inst setOrigin {*}$origin
  $inst setPlacementStatus PLACED
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$inst findITerm $pin] connect $net
    }
  }
  if { [[$inst findITerm QN] getNet] eq "NULL" } {
    [$inst findITerm QN] connect [odb::dbNet_create $block "scan_${name}_qn"]
  }
  lappend scan_registers $inst
}

# Chain tracing
proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# The next scan sink after a net, through buffers and inverters: a flop's SI,
# a latch's D, a partition's scan input or a scan_out port. The pin to move
# when something is spliced in is the sink's own pin, or for a port the input
# of the buffer that drives it.
proc scan_next { net } {
  set found {}
  set frontier [list [list $net ""]]
  set seen {}
  while { [llength $frontier] > 0 } {
    set frontier [lassign $frontier item]
    lassign $item net via
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [list port $bterm [expr { $via eq "" ? $bterm : $via }]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDF* $master] && $pin eq "SI" } {
        lappend found [list flop $inst $iterm]
      } elseif { [string match DLL* $master] && $pin eq "D" } {
        lappend found [list latch $inst $iterm]
      } elseif { [[$inst getMaster] isBlock] && [string match scan_in* $pin] } {
        lappend found [list block $inst $iterm]
      } elseif { $pin eq "A" && [regexp {^(BUF|HB\d|INV|CKINV)} $master] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend frontier [list $output $iterm]
        }
      }
    }
  }
  return $found
}

# A chain from its scan_in port: its steps in order, each the kind, the cell
# and the pin that links it.
proc scan_trace { bterm } {
  set steps {}
  set net [$bterm getNet]
  while { 1 } {
    set links [scan_next $net]
    if { [llength $links] != 1 } {
      utl::error FLW 981 "The chain from [$bterm getName] has [llength $links] links after [llength $steps] steps."
    }
    set link [lindex $links 0]
    lappend steps $link
    lassign $link kind target
    switch $kind {
      port { return $steps }
      flop { set net [[$target findITerm QN] getNet] }
      latch { set net [[$target findITerm Q] getNet] }
      block {
        set pin [string map {scan_in scan_out} [[[lindex $link 2] getMTerm] getName]]
        set net [[$target findITerm $pin] getNet]
      }
    }
  }
}

# The clock port behind a register's clock pin, through the tree's buffers
# and gates
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { [llength [$net getBTerms]] == 0 } {
    set driver [scan_driver $net]
    set input [$driver findITerm A]
    if { $input eq "NULL" } {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The clock gate of a register's branch, or the clock net where no gate
# drives it, as in the release's stitching
proc scan_branch { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { 1 } {
    set driver [scan_driver $net]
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

proc scan_place { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Released chains
set scan_ports {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && [$bterm getNet] ne "NULL" } {
    lappend scan_ports [list $index $bterm]
  }
}
set top_chains {}
set through_chains {}
set anchors {}
set chain_index 0
foreach item [lsort -integer -index 0 $scan_ports] {
  set bterm [lindex $item 1]
  if { [llength [scan_next [$bterm getNet]]] == 0 } {
    continue
  }
  set steps [scan_trace $bterm]
  set kinds [lmap step $steps { lindex $step 0 }]
  if { "block" in $kinds } {
    lappend through_chains [list $bterm [lindex $steps [lsearch $kinds block]] [lindex $steps end]]
    continue
  }
  set position 0
  set length 0
  foreach step $steps {
    lassign $step kind inst
    if { $kind eq "flop" } {
      lappend anchors [list $inst $chain_index $position [scan_branch $inst] [scan_place $inst]]
      incr length
    }
    incr position
  }
  dict set top_chains $chain_index [dict create in $bterm out [lindex $steps end 1] \
    clock [clock_root [lindex $anchors end 0]] length $length steps $steps]
  incr chain_index
}
set chain_limit 0
dict for {index chain} $top_chains {
  set chain_limit [expr { max($chain_limit, [dict get $chain length]) }]
}
utl::info FLW 982 "[dict size $top_chains] chains of the top and [llength $through_chains] through the partitions, the longest of $chain_limit registers."

# Places in the chains
# A new flop follows the nearest released flop of its clock branch. Where that
# chain is already as long as the longest released one, it waits for the
# overflow segment below instead, because the four core_clk chains of the top
# have room for one register between them.
set lengths {}
dict for {index chain} $top_chains {
  dict set lengths $index [dict get $chain length]
}
set groups {}
set overflow {}
foreach inst $scan_registers {
  set branch [scan_branch $inst]
  set place [scan_place $inst]
  set best {}
  foreach anchor $anchors {
    if { [lindex $anchor 3] ne $branch } {
      continue
    }
    set distance [scan_distance $place [lindex $anchor 4]]
    if { $best eq {} || $distance < [lindex $best 0] } {
      set best [list $distance $anchor]
    }
  }
  if { $best eq {} } {
    utl::error FLW 983 "No released scan flop shares the clock branch $branch of [$inst getName]."
  }
  lassign [lindex $best 1] anchor index position
  if { [dict get $lengths $index] < $chain_limit } {
    dict incr lengths $index
    dict lappend groups [list $index $position] $inst
  } else {
    dict lappend overflow [clock_root $inst] $inst
  }
}

# Nearest-neighbour order from a start place, keeping each clock branch
# together
proc scan_order { insts place } {
  set order {}
  set branch ""
  while { [llength $insts] > 0 } {
    set pool {}
    foreach inst $insts {
      if { [scan_branch $inst] eq $branch } {
        lappend pool $inst
      }
    }
    if { [llength $pool] == 0 } {
      set pool $insts
    }
    set best {}
    foreach inst $pool {
      set distance [scan_distance $place [scan_place $inst]]
      if { $best eq {} || $distance < [lindex $best 0] } {
        set best [list $distance $inst]
      }
    }
    set inst [lindex $best 1]
    lappend order $inst
    set place [scan_place $inst]
    set branch [scan_branch $inst]
    set insts [lsearch -all -inline -not -exact $insts $inst]
  }
  return $order
}

# A lockup latch where the segment changes clock branch, as the release's
# stitching adds them, named apart from the released latches. It starts at
# the launching pin rather than halfway to the next flop, which stretched a
# leaf clock net to 64 ps of slew (limit 60) in the first run.
set scan_lockups 0
proc scan_lockup { clock_net place net } {
  set name "scan_lockup_eco_$::scan_lockups"
  incr ::scan_lockups
  set latch [odb::dbInst_create $::block [$::db findMaster DLLx1_ASAP7_75t_R] $name]
  $latch setLocation {*}$place
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $::block "${name}_q"]
  [$latch findITerm Q] connect $output
  lappend ::added $name
  return $output
}

# The new flops go in where the pin of the next step was, which then takes
# the last new output. Hold buffers of the release stay ahead of the new flops.
proc scan_splice { terminal insts clock_net place } {
  set net [$terminal getNet]
  $terminal disconnect
  set branch [expr { $clock_net eq "" ? "" : "entry" }]
  foreach inst $insts {
    if { $branch ne "" && $branch ne [scan_branch $inst] } {
      set net [scan_lockup $clock_net $place $net]
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    set branch [scan_branch $inst]
    set place [scan_place $inst]
  }
  $terminal connect $net
}

# Scan enable from the nearest released flop's own branch of the scan_en tree
foreach inst $scan_registers {
  set place [scan_place $inst]
  set best {}
  foreach anchor $anchors {
    set distance [scan_distance $place [lindex $anchor 4]]
    if { $best eq {} || $distance < [lindex $best 0] } {
      set best [list $distance [lindex $anchor 0]]
    }
  }
  [$inst findITerm SE] connect [[[lindex $best 1] findITerm SE] getNet]
}

# Splices into the top's chains
set inserted {}
dict for {key insts} $groups {
  lassign $key index position
  set steps [dict get $top_chains $index steps]
  set anchor [lindex $steps $position 1]
  set order [scan_order $insts [scan_place $anchor]]
  scan_splice [lindex $steps [expr { $position + 1 }] 2] $order "" {}
  foreach inst $order {
    dict lappend inserted $index "[$inst getName] after [$anchor getName]"
    set anchor $inst
  }
}
dict for {index lines} $inserted {
  set chain [dict get $top_chains $index]
  set clock [dict get $chain clock]
  utl::info FLW 984 "Scan chain $index: $clock, [dict get $chain length] registers before the patch."
  utl::info FLW 921 "Scan chain $index: $clock, [dict get $lengths $index] registers, [[dict get $chain in] getName] to [[dict get $chain out] getName]."
  foreach line $lines {
    utl::info FLW 985 "Scan chain $index: inserted $line."
  }
}

# The one pin that a partition's scan output drives
proc scan_sink { net } {
  set sinks [concat [$net getBTerms] [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? [continue] : $iterm } }]]
  if { [llength $sinks] != 1 } {
    utl::error FLW 990 "[$net getName] drives [llength $sinks] pins, not the one of a partition's scan output."
  }
  return [lindex $sinks 0]
}

# Overflow
# The flops that found their chain full are appended, as one segment, to the
# chain through a partition whose scan output and port give the shortest
# detour. The partitions' chains are less than half as long as the top's.
dict for {clock insts} $overflow {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [scan_place $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre [list [expr { $sum_x / [llength $insts] }] [expr { $sum_y / [llength $insts] }]]
  set best {}
  foreach through $through_chains {
    lassign $through bterm block_step port_step
    set partition [lindex $block_step 1]
    if { [$partition findITerm $clock] eq "NULL" } {
      continue
    }
    set output [$partition findITerm [string map {scan_in scan_out} [[[lindex $block_step 2] getMTerm] getName]]]
    set box [$output getBBox]
    set start [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    # The segment goes in right at the partition's pin, ahead of the buffers
    # that the release put on the way to the port. Cut at the port, the entry
    # latch took its data from the far end of those buffers and borrowed
    # 188 ps in func mode.
    set terminal [scan_sink [$output getNet]]
    set box [expr { [string match *dbBTerm $terminal] ? [$terminal getBBox] : [[$terminal getInst] getBBox] }]
    set end [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set detour [expr { [scan_distance $start $centre] + [scan_distance $centre $end] }]
    if { $best eq {} || $detour < [lindex $best 0] } {
      set best [list $detour $through $output $start $terminal]
    }
  }
  if { $best eq {} } {
    utl::error FLW 986 "No chain through a partition on $clock takes the [llength $insts] flops over the top's chain limit."
  }
  lassign $best detour through output start terminal
  lassign $through bterm block_step port_step
  set partition [lindex $block_step 1]
  set order [scan_order $insts $start]
  set first_lockup $scan_lockups
  scan_splice $terminal $order [[$partition findITerm $clock] getNet] $start
  set name "[$partition getName]/[[$output getMTerm] getName]"
  utl::info FLW 987 "Scan chain through [$partition getName]: $clock, [llength $order] registers of the top after $name, [$bterm getName] to [[lindex $port_step 1] getName]."
  foreach inst $order {
    utl::info FLW 985 "Scan chain through [$partition getName]: appended [$inst getName]."
  }
  utl::info FLW 988 "Scan chain through [$partition getName]: [expr { $scan_lockups - $first_lockup }] lockup latches added."
}
utl::info FLW 989 "[llength $scan_registers] new registers on scan chains, [dict size $inserted] chains of the top lengthened, $scan_lockups lockup latches added."
