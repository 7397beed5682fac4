set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops to scan flops
# SDFH and SDFL have the QN of DFFHQN and DFFLQN. SE takes scan_en now, and the stitching step
# connects SI later.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# clock gates take their test enable from scan_en
set tie_nets {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne "NULL"} {
    lappend tie_nets [$enable getNet]
    $enable disconnect
  }
  $enable connect $scan_enable
  incr gates
}

# tie cells left without loads
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Every other register must have a scan twin, or a chain cannot reach it. The asynchronously
# cleared flops are the reset and crossing synchronizers, which stay out of the chains.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG|DFFASRHQN)} [$master getName]]} {
    utl::error FLW 900 "[$inst getName] ([$master getName]) has no scan flop to take its place"
  }
}
utl::info FLW 901 "$swapped flops swapped for scan flops, $gates clock gates enabled by scan_en"
