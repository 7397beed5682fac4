set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]

# Slot of a lane memory: the beat_data bit that its rdata_out[0] reaches, over 64.
proc beat_slot {memory} {
  set frontier [list [[$memory findITerm {rdata_out[0]}] getNet]]
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[regexp {^beat_data\[(\d+)\]$} [$bterm getName] -> bit]} {
          return [expr {$bit / 64}]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  error "[$memory getName] reaches no beat_data bit"
}

# lane memories, by slot
set slots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict lappend slots [beat_slot $inst] $inst
  }
}
if {[lsort -integer [dict keys $slots]] ne {0 1 2 3}} {
  error "lane memories reach slots [dict keys $slots], not 0 to 3"
}

# Each pair faces across one pin channel, the even lane mirrored on the west. The pairs stand two
# by two against the south and east core edges: slots 0 and 1 in the west column, slots 2 and 3
# in the east one, odd slots on top.
set memory_master [[lindex [dict get $slots 0] 0] getMaster]
set memory_w [expr {[$memory_master getWidth] / double($dbu)}]
set memory_h [expr {[$memory_master getHeight] / double($dbu)}]
# The lower pair's pin nets leave northwards through the upper pair's channel, which therefore
# carries about 570 nets. At 8 um the east column overflowed global routing on M3 and M5.
set channel 10.0
set row_gap [expr {2 * $::env(MACRO_ROWS_HALO_Y)}]
set pair_w [expr {2 * $memory_w + $channel}]
set block_x [expr {$core_urx - 2 * $pair_w}]
foreach slot {0 1 2 3} {
  set pair [lsort -dictionary [lmap inst [dict get $slots $slot] {$inst getName}]]
  if {[llength $pair] != 2} {
    error "slot $slot has [llength $pair] lane memories"
  }
  set x [expr {$block_x + ($slot / 2) * $pair_w}]
  set y [expr {$core_lly + ($slot % 2) * ($memory_h + $row_gap)}]
  place_macro -macro_name [lindex $pair 0] -location [list $x $y] -orientation MY
  place_macro -macro_name [lindex $pair 1] -location [list [expr {$x + $memory_w + $channel}] $y] \
    -orientation R0
  foreach name $pair {
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# North pins, west to east in the order of the band above: the dispatch ports, the read and
# beat commands, the beat data by slot, scan, then clock and reset.
set order {}
for {set p 0} {$p < 4} {incr p} {
  lappend order "dsp_valid\[$p\]"
  for {set i 0} {$i < 3} {incr i} {
    lappend order "dsp_lane\[[expr {3 * $p + $i}]\]"
  }
  for {set i 0} {$i < 6} {incr i} {
    lappend order "dsp_line\[[expr {6 * $p + $i}]\]"
  }
  for {set i 0} {$i < 64} {incr i} {
    lappend order "dsp_record\[[expr {64 * $p + $i}]\]"
  }
  lappend order "dsp_hold\[$p\]"
}
lappend order rd_valid
for {set i 0} {$i < 6} {incr i} {
  lappend order "rd_line\[$i\]"
}
lappend order rd_staged beat_valid beat_odd
for {set j 0} {$j < 4} {incr j} {
  lappend order "beat_lanes\[$j\]"
  for {set i 0} {$i < 64} {incr i} {
    lappend order "beat_data\[[expr {64 * $j + $i}]\]"
  }
}
lappend order scan_en scan_mode
for {set c 0} {$c < 4} {incr c} {
  lappend order "scan_in\[$c\]" "scan_out\[$c\]"
}
lappend order clk rst_n

set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
if {[lsort $order] ne $ports} {
  error "the pin order does not list exactly the ports of [$block getName]"
}

# Pins on M5 tracks, at least two tracks apart, spread over the edge.
set pitch 0.048
set offset 0.012
set left [expr {[$die xMin] / double($dbu) + 0.5}]
set right [expr {[$die xMax] / double($dbu) - 0.5}]
set top [expr {[$die yMax] / double($dbu)}]
set step [expr {($right - $left) / ([llength $order] - 1)}]
if {$step < 2 * $pitch} {
  error "[llength $order] pins need [expr {2 * $pitch * [llength $order]}] um of edge"
}
set last_track -2
set index 0
foreach name $order {
  set track [expr {max(int(round(($left + $index * $step - $offset) / $pitch)), $last_track + 2)}]
  place_pin -pin_name $name -layer M5 -location [list [expr {$offset + $track * $pitch}] $top] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  set last_track $track
  incr index
}
