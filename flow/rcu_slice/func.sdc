source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan controls
# Functional mode holds scan off. The flow sets SCAN_FREE to leave both ports free, so that the
# shift paths get hold repair.
if { !([info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE)) } {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the lane memory has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads
# Abstract views leave the ports undriven, or every arc of the model carries the driver.
if {![info exists ::env(ABSTRACT_CORNER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

set outside [at_mean_arrival clk]
# The top's registers at the slice's edge hold the dispatch, read and beat inputs for at least
# 40 ps after the clock, the top's own hold repair making up the rest (run slice-17). At 20 ps,
# the slice padded those inputs under its pins with 361 to 685 hold buffers in the pin edge's
# crowded north-west corner, whose rows stood at 93 to 102% after the tree (runs slice-14 and
# slice-16).

# dispatch, from the top's dispatch registers along the band
set_input_delay {*}$outside -max 450 [get_ports {dsp_valid* dsp_lane* dsp_line* dsp_record*}]
set_input_delay {*}$outside -min 40 [get_ports {dsp_valid* dsp_lane* dsp_line* dsp_record*}]
# the top ORs the four slices' holds into its dispatch and allocation stall
set_output_delay {*}$outside -max 600 [get_ports dsp_hold*]
set_output_delay {*}$outside -min 0 [get_ports dsp_hold*]

# read and beat commands, from the top's scheduler
set_input_delay {*}$outside -max 450 [get_ports {rd_valid rd_line* beat_valid beat_odd}]
set_input_delay {*}$outside -min 40 [get_ports {rd_valid rd_line* beat_valid beat_odd}]
# the scheduler waits for all four slices' rd_staged
set_output_delay {*}$outside -max 550 [get_ports rd_staged]
set_output_delay {*}$outside -min 0 [get_ports rd_staged]

# beat data, to the writeback register and the packer right above the slice
set_output_delay {*}$outside -max 300 [get_ports {beat_data* beat_lanes*}]
set_output_delay {*}$outside -min 0 [get_ports {beat_data* beat_lanes*}]

# reset, from a top register next to the slice
set_input_delay {*}$outside -max 150 [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 300 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 20 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
