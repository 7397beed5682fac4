# Slews on the stage's final wires. The stage repairs slews before its timing repair, whose hold
# buffers and legalization move cells and reroute nets after it. Run slice-11 left four pins over
# the 320 ps limit on these wires, worst _09204_/A at 399 ps on a port register's net of 71 um,
# and one of them was still over after the ECO.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -violators

# Run slice-12 left five pins over 320 ps at SS on extracted wires, worst _09204_/A at 329.6 ps.
# Each sat at the far end of a net of about 71 um from a port register at the pin edge (SDFHx1,
# the only scan flop size) or from a BUFx2, and repair_design above had left those nets as they
# were: its report after the repair still read 347 ps at _09204_/A on global-route wires. So each
# net with a pin still over the limit less SLEW_MARGIN percent is mended here by hand: a buffer or
# inverter driver takes a stronger size of its own function and Vt, and any other driver gets a
# buffer placed beside it that drives the loads more than SLEW_FAR_UM away.
set slew_limit [expr {320.0 * (1 - $::env(SLEW_MARGIN) / 100.0)}]
set slew_far_um 15.0
set_max_transition $slew_limit [current_design]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc slew_violators {report} {
  file delete $report
  foreach scene [sta::scenes] {
    report_check_types -scenes $scene -max_slew -violators >> $report
  }
  set pins {}
  set input [open $report]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      dict set pins $pin_name 1
    }
  }
  close $input
  return [dict keys $pins]
}

proc vt_suffix {name} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    error "no Vt suffix in $name"
  }
  return $vt
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set violators [slew_violators $::env(REPORTS_DIR)/5_1_grt_slews_before_mend.rpt]
set nets {}
foreach pin_name $violators {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    continue
  }
  dict set nets [get_full_name [get_nets -of_objects $pin]] 1
}
set resized 0
set buffered 0
set index 0
foreach net_name [dict keys $nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set driver_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
  if {$driver eq "" || [[$driver_inst getMaster] isBlock] || [$driver_inst isDoNotTouch]} {
    utl::warn FLW 981 "slew on $net_name: its driver is a port, a memory or held, left as it is"
    continue
  }
  set master_name [[$driver_inst getMaster] getName]
  set vt [vt_suffix $master_name]
  if {[regexp {^(BUF|INV)x} $master_name -> function]} {
    set stronger [expr {$function eq "BUF" ? "BUFx6f" : "INVx5"}]_ASAP7_75t_$vt
    if {[string match ${stronger} $master_name]} {
      utl::warn FLW 982 "slew on $net_name: driver [$driver_inst getName] is already $master_name"
      continue
    }
    utl::info FLW 983 "slew on $net_name: [$driver_inst getName] $master_name to $stronger"
    replace_cell [$driver_inst getName] $stronger
    incr resized
    continue
  }
  lassign [iterm_xy $driver] dx dy
  set far {}
  foreach load $loads {
    lassign [iterm_xy $load] lx ly
    if {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu) > $slew_far_um} {
      lappend far [[$load getInst] getName]/[[$load getMTerm] getName]
    }
  }
  if {![llength $far]} {
    utl::warn FLW 984 "slew on $net_name: no load beyond $slew_far_um um of [$driver_inst getName]"
    continue
  }
  set buffer_name slew_mend_$index
  incr index
  utl::info FLW 985 [format "slew on %s: %s beside %s (%s) for %d far loads" $net_name \
    $buffer_name [$driver_inst getName] $master_name [llength $far]]
  set far_pins [get_pins $far]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$vt -net $net_name -load_pins $far_pins \
    -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] \
    -buffer_name $buffer_name
  incr buffered
}
utl::info FLW 986 "[llength $violators] pins over [format %.0f $slew_limit] ps on \
[dict size $nets] nets: $resized drivers resized, $buffered buffers inserted"
if {$resized + $buffered} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
set left [slew_violators $::env(REPORTS_DIR)/5_1_grt_slews_after_mend.rpt]
utl::info FLW 987 "[llength $left] pins over [format %.0f $slew_limit] ps after the mend"
# the stage's constraints are written after this, so they keep the specification's limit
set_max_transition 320 [current_design]
write_guides $::env(RESULTS_DIR)/route.guide
