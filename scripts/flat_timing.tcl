#!/bin/sh
# sta takes no arguments after its script, so the shell hands them over in the environment \
exec env FLAT_TIMING_ARGS="$*" sta -no_init -no_splash -exit "$0"

# usage: scripts/flat_timing.tcl [--out DIR] SLICE_NETLIST SLICE_SPEF
#        scripts/flat_timing.tcl [--out DIR] SLICE_NETLIST SLICE_SPEF TOP_NETLIST (TOP_SPEF | --no-top-spef)
# Flat setup and hold across both levels in OpenSTA, the slice read as its netlist, at SS, TT and
# FF in both modes, one sta session for each corner and mode.

set corners {SS WC TT TC FF BC}
set modes {func shift}
set threads 4
set script [file normalize [info script]]

proc fail {message} {
  puts "FAIL flat timing: $message"
  exit 1
}

proc file_arg {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return [file normalize $path]
}

# one corner and mode, run by the session below
if {[info exists ::env(FLAT_CORNER)]} {
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)
  set report $::env(FLAT_REPORT)
  set estimate [expr {$::env(FLAT_TOP_NETLIST) ne "" && $::env(FLAT_TOP_SPEF) eq ""}]
  unset -nocomplain ::env(SCAN_FREE) ::env(ABSTRACT_CORNER)

  # The kit's Liberty has timing groups on output pins, which OpenSTA skips with this warning.
  suppress_msg 1212
  foreach library $::env(FLAT_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(FLAT_SLICE_NETLIST)
  if {$::env(FLAT_TOP_NETLIST) eq ""} {
    set design rcu_slice
  } else {
    read_verilog $::env(FLAT_TOP_NETLIST)
    set design cabinet_rcu
  }
  link_design $design

  # parasitics, each slice instance from the slice's own extraction
  if {$design eq "rcu_slice"} {
    read_spef $::env(FLAT_SLICE_SPEF)
  } else {
    set slices [get_cells -filter "ref_name == rcu_slice" *]
    if {[llength $slices] != 4} {
      fail "found [llength $slices] rcu_slice instances in $design"
    }
    foreach slice $slices {
      read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
    }
    if {!$estimate} {
      read_spef $::env(FLAT_TOP_SPEF)
    }
  }

  # Every driver with a load must have parasitics. Drivers without one (clock-tree dummy loads,
  # spare cells, unused ports) have nothing to annotate.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare 0
  set bare_top 0
  set partial 0
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line -> section]} {
      continue
    }
    if {[string trim $line] eq ""} {
      continue
    }
    set name [string trim $line]
    if {[llength [get_pins -quiet $name]]} {
      set net [[get_pins $name] net]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets $name]
    } else {
      fail "cannot read the annotation line '$line'"
    }
    if {$net eq "NULL" || ![llength [sta::net_load_pins $net]]} {
      continue
    }
    if {$section ne ""} {
      incr partial
    } elseif {$design eq "cabinet_rcu" && ![string match "*u_slice/*" $name]} {
      incr bare_top
    } else {
      incr bare
    }
  }
  if {$bare || ($bare_top && !$estimate)} {
    fail "$corner $mode: [expr {$bare + $bare_top}] loaded drivers have no parasitics"
  }
  if {$design eq "cabinet_rcu"} {
    puts "flat annotation $corner $mode: $bare_top top drivers without parasitics, $partial partly annotated"
  }

  # Sign-off timing: propagated clocks and port budgets from the mean clock arrival. Before the
  # top has a clock tree, every clock stays ideal.
  if {!$estimate} {
    set ::clock_tree_built 1
  }
  read_sdc flow/$design/$mode.sdc
  if {!$estimate} {
    set_propagated_clock [all_clocks]
  }

  # OCV as sign-off applies it, and 10% on the memories, which have a typical view only.
  # The top's constraints derate only the spill memory, so the lane memory's derate comes from here.
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach memory {fakeregfile_64x64 fakeregfile_128x64} {
    set cells [get_lib_cells -quiet */$memory]
    if {[llength $cells]} {
      set_timing_derate -cell_delay -early 0.90 $cells
      set_timing_derate -cell_delay -late 1.10 $cells
    }
  }
  set sta_recovery_removal_checks_enabled 1

  set setup_wns [worst_slack -max]
  set hold_wns [worst_slack -min]
  if {$setup_wns > 1e30 || $hold_wns > 1e30} {
    fail "$corner $mode: no constrained path"
  }
  set setup_tns [total_negative_slack -max]
  set hold_tns [total_negative_slack -min]

  # reports
  report_checks -path_delay max -group_path_count 20 -format end > $report
  report_checks -path_delay min -group_path_count 20 -format end >> $report
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $report
  report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} >> $report
  report_check_types -max_slew -max_capacitance -violators >> $report
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
  set worst [sta::redirect_string_end]
  foreach line [split $worst "\n"] {
    if {[regexp {\((MET|VIOLATED)\)$} $line]} {
      puts "flat path $corner $mode [string trim $line]"
    }
  }
  puts [format "flat result %s %s %.2f %.2f %.2f %.2f" $corner $mode $setup_wns $setup_tns \
    $hold_wns $hold_tns]
  exit 0
}

