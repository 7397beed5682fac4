# Nets of the detailed route's violations, for the route mend (flow/b0/eco.tcl with
# ECO_ROUTE_MEND). Supply nets stay as they are, and the router moves the signal beside them.
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set text [read $report]
close $report
set dbu [$block getDbUnitsPerMicron]
foreach {match llx lly urx ury} [regexp -all -inline \
    {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
  lappend ::b0_windows [lmap value [list $llx $lly $urx $ury] {expr {round($value * $dbu)}}]
}
foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 993 "net $name of the route's violations not found"
    }
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      lappend ::b0_nets $net
    }
  }
}
set ::b0_nets [lsort -unique $::b0_nets]
utl::info FLW 994 "[llength $::b0_nets] nets of [regexp -all -line {^\s*violation type} $text] route violations routed again"
