# B0 in the slice: each hold register loads its own port's lost in place of the shared any_lost.
# A change of wiring alone, so no spare is used.
for {set port 0} {$port < 4} {incr port} {
  set register [$block findInst "dsp_hold\\\[$port\\\]_reg"]
  set lost [$block findNet "lost\\\[$port\\\]"]
  if {$register eq "NULL" || $lost eq "NULL"} {
    utl::error FLW 982 "hold register or lost net of port $port not found"
  }
  set data [$register findITerm D]
  set old [$data getNet]
  if {[$old getName] ne "any_lost"} {
    utl::error FLW 983 "[$register getName] loads [$old getName], not any_lost"
  }
  $data disconnect
  $data connect $lost
  lappend ::b0_nets $old $lost
  utl::info FLW 984 "[$register getName]/D from [$old getName] to [$lost getName]"
}
