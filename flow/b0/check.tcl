# The router's own checker around the nets that the B0 route changed, on the written database
# with every held wire back in place. The router does not count some rules, corner spacing among
# them, against the held wires, which it reads as special shapes: on the signed-off slice it
# ended clean, and sign-off's route check then read two M3 corner-spacing markers between the new
# lost[2] wire and two held nets (run b0-02). Run inside the ECO's own session, the checker
# reads the router's state of the route and found neither, so it runs here in a session of its
# own. What it finds joins the route's report, and the next round routes the nets it names again.
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set stem $::env(B0_STEM)
set margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set channel [open $::env(REPORTS_DIR)/${stem}_routed_nets.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel
if {![llength $names]} {
  utl::error FLW 989 "$::env(REPORTS_DIR)/${stem}_routed_nets.txt names no net"
}
# One box around all of them, so that no routed wire is cut at the box's edge, where the checker
# reads the cut as a width or end-of-line fault. The held wires passed sign-off in A0, so only a
# marker that names a net routed here is taken.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed {}
set box {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 989 "routed net $name not found"
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  dict set routed $name 1
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![llength $box]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lassign $box llx lly urx ury
        set box [list [expr {min($llx, [$shape xMin])}] [expr {min($lly, [$shape yMin])}] \
          [expr {max($urx, [$shape xMax])}] [expr {max($ury, [$shape yMax])}]]
      }
    }
  }
}
if {![llength $box]} {
  utl::error FLW 989 "no routed net with a wire to check"
}
lassign $box llx lly urx ury
set output $::env(REPORTS_DIR)/${stem}_check_drc.rpt
file delete $output
drt::check_drc -box [list [expr {$llx - $margin}] [expr {$lly - $margin}] [expr {$urx + $margin}] \
  [expr {$ury + $margin}]] -output_file $output
if {![file exists $output]} {
  utl::error FLW 989 "the router's checker wrote no report"
}
set channel [open $output]
set text [read $channel]
close $channel
# a marker is a 'violation type' line followed by its srcs and bbox lines
set taken {}
set others 0
foreach marker [regexp -all -inline -line {^violation type:.*\n\s*srcs:.*\n\s*bbox.*$} $text] {
  set ours 0
  foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
    if {[dict exists $routed [string map {\\ {}} $name]] || [dict exists $routed $name]} {
      set ours 1
    }
  }
  if {$ours} {
    lappend taken $marker
  } else {
    incr others
  }
}
if {[regexp -all -line {^violation type} $text] != [llength $taken] + $others} {
  utl::error FLW 989 "the router's checker's report has lines that were not read"
}
if {[llength $taken]} {
  set channel [open $::env(REPORTS_DIR)/${stem}_route_drc.rpt a]
  puts $channel [join $taken "\n"]
  close $channel
}
utl::info FLW 988 "router's checker around [dict size $routed] routed nets: [llength $taken] markers\
 name them, $others name only held nets"
