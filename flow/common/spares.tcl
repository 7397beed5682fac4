set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set vt $::env(PRIMARY_VT_TAG)
# Sites are planned for 90% of the reach, because repair and legalization move cells after the
# clusters are placed, and a plan at the full reach left cells beyond it (slice run 07).
set reach [expr {round(0.9 * $::env(SPARE_REACH) * $dbu)}]

# One set of spares: gates, a mux (AO22 with complementary selects) and a scan flop.
set spare_set {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 AO22x1 AOI21x1 OAI21x1 XOR2x1 SDFHx1}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# cell area and cell locations
set cell_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getBBox]
  } elseif {[$master getType] eq "CORE" && ![$inst isFixed]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Cluster sites on a grid whose cells reach no farther than SPARE_REACH from their centre.
# A site that falls on a macro or a placement blockage moves to the nearest cell.
foreach blockage [$block getBlockages] {
  lappend macros [$blockage getBBox]
}
set core [$block getCoreArea]
set pitch [expr {$reach * sqrt(2.0)}]
set columns [expr {int(ceil([$core dx] / $pitch))}]
set rows [expr {int(ceil([$core dy] / $pitch))}]
set sites {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x [expr {[$core xMin] + round(($i + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + round(($j + 0.5) * [$core dy] / $rows)}]
    foreach box $macros {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set best ""
        foreach cell $cells {
          lassign $cell cx cy
          set distance [expr {hypot($cx - $x, $cy - $y)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set moved $cell
          }
        }
        lassign $moved x y
        break
      }
    }
    lappend sites [list $x $y]
  }
}

# sets per cluster for SPARE_SHARE of the cell area
set set_area 0.0
foreach name $spare_set {
  set set_area [expr {$set_area + [master_area [$db findMaster ${name}_ASAP7_75t_$vt]]}]
}
set sets [expr {int(ceil($::env(SPARE_SHARE) * $cell_area / ($set_area * [llength $sites])))}]

# Repair, the tree and hold buffers grow the cell area after this point (SPARE_GROWTH), so each
# cluster takes the first members of one more set until the spares reach SPARE_SHARE of the
# grown area. Whole extra sets crowded the slice's channels so that the repair's incremental
# global route did not end (slice run 10).
set growth [expr {[info exists ::env(SPARE_GROWTH)] ? $::env(SPARE_GROWTH) : 1.0}]
set target [expr {$::env(SPARE_SHARE) * $growth * $cell_area}]
set extra {}
set planned [expr {$sets * $set_area * [llength $sites]}]
foreach name $spare_set {
  if {$planned >= $target} {
    break
  }
  lappend extra $name
  set planned [expr {$planned + [master_area [$db findMaster ${name}_ASAP7_75t_$vt]] * [llength $sites]}]
}

# rows and fixed cells, for a legal spot near each site
# The flow sources this file inside a procedure, so what the procedures share is global.
set ::spare_dbu $dbu
set ::spare_rows {}
foreach row [$block getRows] {
  lappend ::spare_rows [list [$row getBBox] [$row getOrient] [[$row getSite] getWidth]]
}
set ::spare_taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Lay the members out in rows of about 2 um from a start point, and search outwards in steps of
# four sites and a row until every member lies inside a row and clear of fixed cells.
proc claim_block {members x y} {
  set dbu $::spare_dbu
  set row_height [[[lindex $members 0] getMaster] getHeight]
  set site_width [lindex [lindex $::spare_rows 0] 2]
  set row_base [[lindex [lindex $::spare_rows 0] 0] yMin]
  set y [expr {$row_base + round(double($y - $row_base) / $row_height) * $row_height}]
  set window [expr {30 * $dbu}]
  set near {}
  foreach box $::spare_taken {
    lassign $box x0 y0 x1 y1
    if {$x1 > $x - $window && $x0 < $x + $window && $y1 > $y - $window && $y0 < $y + $window} {
      lappend near $box
    }
  }
  for {set ring 0} {$ring < 40} {incr ring} {
    for {set dy [expr {-$ring}]} {$dy <= $ring} {incr dy} {
      for {set dx [expr {-4 * $ring}]} {$dx <= 4 * $ring} {incr dx} {
        if {abs($dy) != $ring && abs($dx) != 4 * $ring} {
          continue
        }
        set start_x [expr {(($x / $site_width) + 4 * $dx) * $site_width}]
        set start_y [expr {$y + $dy * $row_height}]
        set result [try_block $members $start_x $start_y $near]
        if {$result ne ""} {
          lappend ::spare_taken {*}[lindex $result 2]
          return $result
        }
      }
    }
  }
  utl::error FLW 911 "no legal spot for spare cluster near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}

proc try_block {members start_x start_y near} {
  set dbu $::spare_dbu
  set locations {}
  set orients {}
  set boxes {}
  set offset_x 0
  set row_y $start_y
  foreach inst $members {
    set master [$inst getMaster]
    set width [$master getWidth]
    set left [expr {$start_x + $offset_x}]
    set box [list $left $row_y [expr {$left + $width}] [expr {$row_y + [$master getHeight]}]]
    set inside ""
    foreach row $::spare_rows {
      lassign $row row_box orient
      if {[$row_box yMin] == $row_y && [$row_box xMin] <= $left && [expr {$left + $width}] <= [$row_box xMax]} {
        set inside $orient
        break
      }
    }
    if {$inside eq "" || [overlaps $box $near] || [overlaps $box $boxes]} {
      return ""
    }
    lappend locations [list $left $row_y]
    lappend orients $inside
    lappend boxes $box
    incr offset_x $width
    if {$offset_x > 2 * $dbu} {
      set offset_x 0
      incr row_y [$master getHeight]
    }
  }
  return [list $locations $orients $boxes]
}

# clusters, inputs tied low, flops on the clock
set clock [[$block findBTerm clk] getNet]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$vt]
set added_area 0.0
set spares {}
set tie_nets {}
proc block_centre {boxes} {
  set x 0.0
  set y 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x [expr {$x + ($x0 + $x1) / 2.0}]
    set y [expr {$y + ($y0 + $y1) / 2.0}]
  }
  return [list [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}]]
}

