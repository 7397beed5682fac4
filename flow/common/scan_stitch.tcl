set block [ord::get_db_block]
set db [ord::get_db]
set vt $::env(PRIMARY_VT_TAG)
set chain_limit $::env(SCAN_CHAIN_LIMIT)

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates, with the number of
# inversions on the way.
proc clock_source {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|CKINVDC|INV)} $master -> kind]} {
      if {$kind in {INV CKINVDC}} {
        incr inversions
      }
      set iterm [$inst findITerm A]
    } else {
      return {}
    }
  }
  return {}
}

# Register or port behind a data pin through buffers and inverters. On the top the other clock's
# register reaches a synchronizer's first stage through an inverter.
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list register $inst]
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Open tour through the points from and back to the first one: nearest neighbour, then 2-opt over
# each point's nearest neighbours.
proc order_points {points} {
  set count [llength $points]
  set neighbours {}
  for {set i 0} {$i < $count} {incr i} {
    set ranked {}
    for {set j 0} {$j < $count} {incr j} {
      if {$i != $j} {
        lappend ranked [list [distance [lindex $points $i] [lindex $points $j]] $j]
      }
    }
    lappend neighbours [lmap pair [lrange [lsort -integer -index 0 $ranked] 0 9] {lindex $pair 1}]
  }

  set tour {0}
  set free [dict create]
  for {set i 1} {$i < $count} {incr i} {
    dict set free $i 1
  }
  set last 0
  while {[dict size $free]} {
    set best ""
    foreach j [dict keys $free] {
      set d [distance [lindex $points $last] [lindex $points $j]]
      if {$best eq "" || $d < $best} {
        set best $d
        set next $j
      }
    }
    lappend tour $next
    dict unset free $next
    set last $next
  }

  set improved 1
  for {set pass 0} {$improved && $pass < 50} {incr pass} {
    set improved 0
    for {set k 0} {$k < $count} {incr k} {
      set position([lindex $tour $k]) $k
    }
    for {set i 0} {$i < $count} {incr i} {
      set a [lindex $tour $i]
      set b [lindex $tour [expr {($i + 1) % $count}]]
      set ab [distance [lindex $points $a] [lindex $points $b]]
      foreach c [lindex $neighbours $a] {
        set j $position($c)
        set d [lindex $tour [expr {($j + 1) % $count}]]
        if {$c == $b || $d == $a} {
          continue
        }
        set gain [expr {$ab + [distance [lindex $points $c] [lindex $points $d]] -
          [distance [lindex $points $a] [lindex $points $c]] -
          [distance [lindex $points $b] [lindex $points $d]]}]
        if {$gain > 0} {
          set low [expr {min($i, $j) + 1}]
          set high [expr {max($i, $j)}]
          set tour [concat [lrange $tour 0 [expr {$low - 1}]] \
            [lreverse [lrange $tour $low $high]] [lrange $tour [expr {$high + 1}] end]]
          for {set k $low} {$k <= $high} {incr k} {
            set position([lindex $tour $k]) $k
          }
          set improved 1
          set a [lindex $tour $i]
          set b [lindex $tour [expr {($i + 1) % $count}]]
          set ab [distance [lindex $points $a] [lindex $points $b]]
        }
      }
    }
  }

  set start [lsearch -exact $tour 0]
  return [concat [lrange $tour $start end] [lrange $tour 0 [expr {$start - 1}]]]
}

proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {iterm name} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$iterm getNet]
}

# chain ports of each clock
set chains_of {}
foreach {clock indices} $::env(SCAN_CHAINS) {
  dict set chains_of $clock $indices
}

# scan flops by clock, spares aside
set flops_of {}
set domain_of {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![llength $source]} {
    utl::error FLW 930 "[$inst getName] has no clock port behind its clock pin"
  }
  lassign $source clock inversions
  if {($inversions + [string match SDFL* $master]) % 2} {
    utl::error FLW 931 "[$inst getName] takes the falling edge of $clock, which no chain serves"
  }
  if {![dict exists $chains_of $clock]} {
    utl::error FLW 932 "[$inst getName] is clocked by $clock, which has no chains in SCAN_CHAINS"
  }
  dict lappend flops_of $clock $inst
  dict set domain_of [$inst getName] $clock
}

