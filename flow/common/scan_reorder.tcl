set block [ord::get_db_block]
set ::scan_clock_change [expr {40 * [$block getDbUnitsPerMicron]}]

# Manhattan distance, plus a fixed cost between points on different clock nets
proc distance {a b} {
  set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  if {[lindex $a 2] ne [lindex $b 2]} {
    incr length $::scan_clock_change
  }
  return $length
}

# Open tour through the points from and back to the first one: nearest neighbour, then 2-opt over
# each point's nearest neighbours, as the stitching step orders a chain.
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

# Scan flop or input port behind a net, through buffers and inverters: the kind, the flop or the
# port's name, the cells passed, the inversions, and the input pins passed.
proc scan_driver {net} {
  set cells {}
  set inversions 0
  set pins {}
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $cells $inversions $pins]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst $cells $inversions $pins]
    }
    if {![regexp {^(BUF|INV)} $master -> kind]} {
      return {}
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    lappend cells $inst
    set pin [$inst findITerm A]
    lappend pins $pin
    set net [$pin getNet]
  }
  return {}
}

# Register or port behind a data pin through buffers and inverters. Every scan flop has only QN,
# so a synchronizer's first stage takes the other clock's register through an inverter.
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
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

# chain report
set report_file $::env(REPORTS_DIR)/scan_chains.txt
if {![file readable $report_file]} {
  utl::error FLW 970 "no chain report $report_file"
}
set chains {}
set domain_of {}
set report [open $report_file]
set line_number 0
set current ""
while {[gets $report line] >= 0} {
  incr line_number
  if {[regexp {^chain (\d+) clock (\S+) flops (\d+) inverter ([01])$} $line -> \
         index clock length inverted]} {
    if {[dict exists $chains $index]} {
      utl::error FLW 971 "$report_file:$line_number: chain $index listed twice"
    }
    dict set chains $index [dict create clock $clock length $length inverted $inverted flops {}]
    set current $index
  } elseif {[regexp {^  (\S+)$} $line -> name] && $current ne ""} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      utl::error FLW 972 "$report_file:$line_number: $name is not a scan flop of the design"
    }
    if {[dict exists $domain_of $name]} {
      utl::error FLW 971 "$report_file:$line_number: $name is listed twice"
    }
    dict set domain_of $name [dict get $chains $current clock]
    dict with chains $current {
      lappend flops $inst
    }
  } else {
    utl::error FLW 971 "$report_file:$line_number: cannot read '$line'"
  }
}
close $report
if {![dict size $chains]} {
  utl::error FLW 971 "$report_file lists no chain"
}

