# A placed slice with every third logic cell swapped to its SLVT twin, well over the 28% limit.
# Reads FAULT_IN, writes FAULT_OUT.
read_db $::env(FAULT_IN)
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    continue
  }
  if {[incr index] % 3 == 0} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
write_db $::env(FAULT_OUT)
