source $::env(TOP_FLOW_DIR)/func.sdc

# scan controls
# The flow leaves scan_en and scan_mode free so that shift paths get hold repair. Their setup
# paths fan out to every scan flop and clock gate of the die, and in functional mode both are
# held at 0, so only their shift timing (shift.sdc, 10 ns) is real. Setup from them is left
# out here, and hold is kept.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
