current_design cabinet_rcu

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# scan controls
# Functional mode holds scan off. The flow sets SCAN_FREE to leave both ports free, so that
# placement and repair also see the shift paths.
if {!([info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE))} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# port drivers and loads
# Abstract views leave the ports undriven, or every arc of the model carries the driver.
if {![info exists ::env(ABSTRACT_CORNER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# slew limit
# The slices' views carry no transition limit on their pins, so without one here the flow's repair
# saw no slew at them: on trial top-37's global-route wires 753 pins read over 320 ps, nearly all
# of them slice inputs (dispatch records, read lines, scan inputs) at the end of unbuffered wires
# up to 265 um long, up to 1,254 ps at slice 2's scan_in[1]. The limit is the specification's and
# the cell library's default.
set_max_transition 320 [current_design]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The spill memory has only a typical view, so it carries 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# The slices' views carry the slice's own 5% derates: each is written from the slice's
# constraints, so its delays are the late ones and its checks hold the slice's own margins. The
# top adds no late derate to them and reads their early delays at 0.95 / 1.05 of the late ones,
# which gives each arc the early delay that the slice's netlist gives (204.2 ps from the clock
# pin to beat_data[120] at FF, against 237.7 ps late, slice-10's final netlist). Read with the
# top's own derates as well, the late delays counted the margin twice and the early ones missed
# it, and flat timing across both levels missed hold by up to 23.3 ps where these views passed
# (run top-18).
# Where the slices are read as netlists (flat timing), their cells take the top's derates.
if {[llength [get_lib_cells -quiet */rcu_slice]]} {
  set slices [get_cells -filter "ref_name == rcu_slice" *]
  set_timing_derate -cell_delay -late 1.0 $slices
  set_timing_derate -cell_delay -early [expr {0.95 / 1.05}] $slices
}

source /opt/signoff/sdc.tcl

# return ports
set core_edge [at_mean_arrival clk]
set return_inputs [get_ports {ret*_valid ret*_warp* ret*_slot ret*_lane* ret*_count* ret*_reg* ret*_record*}]
set_input_delay {*}$core_edge -max 425 $return_inputs
set_input_delay {*}$core_edge -min 0 $return_inputs
set_output_delay {*}$core_edge -max 470 [get_ports ret*_ready]
set_output_delay {*}$core_edge -min 0 [get_ports ret*_ready]

# writeback
set_input_delay {*}$core_edge -max 425 [get_ports wb_ready]
set_input_delay {*}$core_edge -min 0 [get_ports wb_ready]
set writeback_outputs [get_ports {wb_valid wb_data* wb_mask* wb_warp* wb_reg*}]
set_output_delay {*}$core_edge -max 510 $writeback_outputs
set_output_delay {*}$core_edge -min 0 $writeback_outputs

# credits
set_output_delay {*}$core_edge -max 470 [get_ports cr_*]
set_output_delay {*}$core_edge -min 0 [get_ports cr_*]

# apb
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 2000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 2000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# scan ports, which carry no data in functional operation
set core_scan_inputs [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 26} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 425 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 470 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$apb_edge -max 2000 [get_ports {scan_in[26]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[26]}]
set_output_delay {*}$apb_edge -max 2000 [get_ports {scan_out[26]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[26]}]

# asynchronous resets
# rst_n asserts through the core reset synchronizer's clear pins and the gates on the ready
# and valid outputs, and releases through two clk flops. Bound the assertion to one core
# period and drop its hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn does the same in the pclk domain, bounded to one APB period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# apb crossing
# Every path from pclk to clk belongs to the four-phase handshake: the request passes a
# two-stage synchronizer, and write, address and data are held while it is up. Bound each
# path to one core period, so that it settles before the synchronized edge, and drop hold.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# From clk to pclk the acknowledge and the core reset pass two-stage synchronizers, and read
# data and error are held while the acknowledge is up. Bounded and unheld alike.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
