# Static drop of the top's grid at TT, fed at the bumps on M9. Cell power is vectorless. Each
# spill memory takes the specification's 2.0 mW in place of its view's figure, and each slice
# its own estimate, since the slice's view carries no power. IR_ODB names the database.
set platform $::env(PLATFORM_DIR)
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_TT_nldm_*.lib*] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
# the slice's view only links it; its power is set below
read_liberty [lsearch -inline -glob $::env(SLOW_LIB_FILES) *rcu_slice_SS.lib]
read_db $::env(IR_ODB)
set ::env(SCAN_FREE) 0
read_sdc $::env(TOP_FLOW_DIR)/func.sdc
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# power
set_power_activity -input -activity 0.1
report_power > $::env(REPORTS_DIR)/top_power_tt.txt
set block [ord::get_db_block]
set macro_mw 0.0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      set power $::env(SPILL_MEMORY_MW)
    }
    rcu_slice {
      set power $::env(SLICE_MW)
    }
    default {
      continue
    }
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
  set macro_mw [expr {$macro_mw + $power}]
}
puts [format "macros and slices: %.1f mW" $macro_mw]

# Bumps stand on a square grid of BUMP_PITCH_UM, VDD and VSS alternating like a checkerboard,
# so each rail has a bump every 1.41 pitches. A bump sits on the nearest M9 strap of its net.
set pitch $::env(BUMP_PITCH_UM)
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set columns [expr {int(ceil([$die dx] / double($dbu) / $pitch))}]
set rows [expr {int(ceil([$die dy] / double($dbu) / $pitch))}]
set margin_x [expr {([$die dx] / double($dbu) - ($columns - 1) * $pitch) / 2.0}]
set margin_y [expr {([$die dy] / double($dbu) - ($rows - 1) * $pitch) / 2.0}]
foreach net {VDD VSS} parity {0 1} voltage {0.7 0.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set sources [open $::env(REPORTS_DIR)/bumps_$net.vsrc w]
  set count 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {($row + $column) % 2 != $parity} {
        continue
      }
      set x [expr {$margin_x + $column * $pitch}]
      set y [expr {$margin_y + $row * $pitch}]
      set nearest [lindex $straps 0]
      foreach strap $straps {
        if {abs($strap - $x) < abs($nearest - $x)} {
          set nearest $strap
        }
      }
      puts $sources [format "%.3f,%.3f,%.3f,%.3f" $nearest $y $::env(BUMP_SIZE_UM) $voltage]
      incr count
    }
  }
  close $sources
  set_pdnsim_net_voltage -net $net -voltage $voltage
  # IR_FEED_ALL feeds every M9 strap instead, which leaves the drop of the grid below M9.
  if {[info exists ::env(IR_FEED_ALL)] && $::env(IR_FEED_ALL)} {
    analyze_power_grid -net $net -source_type FULL -error_file $::env(REPORTS_DIR)/ir_$net.rpt
    continue
  }
  analyze_power_grid -net $net -vsrc $::env(REPORTS_DIR)/bumps_$net.vsrc \
    -error_file $::env(REPORTS_DIR)/ir_$net.rpt -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
  puts "$net: $count bumps at $pitch um"
}