# arguments
set arguments {}
set out build/flat_timing
set no_top_spef 0
if {![info exists ::env(FLAT_TIMING_ARGS)]} {
  fail "run scripts/flat_timing.tcl itself, with its arguments"
}
set words [split [string trim $::env(FLAT_TIMING_ARGS)]]
for {set i 0} {$i < [llength $words]} {incr i} {
  set word [lindex $words $i]
  if {$word eq "--out"} {
    set out [lindex $words [incr i]]
  } elseif {$word eq "--no-top-spef"} {
    set no_top_spef 1
  } elseif {$word ne ""} {
    lappend arguments $word
  }
}
if {[llength $arguments] == 2} {
  lassign $arguments slice_netlist slice_spef
  set top_netlist ""
  set top_spef ""
} elseif {[llength $arguments] == 3 && $no_top_spef} {
  lassign $arguments slice_netlist slice_spef top_netlist
  set top_spef ""
} elseif {[llength $arguments] == 4 && !$no_top_spef} {
  lassign $arguments slice_netlist slice_spef top_netlist top_spef
} else {
  fail "usage: flat_timing.tcl \[--out DIR\] SLICE_NETLIST SLICE_SPEF \[TOP_NETLIST (TOP_SPEF | --no-top-spef)\]"
}
set env(FLAT_SLICE_NETLIST) [file_arg $slice_netlist]
set env(FLAT_SLICE_SPEF) [file_arg $slice_spef]
set env(FLAT_TOP_NETLIST) [expr {$top_netlist eq "" ? "" : [file_arg $top_netlist]}]
set env(FLAT_TOP_SPEF) [expr {$top_spef eq "" ? "" : [file_arg $top_spef]}]
set level [expr {$top_netlist eq "" ? "rcu_slice" : "cabinet_rcu"}]
foreach mode $modes {
  file_arg flow/$level/$mode.sdc
}
file mkdir $out

# the platform's NLDM lists, as the flow builds them for the slice
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
if {[catch {exec make --no-print-directory -f $flow_home/Makefile DESIGN_CONFIG=flow/rcu_slice/config.mk \
    PROJECT_ROOT=. WORK_HOME=$out print-PLATFORM_DIR print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES \
    print-BC_NLDM_LIB_FILES} listing]} {
  fail "cannot read the platform's library lists: $listing"
}
set lists {}
foreach line [split $listing "\n"] {
  if {![regexp {^(\w+): (.*)$} $line -> name value]} {
    fail "cannot read the line '$line' of the platform's library lists"
  }
  dict set lists $name $value
}
set memories [list [dict get $lists PLATFORM_DIR]/lib/NLDM/fakeregfile_64x64.lib]
if {$top_netlist ne ""} {
  lappend memories [dict get $lists PLATFORM_DIR]/lib/NLDM/fakeregfile_128x64.lib
}

# one session for each corner and mode
if {$top_netlist ne "" && $top_spef eq ""} {
  puts "estimate: the top's nets have no parasitics and every clock is ideal"
}
set failures {}
set results {}
foreach {corner list} $corners {
  set libraries [concat [dict get $lists ${list}_NLDM_LIB_FILES] $memories]
  foreach library $libraries {
    file_arg $library
  }
  foreach mode $modes {
    set env(FLAT_CORNER) $corner
    set env(FLAT_MODE) $mode
    set env(FLAT_LIBS) $libraries
    set env(FLAT_REPORT) [file normalize $out/${corner}_$mode.rpt]
    set log $out/${corner}_$mode.log
    set status [catch {exec sta -no_init -no_splash -threads $threads -exit $script > $log 2>@1} message]
    set found 0
    set complaints 0
    set channel [open $log]
    while {[gets $channel line] >= 0} {
      if {[regexp {^flat result \S+ \S+ (\S+) (\S+) (\S+) (\S+)$} $line -> \
          setup_wns setup_tns hold_wns hold_tns]} {
        incr found
        dict set results "$corner $mode" [list $setup_wns $setup_tns $hold_wns $hold_tns]
      } elseif {[regexp {^flat path \S+ \S+ (.*)$} $line -> path]} {
        puts "  $corner $mode worst: $path"
      } elseif {[regexp {^flat annotation (.*)$} $line -> note]} {
        puts "  $note"
      } elseif {[regexp {^FAIL } $line]} {
        lappend failures [string range $line 5 end]
      } elseif {![regexp {^Warning 1010: No common period was found between clocks} $line]} {
        incr complaints
        if {$complaints <= 5} {
          lappend failures "$corner $mode: $line"
        }
      }
    }
    close $channel
    if {$complaints > 5} {
      lappend failures "$corner $mode: [expr {$complaints - 5}] more unexpected lines in $log"
    }
    if {$status || $found != 1} {
      lappend failures "$corner $mode: the sta session ended without a result (log $log)"
      continue
    }
    lassign [dict get $results "$corner $mode"] setup_wns setup_tns hold_wns hold_tns
    puts [format "%s %-5s setup WNS %9.2f ps TNS %10.2f ps   hold WNS %9.2f ps TNS %10.2f ps" \
      $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns]
    if {$setup_wns < 0} {
      lappend failures [format "%s %s: setup WNS %.2f ps" $corner $mode $setup_wns]
    }
    if {$hold_wns < 0} {
      lappend failures [format "%s %s: hold WNS %.2f ps" $corner $mode $hold_wns]
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "reports in $out"
if {[llength $failures]} {
  exit 1
}
if {$top_netlist ne "" && $top_spef eq ""} {
  puts "flat timing: no negative slack, but only an estimate without the top's parasitics"
  exit 1
}
puts "PASS flat timing, $level"
