# Route mend: a level's own route that ended with violations is routed again where they are.
# The nets named in the route's report (flow/common/route_mend_nets.tcl), and every signal net
# with a wire within ROUTE_MEND_HALO_UM of a violation's box, lose their wires; an incremental
# global route gives them guides, and the detailed router routes them among the other wires,
# which it keeps and may move. This is A0's own route, so no wire needs to stay as it was.
#
# Run slice-14 first mended its one violation with flow/b0/eco.tcl, which holds every other wire
# as special shapes and frees the nets near all the pins of the violation's net: 714 nets in the
# slice's densest corner, and 2,468 violations after four passes. That hold serves B0, where the
# wires must not change; here it only takes the router's room.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_routed.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

set ::b0_nets {}
set ::b0_windows {}
source $::env(PROJECT_FLOW)/common/route_mend_nets.tcl

set halo [expr {round($::env(ROUTE_MEND_HALO_UM) * $dbu)}]
set windows {}
foreach box $::b0_windows {
  lassign $box llx lly urx ury
  lappend windows [list [expr {$llx - $halo}] [expr {$lly - $halo}] [expr {$urx + $halo}] \
    [expr {$ury + $halo}]]
}
if {![llength $windows]} {
  utl::error FLW 995 "the route's report lists no violation box to mend"
}

global_route -start_incremental
set freed {}
foreach net $::b0_nets {
  dict set freed [$net getName] $net
}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [dict exists $freed [$net getName]]} {
    continue
  }
  $path_iterator begin [$net getWire]
  set near 0
  while {!$near && [$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      foreach window $windows {
        lassign $window llx lly urx ury
        if {[$shape xMax] >= $llx && [$shape xMin] <= $urx && [$shape yMax] >= $lly
            && [$shape yMin] <= $ury} {
          set near 1
          break
        }
      }
      if {$near} {
        break
      }
    }
  }
  if {$near} {
    dict set freed [$net getName] $net
  }
}
dict for {name net} $freed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::info FLW 996 "[dict size $freed] nets routed again: [llength $::b0_nets] of the violations,\
 the rest within $::env(ROUTE_MEND_HALO_UM) um of their boxes"

# The router can stop on a pin without an access point (DRT-1231) on a net nobody touched: that
# net loses its wires too, and the route runs again.
set report $::env(REPORTS_DIR)/mend_route_drc.rpt
set route_args [list -output_drc $report -verbose 1]
for {set attempt 0} {[catch {detailed_route {*}$route_args} message]} {incr attempt} {
  if {$attempt == 3 || ![regexp {DRT-1231} $message]} {
    error $message
  }
  utl::warn FLW 997 "detailed route stopped: $message"
  foreach name [regexp -all -inline {\S+} $message] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
      utl::info FLW 998 "wires of $name destroyed"
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set left 0
if {[file exists $report]} {
  set channel [open $report]
  set left [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
} else {
  utl::error FLW 999 "the mend's route wrote no report ($report)"
}
utl::info FLW 978 "$left violations left by the mend's route"
check_antennas -report_file $::env(REPORTS_DIR)/mend_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_mended.odb
