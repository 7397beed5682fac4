# A top database in which both inputs of port 3's claim gate are on its tie-high net: its untied
# input, the offer, is moved to the tie net. Reads FAULT_IN, writes FAULT_OUT.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set gate [$block findInst "u_alloc.g_b0\\\[3\\\].u_gate/_0_"]
set nets {}
foreach pin {A B} {
  lappend nets [[$gate findITerm $pin] getNet]
}
foreach pin {A B} net $nets other [lreverse $nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE_TIEHIGH"} {
    [$gate findITerm $pin] disconnect
    [$gate findITerm $pin] connect $other
    puts "moved [$gate getName]/$pin from [$net getName] to [$other getName]"
  }
}
write_db $::env(FAULT_OUT)
