set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# whether a clock buffer's input comes from a clock port without a clock gate on the way
proc ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

# registers behind an instance's data inputs, through logic
proc fanin_registers {inst} {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set registers {}
  set seen {}
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set cell [$driver getInst]
      if {[[$cell getMaster] isSequential]} {
        dict set registers [$cell getName] $cell
        continue
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" &&
            [[$input getNet] getSigType] ni {POWER GROUND}} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return [dict values $registers]
}

# Memories back on the register tree. Each memory gets a clock buffer of its own, fed one level
# above the leaf buffer that clocks most of the ungated registers driving its inputs. At the
# leaf's depth a memory came out later than its gated write registers, and every write pin took
# hold buffers. One level earlier costs the write pins some of their 500 ps of setup slack and
# gives the read data as much. Hung straight on a leaf, its two 25 fF clock pins would also slow
# the registers' clock edge.
#
# A memory behind clock gates of its own is fed one level higher still, and each gate drives
# its memory pin through a buffer of the same kind. Driving the 25 fF pin itself, an ICGx1 took
# 190 ps and gave a 386 ps edge at SS, over the 320 ps slew limit.
set memories {}
set gated_memories {}
foreach entry $::detached_clock_pins {
  lassign $entry name pin inst inst_pin
  dict lappend memories $name [list $pin $inst $inst_pin]
  if {$inst ne $name} {
    dict set gated_memories $name 1
  }
}
set index 0
dict for {name pins} $memories {
  set memory [$block findInst $name]
  set leaves {}
  foreach register [fanin_registers $memory] {
    set clock_pin [$register findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set leaf [net_driver [$clock_pin getNet]]
    if {$leaf ne "" && [string match BUF* [[[$leaf getInst] getMaster] getName]] &&
        [ungated [$leaf getInst]]} {
      dict incr leaves [[$leaf getInst] getName]
    }
  }
  if {![dict size $leaves]} {
    utl::error FLW 941 "$name has no buffered register tree behind its inputs"
  }
  set leaf [$block findInst [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
  set feed [[$leaf findITerm A] getNet]
  set levels [expr {[dict exists $gated_memories $name] ? 2 : 1}]
  for {set level 0} {$level < $levels} {incr level} {
    set upper [net_driver $feed]
    if {$upper eq "" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
      break
    }
    set feed [[[$upper getInst] findITerm A] getNet]
  }

  set pin_box [[$memory findITerm [lindex $pins 0 0]] getBBox]
  set memory_box [$memory getBBox]
  set master [$leaf getMaster]
  if {[$pin_box xMin] - [$memory_box xMin] < [$memory_box xMax] - [$pin_box xMax]} {
    set x [expr {[$memory_box xMin] - [$master getWidth] - round(1.1 * $dbu)}]
  } else {
    set x [expr {[$memory_box xMax] + round(1.1 * $dbu)}]
  }
  set buffer [odb::dbInst_create $block $master memory_clock_buffer_$index]
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block memory_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    lassign $entry pin inst inst_pin
    [[$block findInst $inst] findITerm $inst_pin] connect $net
    if {$inst eq $name} {
      continue
    }
    set memory_pin [$memory findITerm $pin]
    set gated_net [$memory_pin getNet]
    $memory_pin disconnect
    set gate_buffer [odb::dbInst_create $block $master memory_clock_buffer_${index}_$pin]
    $gate_buffer setLocation $x [[$memory_pin getBBox] yMin]
    $gate_buffer setPlacementStatus PLACED
    [$gate_buffer findITerm A] connect $gated_net
    set pin_net [odb::dbNet_create $block memory_clock_${index}_$pin]
    $pin_net setSigType CLOCK
    [$gate_buffer findITerm Y] connect $pin_net
    $memory_pin connect $pin_net
  }
  utl::info FLW 942 "$name clocked beside [$leaf getName] ([dict get $leaves [$leaf getName]] of its registers)"
  incr index
}
global_connect

# constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance at the port registers, for levels that set CTS_GATE_EARLY_PS. Sign-off holds every
# register on a port path within 5% of the period of their mean clock arrival, and the tree
# builder balances gated branches against the free one only coarsely.
if {[info exists ::env(CTS_GATE_EARLY_PS)]} {
  # registers reached from a data input or reaching an output, scan ports left out
  proc port_clock_pins {} {
    set inputs [lsearch -all -inline -not -glob [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_*]
    set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] {get_full_name $port}] scan_*]
    set registers {}
    foreach pin [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
                   [get_fanin -to [get_ports $outputs] -startpoints_only -flat]] {
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell]} {
        continue
      }
      set master [[sta::sta_to_db_inst $cell] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        dict set registers [get_full_name $cell] 1
      }
    }
    set pins {}
    foreach name [dict keys $registers] {
      lappend pins {*}[get_pins -quiet $name/CLK]
    }
    return $pins
  }

  proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }

  # the clock gate above a register, or nothing
  proc clock_gate_of {clock_pin} {
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        return $inst
      }
      if {![string match BUF* $master]} {
        return ""
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  # the clock port at the root of a register's tree, through buffers and clock gates
  proc clock_root_of {clock_pin} {
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} {
        return [[lindex $bterms 0] getName]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[string match BUF* $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        return ""
      }
    }
    return ""
  }

  # Each clock's port registers are held to their own mean: for each clock gate, the lead of its
  # port registers over the mean of all port registers on the same clock.
  proc gate_leads {pins} {
    set arrivals {}
    set groups {}
    set roots {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set root [clock_root_of $pin]
      dict lappend arrivals $root $arrival
      set gate [clock_gate_of $pin]
      if {$gate ne ""} {
        dict set roots [$gate getName] $root
        dict lappend groups [$gate getName] $arrival
      }
    }
    set leads {}
    dict for {name group} $groups {
      set root [dict get $roots $name]
      dict set leads $name [list [llength $group] \
        [expr {[mean [dict get $arrivals $root]] - [mean $group]}]]
    }
    return $leads
  }

  proc port_skew {pins} {
    set arrivals {}
    foreach pin $pins {
      dict lappend arrivals [clock_root_of $pin] [get_property $pin arrival_max_rise]
    }
    set text {}
    dict for {root values} $arrivals {
      set centre [mean $values]
      lappend text [format "%s: %d, mean %.1f ps, from %+.1f to %+.1f ps" $root [llength $values] \
        $centre [expr {[tcl::mathfunc::min {*}$values] - $centre}] \
        [expr {[tcl::mathfunc::max {*}$values] - $centre}]]
    }
    return [join $text "; "]
  }

  set pins [port_clock_pins]
  utl::info FLW 960 "[llength $pins] port registers, [port_skew $pins] after the tree"

  # Branch buffers go to the centre of their loads when it lies on a row. The tree builder moves
  # a branch point that falls on a memory to a legal spot, once 40 um from its leaves in the
  # other channel, whose registers then came out last.
  set reach [expr {$::env(CTS_BRANCH_REACH) * $dbu}]
  set row_boxes [lmap row [$block getRows] {$row getBBox}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set output [$inst getFirstOutput]
    if {![string match BUF* [$master getName]] || $output eq "NULL" || [$output getNet] eq "NULL" ||
        [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set x 0
    set y 0
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} {
        continue
      }
      # the tree builder's dummy loads drive nothing
      set load_output [[$iterm getInst] getFirstOutput]
      if {$load_output eq "NULL" || [$load_output getNet] eq "NULL"} {
        continue
      }
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]] &&
          ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set loads 0
        break
      }
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
    if {$loads < 2} {
      continue
    }
    set x [expr {$x / $loads - [$master getWidth] / 2}]
    set y [expr {$y / $loads - [$master getHeight] / 2}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {abs($x - $old_x) + abs($y - $old_y)}]
    if {$distance <= $reach} {
      continue
    }
    set on_row 0
    foreach box $row_boxes {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set on_row 1
        break
      }
    }
    if {!$on_row} {
      continue
    }
    $inst setLocation $x $y
    utl::info FLW 961 [format "%s moved %.1f um to (%.1f, %.1f), the centre of its %d loads" \
      [$inst getName] [expr {$distance / double($dbu)}] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] $loads]
  }
  estimate_parasitics -placement

  # A clock gate whose port registers run more than CTS_GATE_EARLY_PS ahead of the mean of all
  # port registers takes a delay buffer ahead of its clock pin. Each round times the tree again.
  set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
  set delayed 0
  for {set round 0} {$round < 3} {incr round} {
    set early {}
    dict for {name lead} [gate_leads $pins] {
      lassign $lead count ahead
      if {$ahead > $::env(CTS_GATE_EARLY_PS)} {
        lappend early $name $count $ahead
      }
    }
    if {![llength $early]} {
      break
    }
    foreach {name count lead} $early {
      set gate [$block findInst $name]
      set clock_pin [$gate findITerm CLK]
      set feed [$clock_pin getNet]
      set buffer [odb::dbInst_create $block $delay_master gate_delay_$delayed]
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block gate_delay_$delayed]
      $net setSigType CLOCK
      $clock_pin disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $clock_pin connect $net
      utl::info FLW 962 [format "%s: %d port registers %.1f ps ahead of their clock's mean, delay buffer added" \
        $name $count $lead]
      incr delayed
    }
    global_connect
    estimate_parasitics -placement
  }
  utl::info FLW 960 "[llength $pins] port registers, [port_skew $pins] after balancing"
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
