# A placed top broken on purpose: routing blockages on M2 to M6 over most of the band's depth
# at spill memory 2. Reads FAULT_IN, writes FAULT_OUT.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp {^g_slice\W+2\W} [$inst getName]]} {
    set box [$inst getBBox]
  }
}
set core [$block getCoreArea]
foreach layer {M2 M4 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] - 2000}] \
    [expr {[$core yMax] - 50000}] [expr {[$box xMax] + 2000}] [$core yMax]
}

write_db $::env(FAULT_OUT)