set asynchronous [expr {[info exists ::env(SCAN_ASYNC_INPUTS)] ? $::env(SCAN_ASYNC_INPUTS) : {}}]
set changes_before 0
set changes_after 0
dict for {index chain} $chains {
  dict with chain {}
  if {[llength $flops] != $length || $inverted != $length % 2} {
    utl::error FLW 971 \
      "chain $index lists [llength $flops] flops against its count $length, inverter $inverted"
  }

  # The chain is traced in the netlist from scan_out back to scan_in, and must hold exactly the
  # flops that the report lists. Their order may differ, since this step rewrites the report and
  # the clock stage can run again from the stitched placement.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_out eq "NULL"} {
    utl::error FLW 973 "chain $index has no scan_out port"
  }
  lassign [scan_driver [$scan_out getNet]] kind flop cells inversions pins
  if {$kind ne "flop" || $inversions != $inverted} {
    utl::error FLW 973 \
      "chain $index: scan_out\[$index\] is not fed by a scan flop with the report's inversion"
  }

  # The chain's end leaves at the first net on the way back from scan_out that also feeds other
  # logic, because a buffer placed by repair may serve the last flop's functional loads too.
  foreach pin $pins {
    set tail_pin $pin
    if {[llength [[$pin getNet] getITerms]] > 2} {
      break
    }
  }

  set traced {}
  set spare_buffers {}
  while {1} {
    lappend traced $flop
    if {[llength $traced] > $length} {
      utl::error FLW 973 "chain $index holds more flops in the netlist than the $length of the report"
    }
    set head_net [[$flop findITerm SI] getNet]
    lassign [scan_driver $head_net] kind source cells inversions
    if {$kind eq "port" && $source eq "scan_in\[$index\]" && !$inversions} {
      break
    }
    if {$kind ne "flop" || $inversions} {
      utl::error FLW 973 "chain $index: [$flop getName] is fed by neither a scan flop nor scan_in\[$index\]"
    }
    lappend spare_buffers {*}$cells
    set flop $source
  }
  set traced [lreverse $traced]
  foreach flop $flops {
    if {$flop ni $traced} {
      utl::error FLW 973 "chain $index in the netlist misses [$flop getName], which the report lists"
    }
  }

  # One tour through the flops from and back to the chain's ports, each point carrying the net on
  # its clock pin. A step from one clock net to another costs as much as 40 um of wire, so the
  # flops of each leaf stay together and the tour still takes the shortest way through them.
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set ports {}
  foreach bterm [list $scan_in $scan_out] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [list [list [expr {([lindex $ports 0 0] + [lindex $ports 1 0]) / 2}] \
    [expr {([lindex $ports 0 1] + [lindex $ports 1 1]) / 2}] ""]]
  set clock_nets {}
  set previous_net ""
  foreach flop $traced {
    set clock_net [[$flop findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      utl::error FLW 974 "[$flop getName] has no clock net"
    }
    set box [$flop getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [$clock_net getName]]
    dict set clock_nets [$clock_net getName] 1
    if {$previous_net ne "" && $clock_net ne $previous_net} {
      incr changes_before
    }
    set previous_net $clock_net
  }
  set order [lmap node [lrange [order_points $points] 1 end] {lindex $traced [expr {$node - 1}]}]

  # no chain ends on a first stage
  for {set last [expr {$length - 1}]} {$last > 0} {incr last -1} {
    set flop [lindex $order $last]
    lassign [data_source [$flop findITerm D]] kind source
    if {!(($kind eq "port" && $source in $asynchronous) ||
          ($kind eq "register" && [dict exists $domain_of [$source getName]] &&
           [dict get $domain_of [$source getName]] ne $clock))} {
      break
    }
  }
  if {$last < $length - 1} {
    set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] \
      [list [lindex $order $last]]]
  }

  dict set chains $index [dict merge $chain [dict create order $order head_net $head_net \
    tail_pin $tail_pin spare_buffers $spare_buffers clock_nets [dict size $clock_nets]]]
}

# Links change only once every chain has been read and traced.
dict for {index chain} $chains {
  dict with chain {}
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  $tail_pin disconnect
  [[lindex $order 0] findITerm SI] connect $head_net
  for {set k 1} {$k < $length} {incr k} {
    set net [[[lindex $order [expr {$k - 1}]] findITerm QN] getNet]
    [[lindex $order $k] findITerm SI] connect $net
  }
  $tail_pin connect [[[lindex $order end] findITerm QN] getNet]

  # Buffers that fed only scan inputs now drive nothing.
  set removed 1
  while {$removed} {
    set removed 0
    set kept {}
    foreach buffer $spare_buffers {
      set output [[$buffer findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        lappend kept $buffer
        continue
      }
      odb::dbInst_destroy $buffer
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set removed 1
    }
    set spare_buffers $kept
  }

  set previous_net ""
  foreach flop $order {
    set clock_net [[$flop findITerm CLK] getNet]
    if {$previous_net ne "" && $clock_net ne $previous_net} {
      incr changes_after
    }
    set previous_net $clock_net
  }
  utl::info FLW 975 "scan chain $index on $clock: $length flops on $clock_nets clock nets"
}

set report [open $report_file w]
dict for {index chain} $chains {
  dict with chain {}
  puts $report "chain $index clock $clock flops $length inverter $inverted"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}
close $report
utl::info FLW 976 "scan chains reordered by clock net: $changes_before changes of clock net\
  along the chains before, $changes_after after"
estimate_parasitics -placement
