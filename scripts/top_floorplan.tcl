# usage: ODB=DESIGN.odb openroad -no_init -exit scripts/top_floorplan.tcl
# Outline, slice row, band depth and macro placement of the top, against the floorplan: about
# 2:1, the slices along the south edge, each spill memory unturned (R0, or MY) against the north
# edge of the band above its own slice, with its pin edge facing the rest of that slice. scripts/check_utilization.tcl holds utilization and channels.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc width {box} {
  return [um [expr {[$box xMax] - [$box xMin]}]]
}

proc height {box} {
  return [um [expr {[$box yMax] - [$box yMin]}]]
}

# slices and spill memories
set slices {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "rcu_slice"} {
    lappend slices $inst
  } elseif {[$master isBlock]} {
    lappend memories $inst
  }
}
set aspect [expr {[width $die] / [height $die]}]
puts [format "die %.3f x %.3f um, aspect %.2f" [width $die] [height $die] $aspect]
puts [format "core %.3f x %.3f um" [width $core] [height $core]]
if {$aspect < 1.8 || $aspect > 2.2} {
  lappend failures [format "aspect %.2f is not about 2:1" $aspect]
}

# slices west to east
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
if {[llength $slices] != 4 || [llength $memories] != 4} {
  lappend failures "found [llength $slices] slices and [llength $memories] spill memories"
}
set band_bottom 0
for {set s 0} {$s < [llength $slices]} {incr s} {
  set box [[lindex $slices $s] getBBox]
  set band_bottom [expr {max($band_bottom, [$box yMax])}]
  if {[$box yMin] != [$core yMin]} {
    lappend failures "slice $s does not stand on the core's south edge"
  }
  if {[[lindex $slices $s] getOrient] ne "R0"} {
    lappend failures "slice $s is placed [[lindex $slices $s] getOrient]"
  }
}
puts [format "band %.3f um deep" [um [expr {[$core yMax] - $band_bottom}]]]

# each spill memory in the band, over its own slice
foreach inst $memories {
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  regexp {(\d+)} [$inst getName] -> index
  set slice [[lindex $slices $index] getBBox]
  if {$center < [$slice xMin] || $center > [$slice xMax] || [$box yMin] < $band_bottom} {
    lappend failures "[$inst getName] is not in the band over slice $index"
  }
  # the macro's pins lie on its west edge at R0 and on its east edge at MY
  set slice_center [expr {([$slice xMin] + [$slice xMax]) / 2}]
  switch [$inst getOrient] {
    R0 { set faces [expr {$center > $slice_center}] }
    MY { set faces [expr {$center < $slice_center}] }
    default { set faces 0 }
  }
  if {!$faces} {
    lappend failures "[$inst getName] is placed [$inst getOrient] with its pins away from its slice's middle"
  }
  if {[um [expr {[$core yMax] - [$box yMax]}]] > 0.048} {
    lappend failures "[$inst getName] does not reach the core's north edge"
  }
}

if {[llength $failures]} {
  foreach message $failures {
    puts "FAIL: $message"
  }
  exit 1
}
puts "floorplan: pass"
