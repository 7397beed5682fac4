# A level with the first two signal pins of its north edge swapped, the kind of change a pin
# script edit makes without anyone noticing. Reads FAULT_IN, writes FAULT_OUT.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  if {[$box yMax] == [$die yMax]} {
    lappend north [list [$box xMin] $pin]
  }
}
lassign [lsort -integer -index 0 $north] first second
set boxes {}
foreach entry [list $first $second] {
  set pin [lindex $entry 1]
  set box [lindex [$pin getBoxes] 0]
  lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach entry [list $first $second] shape [lreverse $boxes] {
  set pin [lindex $entry 1]
  $pin setPlacementStatus PLACED
  odb::dbBox_destroy [lindex [$pin getBoxes] 0]
  odb::dbBox_create $pin {*}$shape
  $pin setPlacementStatus FIRM
}
write_db $::env(FAULT_OUT)
