# Memory clock buffers at RVT, on the routed database ahead of the ECO's checks (eco.tcl),
# which then time hold at the memories' inputs against the final memory clock.
# A memory behind its clock gates is fed a level above an ungated one, and on extracted wires its
# gate and buffer added only 62 ps, so its write pins closed 55 ps before their port registers
# launched and missed setup by 11 ps (slice run 09). The slower twins, of the same footprint,
# move the memory clock about 16 ps later and change no wire.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_mended.odb 5_route.sdc
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match memory_clock_buffer_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match *_ASAP7_75t_L $name]} {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-1]R]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
    utl::error FLW 951 "[$inst getName] ($name) has no RVT twin of its width"
  }
  $inst swapMaster $twin
  incr swapped
}
utl::info FLW 950 "$swapped memory clock buffers to RVT"

orfs_write_db $::env(RESULTS_DIR)/5_eco_memory.odb
