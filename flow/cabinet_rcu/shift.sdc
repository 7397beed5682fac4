current_design cabinet_rcu

# shift clocks from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# shift mode: scan_mode high is the test mode that shift runs in. scan_en is left free: high it
# selects the scan input of every scan flop and opens every clock gate, and its tree to those pins
# is timed against the tester's budget below, both as it rises for shift and as it falls for
# capture.
set_case_analysis 1 [get_ports scan_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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

# scan chains
# Chains 0 to 25 shift on clk and chain 26 on pclk, each against the tester's strobe.
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 26} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 2000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 2000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$apb_edge -max 2000 [get_ports {scan_in[26]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[26]}]
set_output_delay {*}$apb_edge -max 2000 [get_ports {scan_out[26]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[26]}]

# functional ports, held by the tester during shift, and the scan enable
set core_inputs [get_ports {ret*_valid ret*_warp* ret*_slot ret*_lane* ret*_count* ret*_reg* ret*_record* wb_ready scan_en scan_mode}]
set core_outputs [get_ports {ret*_ready wb_valid wb_data* wb_mask* wb_warp* wb_reg* cr_*}]
set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 2000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 2000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs
# scan_en also reaches the APB registers' scan flops and clock gates, which the paths from clk
# would reach only through the crossing's bound below, with no hold check; it carries the same
# budget against pclk.
set_input_delay {*}$apb_edge -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_edge -min 0 -add_delay [get_ports scan_en]

# asynchronous resets
# rst_n asserts through the core reset synchronizer's clear pins and the gates on the ready
# and valid outputs, and releases through two clk flops. Bound the assertion to one shift
# period and drop its hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn does the same in the pclk domain.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# apb crossing
# The handshake from pclk to clk carries no shift data. Bound its paths to one shift period
# and drop the hold check, as in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The same holds from clk to pclk.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
