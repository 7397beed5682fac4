#!/bin/sh
# openroad takes no arguments after its script, so the shell hands them over in the environment \
exec env REVISIONS_ARGS="$*" openroad -no_init -no_splash -exit "$0"

# usage: scripts/compare_revisions.tcl A0.odb B0.odb A0.gds B0.gds
# A metal-only revision of one level against its base: every cell where it was, with its master,
# the spare gates that the change used, the pins that moved to other nets, the nets whose wires
# changed, and a layer-by-layer XOR of the two GDS files (compare_revisions.py).

# Each level carries one of the revision's changes, which must take fewer than this many gates.
set gate_limit 30

set arguments [expr {[info exists ::env(REVISIONS_ARGS)] ? [string trim $::env(REVISIONS_ARGS)] : ""}]
if {[llength $arguments] != 4} {
  puts "FAIL compare_revisions: usage: compare_revisions.tcl A0.odb B0.odb A0.gds B0.gds"
  exit 1
}
lassign $arguments base_odb revision_odb base_gds revision_gds
foreach file $arguments {
  if {![file readable $file]} {
    puts "FAIL compare_revisions: cannot read $file"
    exit 1
  }
}
set failures {}

proc read_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}
set base [read_block $base_odb]
set revision [read_block $revision_odb]
puts "compare_revisions: [$base getName], $base_odb against $revision_odb"

# outline and pins
if {[[$base getDieArea] ll] ne [[$revision getDieArea] ll] || [[$base getDieArea] ur] ne [[$revision getDieArea] ur]} {
  lappend failures "the die area differs"
}
proc pin_shapes {block} {
  set shapes {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
if {[pin_shapes $base] ne [pin_shapes $revision]} {
  lappend failures "the pins differ"
}

# placement
# Spare cells are named spare_CLUSTER_CELL_INDEX by the placement stage, and every other cell is
# a base cell. No cell of either kind may move, change master or appear.
proc is_spare {name} {
  return [regexp {^spare_\d+_} $name]
}
set moved {}
foreach inst [$base getInsts] {
  set name [$inst getName]
  set other [$revision findInst $name]
  set kind [expr {[is_spare $name] ? "spare" : "base cell"}]
  if {$other eq "NULL"} {
    lappend moved "$kind $name removed"
    continue
  }
  set before [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  set after [list [[$other getMaster] getName] {*}[$other getLocation] [$other getOrient] [$other getPlacementStatus]]
  if {$before ne $after} {
    lappend moved "$kind $name: $before in A0, $after in B0"
  }
}
foreach inst [$revision getInsts] {
  if {[$base findInst [$inst getName]] eq "NULL"} {
    lappend moved "[$inst getName] ([[$inst getMaster] getName]) added"
  }
}
puts [format "placement: %d instances in A0, %d in B0, %d differ" \
  [llength [$base getInsts]] [llength [$revision getInsts]] [llength $moved]]
foreach line $moved {
  puts "  $line"
}
if {[llength $moved]} {
  lappend failures "[llength $moved] instances moved, changed master, or were added or removed"
}

# connections
# A spare whose pins left its cluster's tie net is a gate of the change. Pins of base cells that
# moved to another net are the change's rewiring.
proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}
set gates {}
set rewired {}
foreach inst [$revision getInsts] {
  set other [$base findInst [$inst getName]]
  if {$other eq "NULL"} {
    continue
  }
  set before [connections $other]
  set after [connections $inst]
  if {$before eq $after} {
    continue
  }
  if {[is_spare [$inst getName]]} {
    set pins [lmap {pin net} $after {string cat $pin " " $net}]
    lappend gates "[$inst getName] ([[$inst getMaster] getName]): [join $pins {, }]"
    continue
  }
  foreach pin [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set from [expr {[dict exists $before $pin] ? [dict get $before $pin] : "nothing"}]
    set to [expr {[dict exists $after $pin] ? [dict get $after $pin] : "nothing"}]
    if {$from ne $to} {
      lappend rewired "[$inst getName]/$pin: $from to $to"
    }
  }
}
puts "change: [llength $gates] spare gates used, [llength $rewired] base cell pins on other nets"
foreach line [concat $gates $rewired] {
  puts "  $line"
}
if {[llength $gates] >= $gate_limit} {
  lappend failures "the change takes [llength $gates] gates, $gate_limit or more"
}

# wires, shape by shape
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_key {net} {
  global path_iterator path path_shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set key {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
      lappend key $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
  return $key
}
set rerouted 0
set unrouted 0
foreach net [$revision getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set other [$base findNet [$net getName]]
  if {$other eq "NULL" || [wire_key $other] ne [wire_key $net]} {
    incr rerouted
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "wires: $rerouted of [llength [$revision getNets]] nets new or rerouted in B0, $unrouted with pins and no wire"
if {$unrouted} {
  lappend failures "$unrouted nets of B0 have no wire"
}

# layers
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set script [file join [file dirname [info script]] compare_revisions.py]
if {[catch {exec $python $script $base_gds $revision_gds 2>@1} output]} {
  puts $output
  lappend failures "the GDS comparison failed"
} else {
  puts $output
}

foreach failure $failures {
  puts "FAIL compare_revisions: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS compare_revisions: [$base getName]"
