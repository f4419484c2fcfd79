# Scan flops in place of plain ones, before placement

# There is no scan command on ASAP7 that works, so the swap is done on the
# database: each DFF[HL]QN is rebuilt as the SDF[HL] of the same drive and flavour,
# with SE on scan_en and SI left for the stitching after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QN(x[123])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive flavour] } {
    if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^(SDF|ICG)} $master_name] } {
      lappend skipped "[$inst getName] ($master_name)"
    }
    continue
  }

  set name [$inst getName]
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 910 "Scan swap: $swapped flops, [llength $skipped] sequential cells left as they are."
foreach name $skipped {
  utl::info FLW 911 "  not scanned: $name"
}
