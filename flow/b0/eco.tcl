# B0 on the routed A0 database: the level's edits (B0_EDITS) on spare cells and metal, then a
# route of the nets whose pins changed. Every other wire stays as it is, and no cell moves.
# With ECO_ROUTE_MEND set, the same route mends a level's own routed database instead: the edits
# file names the nets of the detailed route's violations (flow/common/route_mend_nets.tcl). The
# flow's mend no longer uses it (run slice-14: the held wires left the freed nets no room), but
# flow/common/route_mend.tcl, a plain incremental route.
source $::env(SCRIPTS_DIR)/load.tcl
set mend [expr {[info exists ::env(ECO_ROUTE_MEND)] && $::env(ECO_ROUTE_MEND) ne ""}]
if {$mend} {
  load_design 5_routed.odb 5_route.sdc
  set stem mend
} else {
  load_design a0_final.odb a0_final.sdc
  set stem b0
}
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

# edits
# Each edit file lists the nets whose pins it changed in ::b0_nets.
global_route -start_incremental
set ::b0_nets {}
set ::b0_windows {}
source $::env(B0_EDITS)
# A further round starts again from the A0 database and also routes again, on their A0 guides,
# the signal nets named in the earlier rounds' violations (B0_ROUND_REPORT), so that a held net
# that a violation names can move too. Freeing every held net near the violations' boxes
# instead (2 um) read 681 violations after five passes against the first round's 48 (run b0-02).
set round_nets {}
if {[info exists ::env(B0_ROUND_REPORT)] && $::env(B0_ROUND_REPORT) ne ""} {
  set channel [open $::env(B0_ROUND_REPORT)]
  set text [read $channel]
  close $channel
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        # the checker's report escapes the brackets of bus bits
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 983 "net $name of the earlier rounds' violations not found"
      }
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set round_nets [$net getName] 1
      }
    }
  }
  if {![dict size $round_nets]} {
    utl::error FLW 983 "$::env(B0_ROUND_REPORT) names no signal net"
  }
  utl::info FLW 985 "[dict size $round_nets] signal nets of the earlier rounds' violations routed again"
}
foreach net [lsort -unique $::b0_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# hold the other wires
# The router reroutes every regular net that it reads, so a plain detailed route changes wires far
# from the edits. Every other routed net is made special for the route, with a copy of its wire
# as special shapes, which the router keeps as they are. The copies go again after the route, and
# each net's wire is put back from a copy kept as its global wire, since the router drops the
# wires of special nets. The held nets' global-route guides go, since the router stops on a guide
# that leads to a special net's pins (DRT-0218).
set touched {}
foreach net $::b0_nets {
  dict set touched [$net getName] 1
}

# Nets that pass within B0_FREE_HALO_UM of a changed net's pins are routed again as well, on
# their A0 guides, so that the router can move them aside. With every other wire held, the
# slice's first trial (run b0-01) left 16 violations and a short where the new lost nets reach
# the hold registers' inputs beside the supply vias at the pin edge.
set halo [expr {[info exists ::env(B0_FREE_HALO_UM)] && $::env(B0_FREE_HALO_UM) ne "" ?
  round($::env(B0_FREE_HALO_UM) * [$block getDbUnitsPerMicron]) : 0}]
set windows {}
if {$halo > 0} {
  foreach net $::b0_nets {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend windows [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
}
# the route mend adds the violations' own boxes
if {$halo > 0 && [info exists ::b0_windows]} {
  foreach box $::b0_windows {
    lassign $box llx lly urx ury
    lappend windows [list [expr {$llx - $halo}] [expr {$lly - $halo}] [expr {$urx + $halo}] \
      [expr {$ury + $halo}]]
  }
}
proc in_windows {shape} {
  foreach window $::windows {
    lassign $window llx lly urx ury
    if {[$shape xMax] >= $llx && [$shape xMin] <= $urx && [$shape yMax] >= $lly && [$shape yMin] <= $ury} {
      return 1
    }
  }
  return 0
}
set freed {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  if {[dict exists $round_nets [$net getName]]} {
    if {![llength [$net getGuides]]} {
      utl::error FLW 986 "net [$net getName] of the earlier rounds' violations has no A0 guides"
    }
    odb::dbWire_destroy [$net getWire]
    lappend freed $net
    continue
  }
  if {[llength $windows] && [llength [$net getGuides]]} {
    set near 0
    $path_iterator begin [$net getWire]
    while {!$near && [$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        if {[in_windows [$path_shape cget -shape]]} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      odb::dbWire_destroy [$net getWire]
      lappend freed $net
      continue
    }
  }
  set copy [odb::dbSWire_create $net ROUTED]
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $copy $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  [odb::dbWire_create $net 1] append [$net getWire]
  $net clearGuides
  $net setSpecial
  lappend held $net
}
utl::info FLW 979 "[llength $held] routed nets held, [dict size $touched] to route, [llength $freed] more\
 within [expr {$halo / double([$block getDbUnitsPerMicron])}] um of their pins routed again"

# The database keeps the A0 route's pin access, and the router crashed writing its own back over
# it (a segmentation fault in dbITerm::setAccessPoint) once the held nets' pins had none. The
# stored access goes, and the router finds it again for the pins that it routes.
set indexes {}
foreach inst [$block getInsts] {
  if {[$inst getPinAccessIdx] >= 0} {
    dict set indexes [$inst getPinAccessIdx] 1
  }
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    foreach index [dict keys $indexes] {
      $master clearPinAccess $index
    }
  }
}

# detailed route of the changed nets
# The router can stop on a pin without an access point (DRT-1231) on a net that the edits did not
# touch. That net is released and its wires destroyed, and the route runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_route_drc.rpt -verbose 1]
if {[info exists ::env(B0_ROUTE_PASSES)] && $::env(B0_ROUTE_PASSES) ne ""} {
  lappend route_args -droute_end_iter $::env(B0_ROUTE_PASSES)
}
for {set attempt 0} {[catch {detailed_route {*}$route_args} message]} {incr attempt} {
  if {$attempt == 3 || ![regexp {DRT-1231} $message]} {
    error $message
  }
  utl::warn FLW 980 "detailed route stopped: $message"
  foreach name [regexp -all -inline {\S+} $message] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [lsearch -exact $held $net] >= 0} {
      utl::info FLW 981 "wires of [$net getName] destroyed"
      foreach copy [$net getSWires] {
        odb::dbSWire_destroy $copy
      }
      $net clearSpecial
      odb::dbWire_destroy [$net getGlobalWire]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set held [lsearch -all -inline -not -exact $held $net]
    }
  }
}

# release the held nets
foreach net $held {
  foreach copy [$net getSWires] {
    odb::dbSWire_destroy $copy
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  [odb::dbWire_create $net] append [$net getGlobalWire]
  odb::dbWire_destroy [$net getGlobalWire]
}
# The nets that this round routed, for the router's checker that reads the written database
# (flow/b0/check.tcl).
set channel [open $::env(REPORTS_DIR)/${stem}_routed_nets.txt w]
foreach net [lsort -unique [concat $::b0_nets $freed]] {
  puts $channel [$net getName]
}
close $channel
set report [open $::env(REPORTS_DIR)/${stem}_route_drc.rpt]
utl::info FLW 978 "[regexp -all -line {^\s*violation type} [read $report]] violations left by the route"
close $report

check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
if {$mend} {
  orfs_write_db $::env(RESULTS_DIR)/5_mended.odb
} else {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/a0_final.sdc $::env(RESULTS_DIR)/5_route.sdc
}
