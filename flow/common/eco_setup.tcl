# Setup ECO on the routed database, a level's own step ahead of eco.tcl: on each path with less
# setup slack than ECO_SETUP_PS, the cells with the longest stage delays go to their faster twin
# of the same footprint until the swaps are expected to recover the path's shortfall (about a
# fifth of each stage's delay), where the cell's own output keeps ECO_SETUP_HOLD_PS of hold.
# Macros and hardened blocks are left as they are. Rounds repeat on the new timing until no path
# is short or nothing can move. No wire changes, so the database needs only its final views.
source $::env(SCRIPTS_DIR)/load.tcl
# ECO_INPUT names the database to start from when a level's own step ran first.
load_design [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_mended.odb"}] 5_route.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]

# parasitics of the routed wires (eco_extract.tcl), read once for each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco_before.spef
}

# the next faster flavour of a master, or nothing
proc faster {master} {
  global db
  set name [$master getName]
  foreach {from to} {_R _L _L _SL} {
    if {[string match *_ASAP7_75t$from $name]} {
      set twin [$db findMaster [string range $name 0 end-[string length $from]]$to]
      if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth]} {
        return $twin
      }
    }
  }
  return ""
}

utl::info FLW 970 [format "worst setup %.1f ps, worst hold %.1f ps before the swaps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set setup_swaps 0
for {set round 0} {$round < 8} {incr round} {
  set plans {}
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_PS) \
                  -group_path_count 5000 -endpoint_path_count 1] {
    set short [expr {$::env(ECO_SETUP_PS) - [get_property $path slack]}]
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port] && $previous ne ""} {
        lappend stages [list [get_full_name $pin] [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    lappend plans $short [lsort -real -decreasing -index 1 $stages]
  }
  if {![llength $plans]} {
    break
  }
  set swapped 0
  set moved {}
  foreach {short stages} $plans {
    set gain 0.0
    foreach stage $stages {
      if {$gain >= $short} {
        break
      }
      lassign $stage pin_name delay
      set pin [get_pins $pin_name]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[dict exists $moved [$inst getName]]} {
        set gain [expr {$gain + 0.2 * $delay}]
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      set twin [faster $master]
      if {$twin eq "" || [get_property $pin slack_min] < $::env(ECO_SETUP_HOLD_PS)} {
        continue
      }
      $inst swapMaster $twin
      dict set moved [$inst getName] 1
      set gain [expr {$gain + 0.2 * $delay}]
      incr swapped
    }
  }
  incr setup_swaps $swapped
  # all delays again: the incremental update after swapMaster left stale arrivals in trials
  sta::delays_invalid
  utl::info FLW 968 [format "setup round %d: %d paths short of %.1f ps, %d cells to a faster Vt, worst setup now %.1f ps" \
    $round [expr {[llength $plans] / 2}] $::env(ECO_SETUP_PS) $swapped \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {!$swapped} {
    break
  }
}
utl::info FLW 969 "$setup_swaps cells to a faster Vt for setup"

utl::info FLW 971 [format "worst setup %.1f ps, worst hold %.1f ps after the swaps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

orfs_write_db $::env(RESULTS_DIR)/5_eco_setup.odb
