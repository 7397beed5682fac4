# The B0 top's edit (flow/b0/top.tcl) alone, on the database ODB with the synthesized netlist
# B0_SYNTH, with nothing routed or written: it prints what B0 would wire, or fails as B0 would.
# usage: ODB=... B0_SYNTH=... openroad -no_init -exit scripts/b0_top_edit.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set ::b0_nets {}
source [file join [file dirname [info script]] .. flow b0 top.tcl]
puts "B0 top edit: [llength [lsort -unique $::b0_nets]] nets changed"
