# usage: ODB=DESIGN.odb openroad -no_init -exit scripts/top_floorplan.tcl
# Utilization, outline, channels between slices, band depth and macro placement of the top,
# against the floorplan: about 2:1, 52% at the start, channels of at most 12 um, each spill
# memory turned (R90) along the north edge of the band above its own slice.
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

proc area {box} {
  return [expr {[width $box] * [height $box]}]
}

# cells and macros; fill, taps and the slices' own cells counted through the slice
set cell_area 0.0
set macro_area 0.0
set slices {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $box]}]
    if {[$master getName] eq "rcu_slice"} {
      lappend slices $inst
    } else {
      lappend memories $inst
    }
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [area $core]
set aspect [expr {[width $die] / [height $die]}]
puts [format "die %.3f x %.3f um, aspect %.2f" [width $die] [height $die] $aspect]
puts [format "core %.3f x %.3f um, %.0f um2" [width $core] [height $core] $core_area]
puts [format "top cells %.0f um2, macros %.0f um2 (slice outlines and spill memories), utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
if {$aspect < 1.8 || $aspect > 2.2} {
  lappend failures [format "aspect %.2f is not about 2:1" $aspect]
}

# slices west to east, channels between them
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
  if {$s > 0} {
    set channel [um [expr {[$box xMin] - [[[lindex $slices [expr {$s - 1}]] getBBox] xMax]}]]
    puts [format "channel %d-%d %.3f um" [expr {$s - 1}] $s $channel]
    if {$channel > 12.0 || $channel < 0} {
      lappend failures [format "channel %d-%d is %.3f um" [expr {$s - 1}] $s $channel]
    }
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
  if {[$inst getOrient] ne "R90"} {
    lappend failures "[$inst getName] is placed [$inst getOrient], not turned with its pins to the south"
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
