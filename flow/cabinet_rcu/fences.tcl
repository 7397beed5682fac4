# Units are found by their register names, which flat synthesis keeps. Each fence also takes
# the clock gates of its registers and the logic in their fan-in cones that no other fence
# reaches as early. The global placer keeps every other cell out of a fence even though the
# regions are inclusive, so each fence is sized for its own cells only. The fences guide
# global placement alone and are released before detailed placement.
global top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc middle_fences {} {
  return [lsearch -all -inline -not -exact $::env(FENCES) spill]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# FENCES names the fences to build: spill for the four spill strips, and the middle units
# (victim, scheduler) that get a fence of their own, west to east.
proc fence_of_register {name} {
  set units {
    victim {^(u_victim\.|ages\[|stale_lines\[|now\[)}
    scheduler {^(u_sched\.|candidate_select\[|commit_line\[|parts_waiting\[)}
  }
  foreach unit [middle_fences] {
    if {[regexp [dict get $units $unit] $name]} {
      return $unit
    }
  }
  if {"spill" ni $::env(FENCES)} {
    return ""
  }
  if {[regexp {^g_slice\[(\d)\]\.u_spill\.} $name -> slice]} {
    return spill_$slice
  }
  if {[regexp {^drain_data\[(\d+)\]} $name -> bit] || [regexp {^wb_data\[(\d+)\]} $name -> bit]} {
    return spill_[expr {$bit / 256}]
  }
  if {[regexp {^wb_mask\[(\d+)\]} $name -> bit]} {
    return spill_[expr {$bit / 8}]
  }
  return ""
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isSequential] && ![$inst isFixed]}]
}

# registers by name
set fence_of [dict create]
set seeds [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set fence [fence_of_register [plain_name $inst]]
  if {$fence ne ""} {
    dict set fence_of $inst $fence
    dict lappend seeds $fence $inst
  }
}

# clock gates join the fence of most of the registers that they clock
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set votes [dict create]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set sink [$iterm getInst]
    if {[dict exists $fence_of $sink]} {
      dict incr votes [dict get $fence_of $sink]
    }
  }
  set best ""
  set most 0
  dict for {fence count} $votes {
    if {$count > $most} {
      set best $fence
      set most $count
    }
  }
  if {$best ne ""} {
    dict set fence_of $inst $best
    dict lappend seeds $best $inst
  }
}

# logic cell that drives a net, if any
proc driving_logic {net} {
  global driver
  if {![info exists driver($net)]} {
    set driver($net) ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {[is_logic [$iterm getInst]]} {
          set driver($net) [$iterm getInst]
        }
        break
      }
    }
  }
  return $driver($net)
}

# Fan-in cones, level by level from every fence at once. Logic first reached by two fences
# at the same level stays outside both.
set frontier $seeds
set contested [dict create]
while {[dict size $frontier]} {
  set claims [dict create]
  dict for {fence insts} $frontier {
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set source [driving_logic $net]
        if {$source eq "" || [dict exists $fence_of $source] || [dict exists $contested $source]} {
          continue
        }
        if {[dict exists $claims $source] && [dict get $claims $source] ne $fence} {
          dict set contested $source 1
        } else {
          dict set claims $source $fence
        }
      }
    }
  }
  set frontier [dict create]
  dict for {inst fence} $claims {
    if {![dict exists $contested $inst]} {
      dict set fence_of $inst $fence
      dict lappend frontier $fence $inst
    }
  }
}

set members [dict create]
set areas [dict create]
dict for {inst fence} $fence_of {
  dict lappend members $fence $inst
  set master [$inst getMaster]
  if {![dict exists $areas $fence]} {
    dict set areas $fence 0.0
  }
  dict set areas $fence [expr {[dict get $areas $fence] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Middle fences stand side by side, centred between return ports 0 and 2, each as wide as
# its cells need at FENCE_USE.
lassign $top(middle_fence) west south east north
set total 0.0
foreach unit [middle_fences] {
  set total [expr {$total + [dict get $areas $unit] / ($north - $south) / $::env(FENCE_USE)}]
}
set x [expr {($west + $east - $total) / 2.0}]
set boxes [dict create]
foreach unit [middle_fences] {
  set width [expr {[dict get $areas $unit] / ($north - $south) / $::env(FENCE_USE)}]
  dict set boxes $unit [list $x $south [expr {$x + $width}] $north]
  set x [expr {$x + $width}]
}

# one inclusive region and group per fence
if {"spill" in $::env(FENCES)} {
  for {set s 0} {$s < 4} {incr s} {
    dict set boxes spill_$s [lindex $top(spill_fences) $s]
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
dict for {fence box} $boxes {
  if {![dict exists $members $fence]} {
    utl::error FLW 940 "no register matches the fence $fence"
  }
  lassign [lmap value $box {expr {round($value * $dbu)}}] llx lly urx ury
  set region [odb::dbRegion_create $block $fence]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $llx $lly $urx $ury
  set group [odb::dbGroup_create $region $fence]

  set cell_area 0.0
  set registers 0
  foreach inst [dict get $members $fence] {
    $group addInst $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr registers [$master isSequential]
  }

  # free area: the box less the macros in it
  set free [expr {double($urx - $llx) * ($ury - $lly)}]
  foreach macro $macros {
    set dx [expr {min($urx, [$macro xMax]) - max($llx, [$macro xMin])}]
    set dy [expr {min($ury, [$macro yMax]) - max($lly, [$macro yMin])}]
    if {$dx > 0 && $dy > 0} {
      set free [expr {$free - double($dx) * $dy}]
    }
  }
  set use [expr {$cell_area / $free}]
  utl::info FLW 941 [format "fence %s (%.1f %.1f %.1f %.1f): %d cells, %d registers, %.0f um2 of %.0f um2 (%.0f%%)" \
    $fence {*}$box [llength [dict get $members $fence]] $registers \
    [expr {$cell_area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] [expr {100 * $use}]]
  if {$use > $::env(PLACE_DENSITY) - 0.05} {
    utl::error FLW 942 "fence $fence is too full for a placement density of $::env(PLACE_DENSITY)"
  }
}
utl::info FLW 943 "[dict size $contested] cells reached by two fences at once stay outside both"
