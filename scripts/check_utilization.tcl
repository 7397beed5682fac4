#!/bin/sh
# openroad takes no arguments after its script, so the shell hands them over in the environment \
exec env UTILIZATION_ARGS="$*" openroad -no_init -no_splash -threads 4 -exit "$0"

# usage: scripts/check_utilization.tcl SLICE_DATABASE
#        scripts/check_utilization.tcl TOP_DATABASE SLICE_DATABASE
# Outline, utilization and channels of a level against the floorplan of the specification.
# The top's utilization counts each slice by its cells and lane memories, as the specification
# derives it, so the top needs the slice's database of the same stage. The utilization targets
# are starting figures and are held on the floorplan databases.

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# cells (taps and ties included, fill and decap aside) and macros of one block
proc contents {block} {
  set cells 0.0
  set macros 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
      if {![$inst isPlaced]} {
        incr unplaced
      }
    }
  }
  return [list $cells $macros $unplaced]
}

proc outline {block die_width die_height} {
  set die [$block getDieArea]
  set width [um $block [$die dx]]
  set height [um $block [$die dy]]
  puts [format "%s: die %.3f x %.3f um" [$block getName] $width $height]
  if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
    fail [format "%s: die %.3f x %.3f um, not the specification's %.3f x %.3f um" \
      [$block getName] $width $height $die_width $die_height]
  }
}

set arguments [expr {[info exists ::env(UTILIZATION_ARGS)] ? [string trim $::env(UTILIZATION_ARGS)] : ""}]
if {[llength $arguments] < 1 || [llength $arguments] > 2} {
  puts "FAIL utilization: usage: check_utilization.tcl \[TOP_DATABASE\] SLICE_DATABASE"
  exit 1
}
foreach database $arguments {
  if {![file readable $database]} {
    puts "FAIL utilization: cannot read $database"
    exit 1
  }
}

# slice: its outline, and its cells over the area that the lane memories leave
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db [lindex $arguments end]
set slice [[$slice_db getChip] getBlock]
if {[$slice getName] ne "rcu_slice"} {
  puts "FAIL utilization: [lindex $arguments end] holds [$slice getName], not rcu_slice"
  exit 1
}
outline $slice 60.48 80.46
lassign [contents $slice] slice_cells slice_memories slice_unplaced
set slice_core [expr {[um $slice [[$slice getCoreArea] dx]] * [um $slice [[$slice getCoreArea] dy]]}]
set slice_fill [expr {$slice_cells / ($slice_core - $slice_memories)}]
puts [format "rcu_slice: cells %.1f um2, memories %.1f um2, core %.1f um2: %.1f%% with the memories, cells %.1f%% of the area they leave" \
  $slice_cells $slice_memories $slice_core [expr {100 * ($slice_cells + $slice_memories) / $slice_core}] \
  [expr {100 * $slice_fill}]]
# The specification's figures hold for the synthesized netlists, before placement. Later
# databases carry the flow's buffers and sizing, so their figures are reported against them.
if {$slice_unplaced} {
  if {abs($slice_fill - 0.53) > 0.01} {
    fail [format "rcu_slice: starting fill %.1f%% of the area the memories leave, not the specification's 53%%" \
      [expr {100 * $slice_fill}]]
  }
} else {
  puts [format "rcu_slice: placed, %.1f points above the specification's starting 53%%" [expr {100 * $slice_fill - 53}]]
}

# top: outline, utilization with the slices' contents, channels between the slices
if {[llength $arguments] == 2} {
  read_db [lindex $arguments 0]
  set block [ord::get_db_block]
  if {[$block getName] ne "cabinet_rcu"} {
    puts "FAIL utilization: [lindex $arguments 0] holds [$block getName], not cabinet_rcu"
    exit 1
  }
  outline $block 275.778 151.47
  set core [$block getCoreArea]
  set core_width [um $block [$core dx]]
  set core_height [um $block [$core dy]]
  if {abs($core_width - 272.322) > 0.0005 || abs($core_height - 149.31) > 0.0005} {
    fail [format "core %.3f x %.3f um, not the specification's 272.322 x 149.31 um" $core_width $core_height]
  }

  set top_cells 0.0
  set spill_memories 0.0
  set slices {}
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    if {[$master getName] eq "rcu_slice"} {
      lappend slices $inst
    } elseif {[$master isBlock]} {
      set spill_memories [expr {$spill_memories + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set top_cells [expr {$top_cells + $area}]
      if {![$inst isPlaced]} {
        incr unplaced
      }
    }
  }
  if {[llength $slices] != 4} {
    fail "found [llength $slices] slices, not 4"
  }
  set used [expr {$top_cells + $spill_memories + [llength $slices] * ($slice_cells + $slice_memories)}]
  set utilization [expr {$used / ($core_width * $core_height)}]
  puts [format "cabinet_rcu: top cells %.1f um2, spill memories %.1f um2, %d slices of %.1f um2 of cells and memories, core %.1f um2: %.1f%%" \
    $top_cells $spill_memories [llength $slices] [expr {$slice_cells + $slice_memories}] \
    [expr {$core_width * $core_height}] [expr {100 * $utilization}]]

  if {$unplaced && $slice_unplaced} {
    if {abs($utilization - 0.52) > 0.01} {
      fail [format "starting utilization %.1f%%, not the specification's 52%%" [expr {100 * $utilization}]]
    }
  } elseif {$unplaced || $slice_unplaced} {
    fail "the top and the slice databases are not of the same stage, one placed and one not"
  } else {
    puts [format "cabinet_rcu: placed, %.1f points above the specification's starting 52%%" \
      [expr {100 * $utilization - 52}]]
  }

  set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
  for {set s 1} {$s < [llength $slices]} {incr s} {
    set west [[lindex $slices [expr {$s - 1}]] getBBox]
    set east [[lindex $slices $s] getBBox]
    set channel [um $block [expr {[$east xMin] - [$west xMax]}]]
    puts [format "channel %d-%d: %.3f um" [expr {$s - 1}] $s $channel]
    if {$channel < 0 || $channel > 12.0} {
      fail [format "channel %d-%d is %.3f um, outside 0 to 12 um" [expr {$s - 1}] $s $channel]
    }
    if {[$east yMin] != [$west yMin]} {
      fail "slices [expr {$s - 1}] and $s do not stand in one row"
    }
  }
}

foreach failure $failures {
  puts "FAIL utilization: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS utilization"
