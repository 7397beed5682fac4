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
    lappend cells [$inst getLocation]
  }
}

# Cluster sites on a grid whose cells reach no farther than SPARE_REACH from their centre.
# A site that falls on a macro moves to the nearest cell.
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

# a further site at each cell that no site reaches
foreach cell $cells {
  lassign $cell cx cy
  set covered 0
  foreach site $sites {
    lassign $site x y
    if {hypot($cx - $x, $cy - $y) <= $reach} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend sites $cell
  }
}

# sets per cluster for SPARE_SHARE of the cell area
set set_area 0.0
foreach name $spare_set {
  set set_area [expr {$set_area + [master_area [$db findMaster ${name}_ASAP7_75t_$vt]]}]
}
set sets [expr {int(ceil($::env(SPARE_SHARE) * $cell_area / ($set_area * [llength $sites])))}]

# clusters, inputs tied low, flops on the clock
set clock [[$block findBTerm clk] getNet]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$vt]
set added_area 0.0
set spares {}
set tie_nets {}
set index 0
foreach site $sites {
  lassign $site x y
  set prefix spare_$index
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  for {set k 0} {$k < $sets} {incr k} {
    foreach name $spare_set {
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
  }

  # a small block of cells around the site, legalized with the rest
  set offset_x 0
  set offset_y 0
  foreach inst $members {
    set master [$inst getMaster]
    $inst setLocation [expr {$x + $offset_x}] [expr {$y + $offset_y}]
    $inst setPlacementStatus PLACED
    set added_area [expr {$added_area + [master_area $master]}]
    lappend spares $inst
    incr offset_x [$master getWidth]
    if {$offset_x > 2 * $dbu} {
      set offset_x 0
      incr offset_y [$master getHeight]
    }
  }
  lappend tie_nets $tie_net
  incr index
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

utl::info FLW 910 [format "%d spare clusters of %d sets, %.1f um2 (%.2f%% of %.0f um2 of cells)" \
  [llength $sites] $sets [expr {$added_area / $dbu / $dbu}] \
  [expr {100.0 * $added_area / $cell_area}] [expr {$cell_area / $dbu / $dbu}]]
