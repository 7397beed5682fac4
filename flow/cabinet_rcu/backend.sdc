source $::env(TOP_FLOW_DIR)/func.sdc

# scan controls
# The flow leaves scan_en and scan_mode free so that shift paths get hold repair. Their setup
# paths fan out to every scan flop and clock gate of the die, and in functional mode both are
# held at 0, so only their shift timing (shift.sdc, 10 ns) is real. Setup from them is left
# out here, and hold is kept.
set_false_path -setup -from [get_ports {scan_en scan_mode}]

# slices' early clock-to-output
# A slice's view holds one clock-to-output delay for each output, the late one, and the top reads
# it as the early delay too. Flat timing across both levels on run top-18 had the slices' outputs
# earlier than their views by a fifth at FF (180 ps after the clock pin against 225) and by 15%
# at SS (320 against 378), and missed hold on the top registers that they feed by up to 23 ps
# where the views passed. Hold repair here reads the views' delays a fifth earlier.
set_timing_derate -early -cell_delay 0.80 [get_cells -filter "ref_name == rcu_slice" *]
