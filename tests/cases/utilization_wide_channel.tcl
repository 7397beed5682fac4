# A top level with slice 3 moved 8 um east, which widens its channel to about 13 um, and with
# 6,000 unplaced buffers added, about 500 um2 that the outline was not derived for. Reads
# FAULT_IN, writes FAULT_OUT.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rcu_slice"} {
    lappend slices $inst
  }
}
set east [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices] end]
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + 8 * $dbu}] $y
$east setPlacementStatus FIRM

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set i 0} {$i < 6000} {incr i} {
  odb::dbInst_create $block $buffer fault_buffer_$i
}
write_db $::env(FAULT_OUT)
