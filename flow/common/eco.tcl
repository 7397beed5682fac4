# ECO on the routed database: slews on extracted wires and the latest port registers.
# The flow repairs slews on estimated wires, and the extracted ones came out longer. Each fix
# here swaps a cell for its faster-Vt twin of the same footprint and pins, so no wire changes and
# the database needs only its final views again. A rerouting ECO broke the routed block into
# over 200,000 violations (slice run 08).
source $::env(SCRIPTS_DIR)/load.tcl
# ECO_INPUT names the database to start from when a level's own step ran first.
load_design [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_mended.odb"}] 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Parasitics of the routed wires, extracted in a session of their own (eco_extract.tcl), read
# once for each corner. Read once for both, the second corner took wire slews 44 ps low at FF
# (slice run 09).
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

proc swap {inst why} {
  set twin [faster [$inst getMaster]]
  if {$twin eq ""} {
    utl::warn FLW 945 "[$inst getName] ([[$inst getMaster] getName]) has no faster twin: $why"
    return 0
  }
  utl::info FLW 946 "[$inst getName] [[$inst getMaster] getName] to [$twin getName]: $why"
  $inst swapMaster $twin
  return 1
}

# Slews: the driver of every pin within ECO_SLEW_MARGIN percent of the limit.
set limit [expr {$::env(ECO_SLEW_LIMIT_PS) * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set_max_transition $limit [current_design]
# every corner, since the fast one reads the higher slews on some nets
set report $::env(REPORTS_DIR)/7_eco_slews.rpt
file delete $report
foreach scene [sta::scenes] {
  report_check_types -scenes $scene -max_slew -violators >> $report
}
set drivers {}
set input [open $report]
foreach line [split [read $input] "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] $pin_name
  }
}
close $input
set slew_swaps 0
dict for {name pin} $drivers {
  incr slew_swaps [swap [sta::sta_to_db_inst [get_cells $name]] "slew at $pin"]
}
utl::info FLW 948 "[dict size $drivers] drivers of slews over [format %.0f $limit] ps, $slew_swaps swapped"

# Port registers clocked later than the mean of all registers by more than ECO_SKEW_PS get a
# faster clock driver. The port skew limit is 5% of the period on each side of the mean.

# registers reached from an input port or reaching an output port through logic alone
proc port_registers {block} {
  set found {}
  set frontier {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend frontier [list $net [$bterm getIoType]]
    }
  }
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net direction
      if {[dict exists $seen [$net getName],$direction]} {
        continue
      }
      dict set seen [$net getName],$direction 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
          continue
        }
        if {$direction eq "INPUT" && [$iterm isInputSignal] || $direction eq "OUTPUT" && [$iterm isOutputSignal]} {
          if {[$master isSequential]} {
            dict set found [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
              continue
            }
            if {$direction eq "INPUT" && [$other isOutputSignal] || $direction eq "OUTPUT" && [$other isInputSignal]} {
              lappend next [list $other_net $direction]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

set all_arrivals {}
foreach clock_pin [get_pins -quiet -of_objects [all_registers] -filter "name == CLK"] {
  lappend all_arrivals [get_property $clock_pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
set bound [expr {$mean + $::env(ECO_SKEW_PS)}]
set late {}
foreach name [port_registers $block] {
  set clock_pin [get_pins -quiet $name/CLK]
  if {[llength $clock_pin] && [get_property $clock_pin arrival_max_rise] > $bound} {
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    dict set late [get_full_name [get_cells -of_objects $driver]] $name
  }
}
set skew_swaps 0
dict for {name register} $late {
  incr skew_swaps [swap [sta::sta_to_db_inst [get_cells $name]] "clocks $register after [format %.1f $bound] ps"]
}
utl::info FLW 944 [format "mean clock arrival %.1f ps, %d late clock drivers, %d swapped" \
  $mean [dict size $late] $skew_swaps]

# Hold: on each path within ECO_HOLD_PS of its hold limit, the cell nearest the endpoint that
# has a slower twin of the same footprint goes to it, where the paths through the cell keep
# ECO_HOLD_SETUP_PS of setup slack. Flat timing reads hold inside a block 4 to 6 ps worse than
# the block alone. Flops and macros are left as they are. The memories' clocks must be final
# before this runs, since a later memory clock is a later hold check at its inputs (slice run
# slice-10 missed hold at FF by 1.0 ps at a lane memory's write data when its clock buffers went
# to RVT after this step).
proc slower {master} {
  global db
  set name [$master getName]
  foreach {from to} {_SL _L _L _R} {
    if {[string match *_ASAP7_75t$from $name]} {
      set twin [$db findMaster [string range $name 0 end-[string length $from]]$to]
      if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth]} {
        return $twin
      }
    }
  }
  return ""
}

set hold_swaps 0
set hold_stuck {}
for {set round 0} {$round < 4} {incr round} {
  # the path's driver pins first, since a swap leaves the found paths stale
  set paths {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_PS) \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set drivers [linsert $drivers 0 [get_full_name $pin]]
      }
    }
    lappend paths [get_full_name [get_property $path endpoint]] [get_property $path slack] $drivers
  }
  set swapped 0
  set hold_stuck {}
  foreach {name slack drivers} $paths {
    set done 0
    foreach driver_name $drivers {
      set driver [get_pins $driver_name]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      set twin [slower $master]
      if {$twin eq "" || [get_property $driver slack_max] < $::env(ECO_HOLD_SETUP_PS)} {
        continue
      }
      utl::info FLW 963 [format "%s %s to %s: hold %.1f ps at %s" [$inst getName] \
        [$master getName] [$twin getName] $slack $name]
      $inst swapMaster $twin
      incr swapped
      set done 1
      break
    }
    if {!$done} {
      lappend hold_stuck $name
    }
  }
  incr hold_swaps $swapped
  if {!$swapped} {
    break
  }
}
foreach name $hold_stuck {
  utl::warn FLW 967 "hold within $::env(ECO_HOLD_PS) ps at $name: no cell on its path can go slower"
}
utl::info FLW 964 [format "%d hold path cells to a slower Vt, worst hold now %.1f ps" $hold_swaps \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# what is left at the limit itself, on the same parasitics
set_max_transition $::env(ECO_SLEW_LIMIT_PS) [current_design]
file delete $::env(REPORTS_DIR)/7_eco_slews_after.rpt
foreach scene [sta::scenes] {
  report_check_types -scenes $scene -max_slew -violators >> $::env(REPORTS_DIR)/7_eco_slews_after.rpt
}
set input [open $::env(REPORTS_DIR)/7_eco_slews_after.rpt]
set left [regexp -all -line {\(VIOLATED\)} [read $input]]
close $input
utl::info FLW 949 "$left pins over the slew limit of $::env(ECO_SLEW_LIMIT_PS) ps after the swaps"

# Verilog gives a module's instances and nets one name space, so a net named like an instance
# (the clock stage's gate_delay_N buffers drive nets of their own name) makes the final netlist
# illegal: such nets take a suffix. No wire changes.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    while {[$block findNet $new] ne "NULL"} {
      append new _
    }
    if {![$net rename $new]} {
      utl::error FLW 966 "net $name could not be renamed $new"
    }
    incr renamed
  }
}
utl::info FLW 965 "$renamed nets renamed apart from instances of the same name"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
