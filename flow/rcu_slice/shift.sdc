source /opt/signoff/sdc.tcl

# clk at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode
# scan_mode high is the test mode that shift runs in. scan_en is left free: high it selects SI in
# every scan flop and opens every clock gate, and its tree to those pins is timed against the
# tester's budget below, both as it rises for shift and as it falls for capture.
set_case_analysis 1 [get_ports scan_mode]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the lane memory has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set outside [at_mean_arrival clk]

# chains and scan enable, from and to the top's scan ports through the band
set_input_delay {*}$outside -max 2000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 20 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports hold still during shift, but keep a bound
set functional_inputs [get_ports {dsp_valid* dsp_lane* dsp_line* dsp_record* rd_valid rd_line* beat_valid beat_odd rst_n}]
set_input_delay {*}$outside -max 2000 $functional_inputs
# the same 40 ps as in the functional mode (func.sdc), 20 ps for the reset
set_input_delay {*}$outside -min 40 [get_ports {dsp_valid* dsp_lane* dsp_line* dsp_record* rd_valid rd_line* beat_valid beat_odd}]
set_input_delay {*}$outside -min 20 [get_ports rst_n]
set functional_outputs [get_ports {dsp_hold* rd_staged beat_data* beat_lanes*}]
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