# Clusters at the sites, then a further cluster at each cell that no placed cluster reaches,
# until every cell is covered.
set centres {}
set queue $sites
set index 0
for {set pass 0} {[llength $queue] > 0} {incr pass} {
  if {$pass == 4} {
    utl::error FLW 912 "[llength $queue] cells are still beyond the spare reach after $pass passes"
  }
  foreach site $queue {
    lassign $site x y
    set prefix spare_$index
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    set names {}
    for {set k 0} {$k < $sets} {incr k} {
      lappend names {*}$spare_set
    }
    lappend names {*}$extra
    foreach name $names {
      set master [$db findMaster ${name}_ASAP7_75t_$vt]
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $name]_[llength $members]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock
          } else {
            $iterm connect $tie_net
          }
        }
      }
      lappend members $inst
    }

    # A small block of cells on legal sites near the site, fixed, so that detailed placement
    # moves the other cells aside. Blocks placed as free cells were pushed apart by
    # legalization, up to 21 um in the crowded memory channels (slice run 07).
    set spot [claim_block $members $x $y]
    foreach inst $members location [lindex $spot 0] orient [lindex $spot 1] {
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus FIRM
      set added_area [expr {$added_area + [master_area [$inst getMaster]]}]
      lappend spares $inst
    }
    lappend centres [block_centre [lindex $spot 2]]
    lappend tie_nets $tie_net
    incr index
  }

  set queue {}
  foreach cell $cells {
    lassign $cell cx cy
    set covered 0
    foreach centre [concat $centres $queue] {
      if {hypot($cx - [lindex $centre 0], $cy - [lindex $centre 1]) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend queue $cell
    }
  }
}

# Supplies first, since global_connect passes over cells that are dont_touch. Gates and ties are
# then kept as they are. Flops stay free, or the tree builder stops on them.
global_connect
foreach inst $spares {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

utl::info FLW 910 [format "%d spare clusters of %d sets and %d more cells, %.1f um2 (%.2f%% of %.0f um2 of cells)" \
  $index $sets [llength $extra] [expr {$added_area / $dbu / $dbu}] \
  [expr {100.0 * $added_area / $cell_area}] [expr {$cell_area / $dbu / $dbu}]]
