# A stitched slice with one broken chain link: the middle flop of chain 2 takes its scan input
# from the flop two places up, so the chain skips one flop. Reads FAULT_IN and the chain report
# FAULT_CHAINS, writes the netlist FAULT_NETLIST and the database FAULT_OUT.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set chain ""
set names {}
set report [open $::env(FAULT_CHAINS)]
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> chain]} {
    continue
  }
  if {$chain == 2} {
    lappend names [string trim $line]
  }
}
close $report

set middle [expr {[llength $names] / 2}]
set skipped [$block findInst [lindex $names [expr {$middle - 1}]]]
set upstream [$block findInst [lindex $names [expr {$middle - 2}]]]
set broken [$block findInst [lindex $names $middle]]
[$broken findITerm SI] disconnect
[$broken findITerm SI] connect [[$upstream findITerm QN] getNet]
puts "[$broken getName] now skips [$skipped getName]"

write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(FAULT_NETLIST)
write_db $::env(FAULT_OUT)
