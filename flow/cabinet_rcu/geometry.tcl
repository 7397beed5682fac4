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

  # Each spill memory stands unturned against the north edge over its slice, at one end of
  # it, with its pins (west edge at R0) facing the rest of the slice: a memory at the west end
  # is mirrored (MY). The ends keep it clear of the band's middle, where most nets cross. The
  # origin puts every pin on an M5 track (x) and an M4 track (y).
  set memory [[ord::get_db] findMaster fakeregfile_128x64]
  set top(memory_w) [expr {[$memory getWidth] / double($dbu)}]
  set top(memory_h) [expr {[$memory getHeight] / double($dbu)}]
  set top(memory_x) {}
  set top(memory_orient) {}
  foreach x $top(slice_x) end $::env(SPILL_MEMORY_ENDS) {
    switch $end {
      west {
        set orient MY
        set pin_offset [expr {$top(memory_w) - 0.012}]
        set step [expr {ceil(($x + $pin_offset - 0.012) / 0.048 - 1e-6)}]
      }
      middle {
        set orient R0
        set pin_offset 0.012
        set step [expr {round(($x + ($top(slice_w) - $top(memory_w)) / 2.0) / 0.048)}]
      }
      east {
        set orient R0
        set pin_offset 0.012
        set step [expr {floor(($x + $top(slice_w) - $top(memory_w)) / 0.048 + 1e-6)}]
      }
      default { error "spill memory end $end is not west, middle or east" }
    }
    lappend top(memory_x) [expr {0.012 - $pin_offset + $step * 0.048}]
    lappend top(memory_orient) $orient
  }
  set top(memory_y) [snap_down [expr {$core_ury - $top(memory_h)}] 0.048]

  # Fences. The middle fences stand between return ports 0 and 2, under the north strip,
  # and the allocator and line table gather round them. In that strip each slice's spill unit,
  # drain registers and writeback output registers have a fence above the slice, and the
  # return ports' input stages the gaps between them. A strip along the slices' north edges
  # stays free for the dispatch registers.
  set top(strip_bottom) [expr {$top(memory_y) - $::env(NORTH_STRIP_UM)}]
  set west_port [expr {([lindex $top(slice_x) 0] + $top(slice_w) + [lindex $top(slice_x) 1]) / 2.0}]
  set east_port [expr {([lindex $top(slice_x) 2] + $top(slice_w) + [lindex $top(slice_x) 3]) / 2.0}]
  set top(middle_fence) [list $west_port [expr {$top(band_bottom) + $::env(DISPATCH_STRIP_UM)}] \
    $east_port $top(strip_bottom)]

  # Bumps stand on a square grid of BUMP_PITCH_UM centred on the die, VDD and VSS alternating
  # like a checkerboard, so every column and every row carries both rails.
  set pitch $::env(BUMP_PITCH_UM)
  lassign $top(die) die_llx die_lly die_urx die_ury
  set columns [expr {int(ceil(($die_urx - $die_llx) / $pitch))}]
  set rows [expr {int(ceil(($die_ury - $die_lly) / $pitch))}]
  set margin_x [expr {($die_urx - $die_llx - ($columns - 1) * $pitch) / 2.0}]
  set margin_y [expr {($die_ury - $die_lly - ($rows - 1) * $pitch) / 2.0}]
  set top(bump_x) {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend top(bump_x) [expr {$die_llx + $margin_x + $column * $pitch}]
  }
  set top(bump_y) {}
  for {set row 0} {$row < $rows} {incr row} {
    lappend top(bump_y) [expr {$die_lly + $margin_y + $row * $pitch}]
  }

  set top(spill_fences) {}
  foreach x $top(slice_x) {
    lappend top(spill_fences) [list [expr {$x + $::env(PORT_GAP_UM)}] $top(strip_bottom) \
      [expr {$x + $top(slice_w) - $::env(PORT_GAP_UM)}] $core_ury]
  }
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

# Bump sites as {net x y}, VDD where the row and column numbers add up to an even number.
proc bump_sites {} {
  global top
  set sites {}
  set row 0
  foreach y $top(bump_y) {
    set column 0
    foreach x $top(bump_x) {
      lappend sites [list [expr {($row + $column) % 2 ? "VSS" : "VDD"}] $x $y]
      incr column
    }
    incr row
  }
  return $sites
}

# Centre lines of the slice's M6 supply pins, in die coordinates.
proc slice_straps {net} {
  global top
  set master [[ord::get_db] findMaster rcu_slice]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centers {}
  set width 0
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      lappend centers [expr {$top(slice_y) + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set width [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
    }
  }
  if {[llength $centers] < 2} {
    error "rcu_slice has fewer than two M6 pins on $net"
  }
  set centers [lsort -real -unique $centers]
  return [list $centers [expr {[lindex $centers 1] - [lindex $centers 0]}] $width]
}
