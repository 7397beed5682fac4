# A placed or final level with every other spare cluster removed, which halves the spare area
# and leaves cells far from the nearest cluster. Reads FAULT_IN, writes FAULT_OUT.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set removed {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster] && $cluster % 2 == 0} {
    lappend removed $inst
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_(\d+)_low$} [$net getName] -> cluster] && $cluster % 2 == 0} {
    $net setDoNotTouch 0
  }
}
foreach inst $removed {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
puts "removed [llength $removed] spare cells"
write_db $::env(FAULT_OUT)
