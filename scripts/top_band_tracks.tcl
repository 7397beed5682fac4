# usage: ODB=PLACED.odb openroad -no_init -exit scripts/top_band_tracks.tcl
# East-west tracks across the band at the middle of each spill memory, against the nets
# whose pins lie on both sides of that line. Slices block M1 to M6 and M7 runs north to
# south, so every such net must cross the band on M2, M4 or M6. Global routing keeps a
# quarter of each layer back, so a cut fails above 75% of its tracks.
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# band: from the highest slice edge to the core's top
set band_bottom 0
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rcu_slice"} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend memories $inst
  }
}
set band_top [[$block getCoreArea] yMax]
if {[llength $memories] != 4 || $band_bottom == 0} {
  puts "FAIL: found [llength $memories] spill memories and band bottom $band_bottom"
  exit 1
}

# Shapes that close a track at x: obstructions of placed macros, routing obstructions and
# supply wires.
proc blockers {x layer} {
  set found {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    # obstructions from the master's frame to the die's, about the placed outline
    set orient [$inst getOrient]
    set outline [$inst getBBox]
    set west [$outline xMin]
    set south [$outline yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      switch $orient {
        R0 {
          set xs [list [$box xMin] [$box xMax]]
          set ys [list [$box yMin] [$box yMax]]
        }
        MY {
          set xs [list [expr {$width - [$box xMax]}] [expr {$width - [$box xMin]}]]
          set ys [list [$box yMin] [$box yMax]]
        }
        MX {
          set xs [list [$box xMin] [$box xMax]]
          set ys [list [expr {$height - [$box yMax]}] [expr {$height - [$box yMin]}]]
        }
        R180 {
          set xs [list [expr {$width - [$box xMax]}] [expr {$width - [$box xMin]}]]
          set ys [list [expr {$height - [$box yMax]}] [expr {$height - [$box yMin]}]]
        }
        R90 {
          set xs [list [expr {$height - [$box yMax]}] [expr {$height - [$box yMin]}]]
          set ys [list [$box xMin] [$box xMax]]
        }
        default {
          error "[$inst getName] is placed $orient, which this check does not read"
        }
      }
      set low_x [expr {$west + [lindex $xs 0]}]
      set high_x [expr {$west + [lindex $xs 1]}]
      set low_y [expr {$south + [lindex $ys 0]}]
      set high_y [expr {$south + [lindex $ys 1]}]
      if {$low_x <= $x && $high_x >= $x} {
        lappend found [list $low_y $high_y]
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer &&
        [$box xMin] <= $x && [$box xMax] >= $x} {
      lappend found [list [$box yMin] [$box yMax]]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {[$box xMin] <= $x && [$box xMax] >= $x} {
          lappend found [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $found
}

proc free_tracks {x layer bottom top} {
  set block [ord::get_db_block]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set clearance [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
  set closed [blockers $x $layer]
  set free 0
  set all 0
  foreach y [$grid getGridY] {
    if {$y < $bottom || $y > $top} {
      continue
    }
    incr all
    set open 1
    foreach span $closed {
      lassign $span low high
      if {$y > $low - $clearance && $y < $high + $clearance} {
        set open 0
        break
      }
    }
    incr free $open
  }
  return [list $all $free]
}

# signal nets whose pins straddle x within the band
proc crossing_nets {x} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$px < $x} { set west 1 } else { set east 1 }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if {[$box xMin] < $x} { set west 1 } else { set east 1 }
    }
    if {$west && $east} {
      incr count
    }
  }
  return $count
}

puts [format "band %.2f to %.2f um" [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}]]
puts [format "%-32s %8s %7s %7s %7s %7s %8s %6s" memory x_um M2 M4 M6 tracks nets use]
set status 0
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $memories] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set total 0
  set columns {}
  foreach layer {M2 M4 M6} {
    lassign [free_tracks $x $layer $band_bottom $band_top] all free
    lappend columns $free
    incr total $free
  }
  set nets [crossing_nets $x]
  puts [format "%-32s %8.2f %7d %7d %7d %7d %8d %5.0f%%" [$inst getName] [expr {$x / double($dbu)}] \
    {*}$columns $total $nets [expr {100.0 * $nets / max($total, 1)}]]
  if {$nets > 0.75 * $total} {
    set status 1
  }
}
if {$status} {
  puts "FAIL: nets crossing a spill memory need more than 75% of the band's tracks there"
}
exit $status
