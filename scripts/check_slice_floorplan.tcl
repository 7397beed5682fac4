# Holds the placed slice and its flow settings to the floorplan and scan targets. Reads
# CHECK_ODB, or the flow's placed database, with the flow's settings in the environment.
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# targets
set utilization_limit 0.60
set top_layer M6
set spare_share 0.02
set spare_reach 20.0
set chain_limit 1000
set chains 4

# routing layers
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  lappend failures "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend failures "supply net [$net getName] has a shape on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# pins: signals on the north edge on M5 in their group order, supplies on M6
set groups {
  {dsp_*}
  {rd_* beat_valid beat_odd}
  {beat_lanes?0? beat_data?[0-9]? beat_data?[1-5][0-9]? beat_data?6[0-3]?}
  {beat_lanes?1? beat_data?6[4-9]? beat_data?[7-9][0-9]? beat_data?1[0-1][0-9]? beat_data?12[0-7]?}
  {beat_lanes?2? beat_data?12[89]? beat_data?1[3-8][0-9]? beat_data?19[01]?}
  {beat_lanes?3? beat_data?19[2-9]? beat_data?2[0-5][0-9]?}
  {scan_*}
  {clk rst_n}
}
set spans {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend failures "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $top_layer} {
      lappend failures "supply pin $name is on $layer"
    }
    continue
  }
  if {[$box yMax] != [$die yMax] || $layer ne "M5"} {
    lappend failures "pin $name is not on the north edge on M5"
  }
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set group ""
  for {set g 0} {$g < [llength $groups] && $group eq ""} {incr g} {
    foreach pattern [lindex $groups $g] {
      if {[string match $pattern $name]} {
        set group $g
        break
      }
    }
  }
  if {$group eq ""} {
    lappend failures "pin $name belongs to no group"
    continue
  }
  if {[dict exists $spans $group]} {
    lassign [dict get $spans $group] low high
    dict set spans $group [list [expr {min($low, $center)}] [expr {max($high, $center)}]]
  } else {
    dict set spans $group [list $center $center]
  }
}
for {set g 1} {$g < [llength $groups]} {incr g} {
  if {![dict exists $spans $g] || ![dict exists $spans [expr {$g - 1}]]} {
    lappend failures "pin group [lindex $groups $g] or the one before it is empty"
  } elseif {[lindex [dict get $spans [expr {$g - 1}]] 1] >= [lindex [dict get $spans $g] 0]} {
    lappend failures "pin group [lindex $groups $g] is not east of [lindex $groups [expr {$g - 1}]]"
  }
}

# memories: flush south, in facing pairs across channels no narrower than two halos
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set memories {}
set macro_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
    set macro_area [expr {$macro_area + double([[$inst getBBox] getDX]) * [[$inst getBBox] getDY]}]
  }
}
if {[llength $memories] != 8} {
  lappend failures "[llength $memories] lane memories, not 8"
}
set lowest [tcl::mathfunc::min {*}[lmap inst $memories {[$inst getBBox] yMin}]]
if {$lowest - [$core yMin] > $halo_y} {
  lappend failures "the memories stand [um [expr {$lowest - [$core yMin]}]] um above the core's south edge"
}
set partners {}
foreach inst $memories {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend failures "memory [$inst getName] is $orient"
    continue
  }
  if {$orient eq "R0"} {
    continue
  }
  set partner ""
  foreach other $memories {
    set other_box [$other getBBox]
    if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] &&
        [$other_box xMin] >= [$box xMax] + 2 * $halo_x &&
        ($partner eq "" || [$other_box xMin] < [[$partner getBBox] xMin])} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    lappend failures "memory [$inst getName] faces no mirrored partner"
  } else {
    lappend partners $partner
    foreach other $memories {
      set other_box [$other getBBox]
      if {$other ne $partner && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax] &&
          [$other_box xMin] < [[$partner getBBox] xMin] && [$other_box xMax] > [$box xMax]} {
        lappend failures "memory [$other getName] blocks the channel of [$inst getName]"
      }
    }
  }
}

foreach inst $memories {
  if {[$inst getOrient] eq "R0" && $inst ni $partners} {
    lappend failures "memory [$inst getName] faces no mirrored partner"
  }
}

