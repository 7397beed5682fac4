# Placed top at SS in functional mode: setup and hold with ideal clocks, the worst paths with
# their logic depth, then a global route that may overflow, its congestion and the timing on
# its wires. Writes the routed database beside the placed one.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set reports $::env(REPORTS_DIR)

# Functional mode holds scan off, as sign-off does.
set ::env(SCAN_FREE) 0
read_sdc $::env(TOP_FLOW_DIR)/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

proc endpoint_table {file count} {
  set out [open $file w]
  puts $out [format "%8s %5s  %-60s %s" slack depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack] {
    set path [$path_end path]
    # The path's pins run from the endpoint back to the clock source. The clock port and the
    # clock gates ahead of the launching register are not part of the data path.
    set pins [list [$path_end pin]]
    foreach pin [lrange [$path pins] 1 end] {
      if {[$pin is_top_level_port]} {
        if {[get_full_name $pin] in {clk pclk}} {
          break
        }
      } elseif {[string match ICG* [get_name [get_lib_cells -of_objects [$pin instance]]]]} {
        break
      }
      lappend pins $pin
    }
    set ends {}
    foreach pin [list [lindex $pins end] [$path_end pin]] {
      if {![$pin is_top_level_port]} {
        lappend ends [get_full_name [$pin instance]]
      }
    }
    set cells {}
    foreach pin $pins {
      if {![$pin is_top_level_port] && [get_full_name [$pin instance]] ni $ends} {
        lappend cells [get_full_name [$pin instance]]
      }
    }
    set depth [llength [lsort -unique $cells]]
    set start [get_full_name [lindex $pins end]]
    puts $out [format "%8.1f %5d  %-60s %s" [sta::time_sta_ui [$path slack]] $depth $start \
      [get_full_name [$path_end pin]]]
  }
  close $out
}

proc timing_summary {stage} {
  global reports
  puts "$stage setup: wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps,\
    [sta::endpoint_violation_count max] endpoints"
  puts "$stage hold: worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    [sta::endpoint_violation_count min] endpoints"
  endpoint_table $reports/top_${stage}_endpoints.txt 200
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $reports/top_${stage}_paths.txt
}

# B0 readiness: the latest arrival of each port's offer at its claim gate and of the nets that
# B0 wires to the gate's tied input
proc named {objects name} {
  return [lsearch -all -inline -exact -index 1 [lmap object $objects {list $object [get_full_name $object]}] $name]
}

proc b0_arrivals {stage} {
  for {set port 0} {$port < 4} {incr port} {
    set line "$stage B0 port $port:"
    # the gate's input that no tie cell drives, since repair may swap the gate's inputs
    set offer {}
    foreach pin_name {A B} {
      set gate_pins [named [get_pins -quiet u_alloc.g_b0*/$pin_name] "u_alloc.g_b0\[$port\].u_gate/_0_/$pin_name"]
      foreach entry $gate_pins {
        set net [[sta::sta_to_db_pin [lindex $entry 0]] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
          lappend offer [lindex $entry 0]
        }
      }
    }
    set drivers [list offer $offer]
    foreach net_name {second_line few_left} {
      set nets [named [get_nets -quiet u_alloc.${net_name}*] "u_alloc.$net_name\[$port\]"]
      set pins {}
      foreach entry $nets {
        lappend pins {*}[get_pins -quiet -of_objects [lindex $entry 0] -filter "direction == output"]
      }
      lappend drivers $net_name $pins
    }
    foreach {label pins} $drivers {
      if {[llength $pins] != 1} {
        append line " $label not found,"
        continue
      }
      set arrival [expr {max([get_property $pins arrival_max_rise], [get_property $pins arrival_max_fall])}]
      append line [format " %s %.1f ps," $label $arrival]
    }
    puts [string trimright $line ,]
  }
}

# placement
estimate_parasitics -placement
timing_summary place
b0_arrivals place

# global route at the flow's layer settings and rip-up rounds
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -allow_congestion -verbose -congestion_iterations 30 \
  -congestion_report_file $reports/top_congestion.rpt
write_db $::env(RESULTS_DIR)/3_place_grt.odb

estimate_parasitics -global_routing
timing_summary grt
b0_arrivals grt

