# Floorplan geometry shared by the pin plan, macro placement, grid and checks. Every
# figure is in microns and follows from the core and the slice abstract.

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc top_geometry {} {
  global top
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set die [$block getDieArea]
  set core [$block getCoreArea]
  set top(die) [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set top(core) [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  lassign $top(core) core_llx core_lly core_urx core_ury

  # slices in a row along the south, slice 0 at the west
  set slice [[ord::get_db] findMaster rcu_slice]
  set top(slice_w) [expr {[$slice getWidth] / double($dbu)}]
  set top(slice_h) [expr {[$slice getHeight] / double($dbu)}]
  # The row of slices is centred in the core. A pitch in steps of 0.576 um keeps every
  # vertical track of M1 to M7 in each copy aligned with the top's.
  set pitch [expr {round(($top(slice_w) + $::env(CHANNEL_UM)) / 0.576) * 0.576}]
  set top(channel) [expr {$pitch - $top(slice_w)}]
  set row [expr {3 * $pitch + $top(slice_w)}]
  set west [snap_down [expr {($core_urx - $core_llx - $row) / 2.0}] 0.576]
  if {$west < 0} {
    error "four slices need $row um, the core has [expr {$core_urx - $core_llx}]"
  }
  set top(slice_x) {}
  for {set s 0} {$s < 4} {incr s} {
    lappend top(slice_x) [expr {$core_llx + $west + $s * $pitch}]
  }
  set top(slice_y) $core_lly
  set top(band_bottom) [expr {$core_lly + $top(slice_h)}]
  set top(band_top) $core_ury

  # spill memory of each slice, at the north edge above the middle of its slice
  set memory [[ord::get_db] findMaster fakeregfile_128x64]
  set top(memory_w) [expr {[$memory getWidth] / double($dbu)}]
  set top(memory_h) [expr {[$memory getHeight] / double($dbu)}]
  set top(memory_x) {}
  foreach x $top(slice_x) {
    set center [expr {$x + $top(slice_w) / 2.0}]
    lappend top(memory_x) [snap_down [expr {$center - $top(memory_w) / 2.0}] 0.576]
  }
  # memory pins sit on M4 tracks (0.048 um) when the origin does
  set top(memory_y) [snap_down [expr {$core_ury - $top(memory_h)}] 0.048]
}

# Instances of a master, in the order of the first number in their names (the slice
# index of a generate loop or an instance suffix).
proc instances_by_index {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {![regexp {(\d+)} [$inst getName] -> index]} {
      error "[$inst getName] carries no index"
    }
    lappend found [list $index $inst]
  }
  if {[llength $found] != 4} {
    error "expected four instances of $master, found [llength $found]"
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}
