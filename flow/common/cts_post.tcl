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

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
