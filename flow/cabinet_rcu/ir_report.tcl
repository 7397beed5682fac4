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

# Each bump feeds the M9 strap of its net under it. The flow's analysis takes the strap under
# the whole pad as the source. Sign-off takes points: the same stretch of strap every 2 um,
# written for its power sources.
global top
source $::env(TOP_FLOW_DIR)/geometry.tcl
top_geometry
set dbu [$block getDbUnitsPerMicron]
set pad $::env(BUMP_SIZE_UM)
set points [open $::env(REPORTS_DIR)/bump_sources.toml w]
foreach net {VDD VSS} voltage {0.7 0.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set sources [open $::env(REPORTS_DIR)/bumps_$net.vsrc w]
  set feeds {}
  set count 0
  foreach site [bump_sites] {
    lassign $site site_net x y
    if {$site_net ne $net} {
      continue
    }
    set nearest [lindex $straps 0]
    foreach strap $straps {
      if {abs([lindex $strap 0] - $x) < abs([lindex $nearest 0] - $x)} {
        set nearest $strap
      }
    }
    lassign $nearest strap_x strap_bottom strap_top
    if {abs($strap_x - $x) > $pad / 2.0} {
      utl::error FLW 950 "no $net strap under the bump at $x $y"
    }
    puts $sources [format "%.3f,%.3f,%.3f,%.3f" $strap_x $y $pad $voltage]
    for {set offset [expr {1.0 - $pad / 2.0}]} {$offset < $pad / 2.0} {set offset [expr {$offset + 2.0}]} {
      set point_y [expr {$y + $offset}]
      if {$point_y > $strap_bottom && $point_y < $strap_top} {
        lappend feeds [format {["M9", %.3f, %.3f]} $strap_x $point_y]
      }
    }
    incr count
  }
  close $sources
  puts $points "sources.$net = \[\n  [join $feeds ",\n  "],\n\]"
  set_pdnsim_net_voltage -net $net -voltage $voltage
  # IR_FEED_ALL feeds every M9 strap instead, which leaves the drop of the grid below M9.
  if {[info exists ::env(IR_FEED_ALL)] && $::env(IR_FEED_ALL)} {
    analyze_power_grid -net $net -source_type FULL -error_file $::env(REPORTS_DIR)/ir_$net.rpt \
      -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
    continue
  }
  analyze_power_grid -net $net -vsrc $::env(REPORTS_DIR)/bumps_$net.vsrc \
    -error_file $::env(REPORTS_DIR)/ir_$net.rpt -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
  puts "$net: $count bumps at $::env(BUMP_PITCH_UM) um"
}
close $points
