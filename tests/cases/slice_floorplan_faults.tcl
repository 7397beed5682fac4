# A placed slice broken on purpose: one memory turned to face away from its partner, one pin
# moved to the west edge, one cell dropped into a memory's keep-out. Reads FAULT_IN, writes FAULT_OUT.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    set memory $inst
    break
  }
}

set pin [lindex [[$block findBTerm rd_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
$pin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 40000 24 40192

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    set keep [$memory getBBox]
    $inst setLocation [expr {[$keep xMax] + 100}] [expr {[$keep yMin] + 2700}]
    break
  }
}

write_db $::env(FAULT_OUT)
