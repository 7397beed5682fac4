#!/bin/sh
# openroad takes no arguments after its script, so the shell hands them over in the environment \
exec env SPARES_ARGS="$*" openroad -no_init -no_splash -threads 4 -exit "$0"

# usage: scripts/check_spares.tcl DATABASE
# Spare cells of one level, placed or final: their share of the level's cell area, and the
# distance from every other cell to a cluster that has a gate, a mux and a scan flop within reach.

set share_limit 0.02
set reach_limit 20.0

set arguments [expr {[info exists ::env(SPARES_ARGS)] ? [string trim $::env(SPARES_ARGS)] : ""}]
if {[llength $arguments] != 1} {
  puts "FAIL spares: usage: check_spares.tcl DATABASE"
  exit 1
}
set database [lindex $arguments 0]
if {![file readable $database]} {
  puts "FAIL spares: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

# Spare instances are named spare_CLUSTER_CELL_INDEX by flow/common/spares.tcl, and each cluster
# has a tie cell, spare_CLUSTER_tie, that holds the inputs low.
set cell_area 0.0
set spare_area 0.0
set spares {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_tie$} $name]} {
    continue
  }
  if {[regexp {^spare_(\d+)_} $name -> cluster]} {
    set spare_area [expr {$spare_area + $area}]
    set cell [$master getName]
    if {[string match SDF* $cell]} {
      set kind flop
    } elseif {[string match AO22* $cell]} {
      set kind mux
    } else {
      set kind gate
    }
    dict lappend spares [list $cluster $kind] [list $x $y]
  } else {
    lappend cells [list $x $y $name]
  }
}
if {$unplaced} {
  lappend failures "$unplaced cells are not placed"
}
if {$cell_area == 0} {
  puts "FAIL spares: [$block getName] has no standard cells"
  exit 1
}

# share of the cell area (fill, decap and tap cells aside)
set share [expr {$spare_area / $cell_area}]
if {$share < $share_limit} {
  lappend failures [format "spare cells take %.2f%% of the cell area, below %.0f%%" \
    [expr {100 * $share}] [expr {100 * $share_limit}]]
}

# clusters, each with its bounding box for a quick rejection
set clusters {}
foreach cluster [lsort -integer -unique [lmap key [dict keys $spares] {lindex $key 0}]] {
  set points {}
  set members {}
  foreach kind {gate mux flop} {
    if {![dict exists $spares [list $cluster $kind]]} {
      lappend failures "spare cluster $cluster has no $kind"
      continue
    }
    lappend members [dict get $spares [list $cluster $kind]]
    lappend points {*}[dict get $spares [list $cluster $kind]]
  }
  if {[llength $members] != 3} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lappend clusters [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $members]
}
if {![llength $clusters]} {
  lappend failures "no complete spare cluster"
}

# A cell is covered when one cluster has a gate, a mux and a scan flop each within reach. Clusters
# are filed in squares of the reach, so a cell looks only at those whose box, widened by the
# reach, covers its square, and at every cluster when none of them serves.
proc cluster_distance {cluster x y} {
  set distance 0.0
  foreach points [lindex $cluster 4] {
    set nearest Inf
    foreach point $points {
      set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
    }
    set distance [expr {max($distance, $nearest)}]
  }
  return $distance
}

set squares {}
foreach cluster $clusters {
  lassign $cluster x_low x_high y_low y_high
  for {set i [expr {int(floor(($x_low - $reach_limit) / $reach_limit))}]} {$i <= int(floor(($x_high + $reach_limit) / $reach_limit))} {incr i} {
    for {set j [expr {int(floor(($y_low - $reach_limit) / $reach_limit))}]} {$j <= int(floor(($y_high + $reach_limit) / $reach_limit))} {incr j} {
      dict lappend squares "$i $j" $cluster
    }
  }
}

set far 0
set worst 0.0
set worst_cell ""
foreach cell $cells {
  lassign $cell x y name
  set square "[expr {int(floor($x / $reach_limit))}] [expr {int(floor($y / $reach_limit))}]"
  set best Inf
  if {[dict exists $squares $square]} {
    foreach cluster [dict get $squares $square] {
      set best [expr {min($best, [cluster_distance $cluster $x $y])}]
    }
  }
  if {$best > $reach_limit} {
    foreach cluster $clusters {
      set best [expr {min($best, [cluster_distance $cluster $x $y])}]
    }
    incr far
  }
  if {$best > $worst} {
    set worst $best
    set worst_cell $name
  }
}
if {$far} {
  lappend failures [format "%d cells lie more than %.0f um from a complete spare cluster, the farthest %s at %.1f um" \
    $far $reach_limit $worst_cell $worst]
}

puts [format "%s: %d spare clusters, %.1f um2 of spares in %.1f um2 of cells (%.2f%%), farthest cell %.1f um from a cluster (%s)" \
  [$block getName] [llength $clusters] $spare_area $cell_area [expr {100 * $share}] $worst $worst_cell]
foreach failure $failures {
  puts "FAIL spares: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS spares: [$block getName]"
