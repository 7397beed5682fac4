#!/bin/sh
# openroad takes no arguments after its script, so the shell hands them over in the environment \
exec env VT_SHARE_ARGS="$*" openroad -no_init -no_splash -threads 4 -exit "$0"

# usage: scripts/check_vt_share.tcl DATABASE
# SLVT share of the logic cells of a placed or final database (fill and decap cells aside). In the
# flow it reads CHECK_ODB, or the flow's placed database.
if {[info exists ::env(VT_SHARE_ARGS)]} {
  if {[llength $::env(VT_SHARE_ARGS)] != 1} {
    error "usage: check_vt_share.tcl DATABASE"
  }
  set odb_file [lindex $::env(VT_SHARE_ARGS) 0]
} elseif {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
} else {
  set odb_file $::env(RESULTS_DIR)/3_place.odb
}
set limit 0.28
read_db $odb_file
set block [ord::get_db_block]

set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    error "[$inst getName] ([$master getName]) has no threshold voltage in its name"
  }
  dict incr counts $vt
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "[$block getName] has no logic cells"
}
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100 * $share}]]
if {$share > $limit} {
  error [format "SLVT is %.1f%% of the cells, above %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
}
puts "PASS [$block getName]: SLVT share"
