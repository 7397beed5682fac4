# B0 in the top: each port's claim gate takes its tied input from a spare NAND of the port's
# second_line and few_left, in place of its tie-high cell. The tie cells stay, unloaded.

# A kept net that the flow renamed (repair and buffer removal give a net the name of another) is
# found through its driver in the synthesized netlist (B0_SYNTH), whose instance keeps its name.
# A buffer that synthesis put on the net is passed through, since the flow removes those.
set input [open $::env(B0_SYNTH)]
set ::synthesized [read $input]
close $input

proc synthesized_driver {name} {
  global db
  set text $::synthesized
  set plain [string map {\\ {}} $name]
  set pattern [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $plain] ? "($plain)" : "(\\$plain )"}]
  for {set at [string first $pattern $text]} {$at >= 0} {set at [string first $pattern $text [incr at]]} {
    set open [string last "(\n" $text $at]
    set start [expr {[string last "\n" $text [expr {$open - 1}]] + 1}]
    set end [string first ");\n" $text $at]
    if {![regexp {^\s*(\S+)\s+(\S+)\s*$} [string range $text $start [expr {$open - 1}]] -> master_name instance]} {
      continue
    }
    set pin_start [string last "." $text $at]
    set pin [string range $text [expr {$pin_start + 1}] [expr {$at - 1}]]
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [[$master findMTerm $pin] getIoType] ne "OUTPUT"} {
      continue
    }
    set instance [string map {[ \\[ ] \\]} [string trimleft $instance \\]]
    if {[string match BUF* $master_name] && [[ord::get_db_block] findInst $instance] eq "NULL"} {
      if {![regexp {\.A\((\\\S+ |[^\s)]+)\)} [string range $text $open $end] -> input_net]} {
        utl::error FLW 992 "$instance: no input net in the synthesized netlist"
      }
      return [synthesized_driver [string map {[ \\[ ] \\]} [string trim [string trimleft $input_net \\]]]]
    }
    return [list $instance $pin]
  }
  utl::error FLW 985 "no driver of $name in the synthesized netlist"
}

proc kept_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  lassign [synthesized_driver $name] instance pin
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
    utl::error FLW 986 "$name: its synthesized driver $instance/$pin is not in the database"
  }
  set net [[$inst findITerm $pin] getNet]
  utl::info FLW 987 "$name is [$net getName], driven by $instance/$pin"
  return $net
}

# free spare NAND gates: every input on the cluster's tie net and the output unconnected
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_nand2x1_\d+$} [$inst getName]] && [free_spare $inst]} {
    lappend spares $inst
  }
}
utl::info FLW 988 "[llength $spares] free spare NAND gates"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set port 0} {$port < 4} {incr port} {
  set gate [$block findInst "u_alloc.g_b0\\\[$port\\\].u_gate/_0_"]
  if {$gate eq "NULL"} {
    utl::error FLW 989 "claim gate of port $port not found"
  }
  # The gate is a two-input AND, one input on a tie-high cell's net. Which of its pins that is
  # depends on the A0 flow, whose setup repair may swap the inputs of a commutative gate, so the
  # tied input is found by its driver. Exactly one input must be tied high.
  set tied {}
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    lappend inputs "[[$iterm getMTerm] getName] on [expr {$net eq {NULL} ? {no net} : [$net getName]}]"
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getType] eq "CORE_TIEHIGH"} {
      lappend tied $iterm
    }
  }
  if {[llength $inputs] != 2 || [llength $tied] != 1} {
    utl::error FLW 990 "[$gate getName] ([[$gate getMaster] getName]) has [llength $tied] of its\
      [llength $inputs] inputs on a tie-high cell, not one of two: [join $inputs {, }]"
  }
  set enable [lindex $tied 0]
  set tie_net [$enable getNet]
  set second_line [kept_net "u_alloc.second_line\\\[$port\\\]"]
  set few_left [kept_net "u_alloc.few_left\\\[$port\\\]"]

  # the spare nearest the gate and the two drivers
  set points [list [centre $gate]]
  foreach net [list $second_line $few_left] {
    lappend points [centre [[$net getFirstOutput] getInst]]
  }
  set best ""
  foreach spare $spares {
    lassign [centre $spare] x y
    set distance 0
    foreach point $points {
      incr distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nand $spare
    }
  }
  set spares [lsearch -all -inline -not -exact $spares $nand]

  set low [[$nand findITerm A] getNet]
  $nand setDoNotTouch 0
  $low setDoNotTouch 0
  set output [odb::dbNet_create $block "u_alloc.g_b0\\\[$port\\\].enable"]
  [$nand findITerm A] disconnect
  [$nand findITerm A] connect $second_line
  [$nand findITerm B] disconnect
  [$nand findITerm B] connect $few_left
  [$nand findITerm Y] connect $output
  $enable disconnect
  $enable connect $output
  $nand setDoNotTouch 1
  $low setDoNotTouch 1
  lappend ::b0_nets $second_line $few_left $tie_net $low $output
  utl::info FLW 991 [format "port %d: %s (%s) drives %s/%s from %s and %s, %.1f um from the gate and drivers" \
    $port [$nand getName] [[$nand getMaster] getName] [$gate getName] [[$enable getMTerm] getName] \
    [$second_line getName] \
    [$few_left getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
