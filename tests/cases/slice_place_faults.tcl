# A placed slice broken on purpose for the flow's placement check: one memory moved onto its
# neighbour and one cell cut off from VDD. Reads FAULT_IN, writes FAULT_OUT.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
set moved [lindex $memories 0]
lassign [[lindex $memories 1] getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 1000}] $y
$moved setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(FAULT_OUT)