# keep-outs, utilization and spares
set cell_area 0.0
set spare_area 0.0
set spare_sites {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach memory $memories {
    set keep [$memory getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
      lappend failures "cell [$inst getName] lies within the keep-out of [$memory getName]"
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    set spare_area [expr {$spare_area + $area}]
    dict lappend spare_sites $cluster [list $x $y]
  } elseif {[$master getType] eq "CORE"} {
    lappend cells [list $x $y [$inst getName]]
  }
}
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
if {$utilization > $utilization_limit} {
  lappend failures [format "cells fill %.1f%% of the area the memories leave, above %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}
if {$spare_area < $spare_share * ($cell_area - $spare_area)} {
  lappend failures [format "spare cells take %.2f%% of the cell area" \
    [expr {100 * $spare_area / ($cell_area - $spare_area)}]]
}
set centres {}
dict for {cluster points} $spare_sites {
  set x [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]) / [llength $points]}]
  set y [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]) / [llength $points]}]
  lappend centres [list $x $y]
}
set reach [expr {$spare_reach * $dbu}]
set far 0
foreach cell $cells {
  lassign $cell x y name
  set near 0
  foreach centre $centres {
    if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) <= $reach} {
      set near 1
      break
    }
  }
  if {!$near} {
    incr far
    set far_cell $name
  }
}
if {$far} {
  lappend failures "$far cells lie more than $spare_reach um from a spare cluster, such as $far_cell"
}

# scan: every register a scan flop on scan_en, chains once stitched
proc driver_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set flops 0
set stitched 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[string match {spare_*} [$inst getName]]} {
    continue
  }
  set name [$master getName]
  if {[string match ICG* $name] || [string match SDF* $name]} {
    if {[driver_source [$inst findITerm SE]] ne "scan_en"} {
      lappend failures "[$inst getName] takes SE from elsewhere than scan_en"
    }
  } else {
    lappend failures "[$inst getName] ($name) is no scan flop"
  }
  if {[string match SDF* $name]} {
    incr flops
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
if {$stitched != $flops} {
  lappend failures "$stitched of $flops scan flops are on a chain"
}

# chains, traced from each scan_in through buffers and inverters to its scan_out
proc chain_loads {net} {
  set loads {}
  set inversions 0
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|INV)} $master -> kind] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend frontier [list [[$inst findITerm Y] getNet] [expr {$inversions + ($kind eq "INV")}]]
      }
    }
  }
  return $loads
}
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
      return ""
    }
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
  return ""
}
set on_chain {}
for {set c 0} {$c < $chains} {incr c} {
  set net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set length 0
  set inversions 0
  set clocks {}
  while {1} {
    set loads [lsearch -all -inline -not -index 1 [chain_loads $net] {spare_*}]
    if {[llength $loads] != 1} {
      lappend failures "chain $c: [llength $loads] scan loads after $length flops: [lmap l $loads {list [lindex $l 0] [expr {[lindex $l 0] eq "flop" ? [[lindex $l 1] getName] : [lindex $l 1]}] [lindex $l 2]}]"
      break
    }
    lassign [lindex $loads 0] kind load through
    incr inversions $through
    if {$kind eq "port"} {
      if {$load ne "scan_out\[$c\]"} {
        lappend failures "chain $c ends on $load"
      }
      break
    }
    if {[dict exists $on_chain [$load getName]]} {
      lappend failures "chain $c meets [$load getName] a second time"
      break
    }
    dict set on_chain [$load getName] $c
    dict set clocks [clock_port [$load findITerm CLK]] 1
    incr length
    incr inversions
    set net [[$load findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend failures "chain $c stops at [$load getName]"
      break
    }
  }
  if {$length > $chain_limit} {
    lappend failures "chain $c holds $length flops, above $chain_limit"
  }
  if {$inversions % 2} {
    lappend failures "chain $c inverts its data"
  }
  if {[dict size $clocks] > 1} {
    lappend failures "chain $c runs on [dict size $clocks] clocks"
  }
  puts "chain $c: $length flops"
}
if {[dict size $on_chain] != $flops} {
  lappend failures "[dict size $on_chain] of $flops scan flops lie on the chains"
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts [format "utilization %.1f%%, spares %.2f%%, %d spare clusters, %d scan flops" \
  [expr {100 * $utilization}] [expr {100 * $spare_area / ($cell_area - $spare_area)}] \
  [llength $centres] $flops]
if {[llength $failures]} {
  error "[$block getName]: [llength $failures] floorplan and scan checks failed"
}
puts "PASS [$block getName]: floorplan and scan targets"
