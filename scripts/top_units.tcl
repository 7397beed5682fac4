# Where the top's units sit on a placed database and which of them the nets across given
# vertical lines join. A diagnostic for the band's congestion, not a check.
# usage: ODB=... CUT_X="195 80" openroad -no_init -exit scripts/top_units.tcl
# Registers carry their unit in their names. Every other cell takes the unit that most of its
# neighbours through signal nets carry, over a few rounds, so that a compare's logic belongs to
# the unit it sits between. Memories and slices are units of their own.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cuts [expr {[info exists ::env(CUT_X)] ? $::env(CUT_X) : "195"}]

proc unit_of {name} {
  set name [string map {\\ ""} $name]
  foreach {pattern unit} {
    {^u_line_table\.} line_table
    {^(u_victim\.|ages\[|stale_lines\[|now\[|candidate_select\[)} victim
    {^(owners_warp|owners_slot)\[} owners
    {^u_alloc\.} alloc
    {^(u_sched\.|commit_line\[|parts_waiting\[)} sched
    {^g_port\[(\d)\]\.} port
    {^g_slice\[(\d)\]\.u_spill\.} spill
    {^g_slice\[(\d)\]\.u_slice$} slice
    {^g_slice\[(\d)\]\.u_mem} memory
    {^(drain_data|drain_lanes)\[} drain
    {^(wb_data|wb_mask|u_wb_out\.)} wb_out
    {^(dsp_|advance_|slice_hold|slice_valid|u_dispatch\.)} dispatch
    {^(u_core_regs\.|u_apb\.|reg_rdata|apb_)} apb
    {^u_credit\.} credit
  } {
    if {[regexp $pattern $name -> index]} {
      if {$index ne "" && $unit in {port spill slice memory}} {
        return ${unit}_$index
      }
      return $unit
    }
  }
  return ""
}

proc getdef {d key default} {
  if {[dict exists $d $key]} {
    return [dict get $d $key]
  }
  return $default
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set label [dict create]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  set unit [unit_of [$inst getName]]
  if {$unit ne "" && ([$master isSequential] || [$master isBlock])} {
    dict set label $inst $unit
  } elseif {![$master isBlock]} {
    lappend logic $inst
  }
}
for {set round 0} {$round < 6} {incr round} {
  set changed 0
  foreach inst $logic {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $label $neighbour]} {
          dict incr votes [dict get $label $neighbour]
        }
      }
    }
    set best ""
    set most 0
    dict for {unit count} $votes {
      if {$count > $most} {
        set best $unit
        set most $count
      }
    }
    if {$best ne "" && (![dict exists $label $inst] || [dict get $label $inst] ne $best)} {
      dict set label $inst $best
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}

# centroid and spread of each unit
set sum_x [dict create]
set sum_y [dict create]
set count [dict create]
set min_x [dict create]
set max_x [dict create]
set area [dict create]
dict for {inst unit} $label {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict incr count $unit
  dict set area $unit [expr {[getdef $area $unit 0.0] + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / double($dbu * $dbu)}]
  dict set sum_x $unit [expr {[getdef $sum_x $unit 0.0] + $x}]
  dict set sum_y $unit [expr {[getdef $sum_y $unit 0.0] + $y}]
  dict set min_x $unit [expr {min([getdef $min_x $unit 1e9], $x)}]
  dict set max_x $unit [expr {max([getdef $max_x $unit -1e9], $x)}]
}
puts [format "%-12s %7s %9s %8s %8s %8s %8s" unit cells area_um2 mean_x mean_y min_x max_x]
foreach unit [lsort [dict keys $count]] {
  set n [dict get $count $unit]
  puts [format "%-12s %7d %9.1f %8.1f %8.1f %8.1f %8.1f" $unit $n [dict get $area $unit] [expr {[dict get $sum_x $unit] / $n}] \
    [expr {[dict get $sum_y $unit] / $n}] [dict get $min_x $unit] [dict get $max_x $unit]]
}
set unlabelled 0
foreach inst $logic {
  if {![dict exists $label $inst]} {
    incr unlabelled
  }
}
puts "$unlabelled of [llength $logic] logic cells unlabelled"

# nets across each cut, by the units of the driver and of the loads across the cut
foreach cut $cuts {
  set pairs [dict create]
  set total 0
  set cut_dbu [expr {$cut * $dbu}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [centre [$driver getInst]] dx dy
    set driver_unit [getdef $label [$driver getInst] "?"]
    set across {}
    foreach load $loads {
      lassign [centre [$load getInst]] lx ly
      if {($lx - $cut_dbu) * ($dx - $cut_dbu) < 0} {
        dict set across [getdef $label [$load getInst] "?"] 1
      }
    }
    if {[llength [dict keys $across]]} {
      incr total
      foreach unit [dict keys $across] {
        dict incr pairs "$driver_unit -> $unit"
      }
    }
  }
  puts "\nx = $cut um: $total nets cross"
  set rows {}
  dict for {pair n} $pairs {
    lappend rows [list $n $pair]
  }
  foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 24] {
    puts [format "%6d  %s" {*}$row]
  }
}
