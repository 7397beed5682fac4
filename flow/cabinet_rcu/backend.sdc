source $::env(TOP_FLOW_DIR)/func.sdc

# scan controls
# The flow leaves scan_en and scan_mode free, so that shift paths get hold repair.
# scan_mode is held in both modes, at 0 in func and at 1 in shift, so setup from it is left out.
# scan_en is timed in shift mode (shift.sdc), where the tester gives it 2.0 ns of the 10 ns
# period. Its setup paths here take that bound, 8.0 ns from the port, in place of the functional
# period; the functional input delay of 425 ps counts within it, so the bound is the tighter one.
# Hold from both is kept, against clk as in func.sdc and, for scan_en, against pclk as in
# shift.sdc.
set_false_path -setup -from [get_ports scan_mode]
set_max_delay 8000 -from [get_ports scan_en]
set_input_delay {*}[at_mean_arrival pclk] -max 425 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival pclk] -min 0 -add_delay [get_ports scan_en]

# Hold from the slices' outputs. Flat timing of run top-43's routed database, with the slices read
# as netlists (scripts/flat_timing.tcl), missed hold by 37 to 39 ps at SS, TT and FF on the paths
# from the slices' beat_data outputs to the writeback register, which sign-off on the slices'
# views passed. At FF the view gave 209.4 ps from slice 2's clock pin to beat_data[124] at the
# top's early derate of 0.95 / 1.05, and the slice's netlist about 184 ps. The flow reads the
# views' early delays at 0.72 of their late ones, about 40 ps less on such an arc at FF, so that
# its hold repair covers the difference; sign-off reads func.sdc as it stands.
set_timing_derate -cell_delay -early 0.72 [get_cells -filter "ref_name == rcu_slice" *]
