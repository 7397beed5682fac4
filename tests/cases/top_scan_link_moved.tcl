# A stitched top whose netlist no longer matches its chain report: the middle flop of chain 20
# takes its scan input from the flop two places up, so the chain skips one flop. Reordering must
# refuse to relink it. Reads FAULT_IN and the chain report FAULT_CHAINS, writes FAULT_OUT.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set chain ""
set names {}
set report [open $::env(FAULT_CHAINS)]
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> chain]} {
    continue
  }
  if {$chain == 20} {
    lappend names [string trim $line]
  }
}
close $report

set middle [expr {[llength $names] / 2}]
set upstream [$block findInst [lindex $names [expr {$middle - 2}]]]
set moved [$block findInst [lindex $names $middle]]
[$moved findITerm SI] disconnect
[$moved findITerm SI] connect [[$upstream findITerm QN] getNet]
puts "[$moved getName] now follows [$upstream getName]"

write_db $::env(FAULT_OUT)