# First stages of synchronizers take a register of another clock or an asynchronous input. Their
# output may feed the next stage and a scan input, never a port.
set asynchronous [expr {[info exists ::env(SCAN_ASYNC_INPUTS)] ? $::env(SCAN_ASYNC_INPUTS) : {}}]
set first_stages {}
dict for {clock flops} $flops_of {
  foreach inst $flops {
    lassign [data_source [$inst findITerm D]] kind source
    if {($kind eq "port" && $source in $asynchronous) ||
        ($kind eq "register" && [dict exists $domain_of [$source getName]] &&
         [dict get $domain_of [$source getName]] ne $clock)} {
      dict set first_stages [$inst getName] 1
    }
  }
}

utl::info FLW 979 "[dict size $first_stages] synchronizer first stages, which end no chain"

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set total_length 0
dict for {clock flops} $flops_of {
  set indices [dict get $chains_of $clock]
  set chains [llength $indices]
  if {[llength $flops] > $chains * $chain_limit} {
    utl::error FLW 933 "[llength $flops] flops on $clock do not fit $chains chains of $chain_limit"
  }

  # Chains take strips of equal count from west to east, in the order of their ports.
  set ports_west_to_east [lsort -integer -index 1 [lmap index $indices {
    list $index [lindex [pin_centre [$block findBTerm "scan_in\[$index\]"]] 0]
  }]]
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [inst_centre $inst] 0]}]]
  set start 0
  for {set c 0} {$c < $chains} {incr c} {
    set index [lindex $ports_west_to_east $c 0]
    set end [expr {($c + 1) * [llength $flops] / $chains}]
    set strip [lmap pair [lrange $by_x $start [expr {$end - 1}]] {lindex $pair 0}]
    set start $end

    # order through the strip from and back to the chain's ports
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    lassign [pin_centre $scan_in] in_x in_y
    lassign [pin_centre $scan_out] out_x out_y
    set points [list [list [expr {($in_x + $out_x) / 2}] [expr {($in_y + $out_y) / 2}]]]
    foreach inst $strip {
      lappend points [inst_centre $inst]
    }
    set chain [lmap node [lrange [order_points $points] 1 end] {lindex $strip [expr {$node - 1}]}]

    # no chain ends on a first stage
    for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
      if {![dict exists $first_stages [[lindex $chain $last] getName]]} {
        break
      }
    }
    if {$last < [llength $chain] - 1} {
      set chain [concat [lrange $chain 0 [expr {$last - 1}]] [lrange $chain [expr {$last + 1}] end] \
        [list [lindex $chain $last]]]
    }

    # scan_in through a port buffer
    if {[$scan_in getNet] eq "NULL"} {
      $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
    }
    set buffer [add_cell BUFx2_ASAP7_75t_$vt scan_in_buffer_$index $in_x [expr {$in_y - 2000}]]
    [$buffer findITerm A] connect [$scan_in getNet]
    set net [odb::dbNet_create $block scan_in_${index}_buffered]
    [$buffer findITerm Y] connect $net
    [[lindex $chain 0] findITerm SI] connect $net

    # QN to the next SI
    for {set k 1} {$k < [llength $chain]} {incr k} {
      set from [lindex $chain [expr {$k - 1}]]
      set net [output_net [$from findITerm QN] "scan_link_${index}_$k"]
      [[lindex $chain $k] findITerm SI] connect $net
    }

    # Every SDFH inverts, so a chain of odd length ends in an inverter and every chain passes its
    # input unchanged after as many cycles as it has flops.
    set last [lindex $chain end]
    set net [output_net [$last findITerm QN] "scan_link_${index}_[llength $chain]"]
    lassign [inst_centre $last] x y
    set inverted [expr {[llength $chain] % 2}]
    if {$inverted} {
      set inverter [add_cell INVx1_ASAP7_75t_$vt scan_out_inverter_$index $x $y]
      [$inverter findITerm A] connect $net
      set net [odb::dbNet_create $block scan_out_${index}_inverted]
      [$inverter findITerm Y] connect $net
    }

    # scan_out through a port buffer, in place of the tie of the RTL
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$port_net getITerms]] == 1} {
        $iterm disconnect
        odb::dbInst_destroy $inst
      } else {
        utl::error FLW 934 "scan_out\[$index\] is driven by [$inst getName], not a tie cell"
      }
    }
    set buffer [add_cell BUFx2_ASAP7_75t_$vt scan_out_buffer_$index $out_x [expr {$out_y - 2000}]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net

    puts $report "chain $index clock $clock flops [llength $chain] inverter $inverted"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
    incr total_length [llength $chain]
    utl::info FLW 935 "scan chain $index on $clock: [llength $chain] flops"
  }
}
close $report

# new cells on the supplies
global_connect
utl::info FLW 936 "$total_length scan flops stitched"
