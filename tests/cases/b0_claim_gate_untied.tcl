# A top database in which port 2's claim gate has no input on a tie-high cell: its tied input is
# moved to the net of its other input, the offer. Reads FAULT_IN, writes FAULT_OUT.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set gate [$block findInst "u_alloc.g_b0\\\[2\\\].u_gate/_0_"]
set nets {}
foreach pin {A B} {
  lappend nets [[$gate findITerm $pin] getNet]
}
foreach pin {A B} net $nets other [lreverse $nets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getType] eq "CORE_TIEHIGH"} {
    [$gate findITerm $pin] disconnect
    [$gate findITerm $pin] connect $other
    puts "moved [$gate getName]/$pin from [$net getName] to [$other getName]"
  }
}
write_db $::env(FAULT_OUT)
