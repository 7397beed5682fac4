source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# CHECK_ODB and CHECK_SDC stand in for the flow's placed database and its SDC.
read_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set block [ord::get_db_block]
set failures {}

# constraints as written, each name matching
utl::teeStringBegin
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FILE)}]
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "constraints: $line"
  }
}

# every endpoint constrained, every register clocked
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
  -multiple_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]

# Scan inputs wait for the chains, so their floating SI pins are the only endpoints allowed
# without a constraint.
set floating_si 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr floating_si
  }
}
# Asynchronous inputs carry a max delay in place of an input delay, so a port listed without
# one passes only while that bound times a path from it.
set listed_si 0
set section ""
foreach line [split $setup_log \n] {
  if {[regexp {There are \d+ input ports missing set_input_delay} $line]} {
    set section inputs
  } elseif {$section eq "inputs" && [regexp {^\s+(\S+)$} $line -> port]} {
    if {![llength [find_timing_paths -from [get_ports $port]]]} {
      lappend failures "timing setup: input $port has neither an input delay nor a bounded path"
    }
  } elseif {[regexp {^\s+\S+/SI$} $line]} {
    set section ""
    incr listed_si
  } elseif {[regexp {There are (\d+) unconstrained endpoints} $line -> count]} {
    set section ""
    set unconstrained $count
  } elseif {[string trim $line] ne ""} {
    set section ""
    lappend failures "timing setup: [string trim $line]"
  }
}
if {[info exists unconstrained] && ($unconstrained != $listed_si || $listed_si != $floating_si)} {
  lappend failures "timing setup: $unconstrained unconstrained endpoints, $floating_si of them floating SI pins"
}
if {$floating_si} {
  puts "$floating_si scan inputs wait for the chains"
}

# A static control may reach only hardened blocks, through port buffers, and their views carry
# no arc from it.
proc loads_cells {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {![string match BUF* [$master getName]]} {
      return 1
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [loads_cells [$output getNet]]} {
        return 1
      }
    }
  }
  return 0
}

# every port with a path carries a budget; tied outputs and unused inputs have no path
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || $net eq "NULL"} {
    continue
  }
  set port [get_ports [$bterm getName]]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set driven 1
      }
    }
    if {$driven && ![llength [find_timing_paths -to $port]]} {
      lappend failures "output [$bterm getName] has no timed path"
    }
  } elseif {[llength [$net getITerms]] && [$bterm getName] ni $clock_ports} {
    if {![llength [find_timing_paths -from $port]]} {
      if {[loads_cells $net]} {
        lappend failures "input [$bterm getName] has no timed path"
      } else {
        puts "input [$bterm getName] reaches only hardened blocks' untimed pins"
      }
    }
  }
}

# macros inside the core, on the grid, fixed and apart
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
}

# placement legal
if {[catch {check_placement -verbose} result] || ([string is integer -strict $result] && $result)} {
  lappend failures "placement: $result"
}

# every supply pin on its net, and the grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend failures "grid [$net getName]: $message"
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 920 "[$block getName]: [llength $failures] placement checks failed"
}
puts "PASS [$block getName]: constraints, endpoints, macros, placement and supplies"
