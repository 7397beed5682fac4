# Setup and hold of the paths through the pins that B0 changed, at each corner on the final
# database's extracted wires: the pins that B0_PINS names, or the loads of the nets in B0_NETS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set pins {}
if {[info exists ::env(B0_PINS)]} {
  set pins [get_pins $::env(B0_PINS)]
}
if {[info exists ::env(B0_NETS)]} {
  set pins [get_pins -of_objects [get_nets $::env(B0_NETS)] -filter "direction == input"]
}
if {![llength $pins]} {
  utl::error FLW 996 "no changed pins to time"
}

set report $::env(REPORTS_DIR)/b0_timing.rpt
file delete $report
foreach corner $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    foreach pin $pins {
      set path [find_timing_paths -through $pin -path_delay $delay -scenes $corner]
      if {![llength $path]} {
        utl::error FLW 993 "no $check path through [get_full_name $pin] at $corner"
      }
      utl::info FLW 994 [format "%s %s %s: slack %.1f ps at %s" $corner $check [get_full_name $pin] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      report_checks -through $pin -path_delay $delay -scenes $corner -fields {slew capacitance} >> $report
    }
  }
}
utl::info FLW 995 [format "worst setup %.1f ps, worst hold %.1f ps over the level" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
