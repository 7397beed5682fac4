# Slews on the stage's final wires. The stage repairs slews before its timing repair, whose hold
# buffers and legalization move cells and reroute nets after it. Run slice-11 left four pins over
# the 320 ps limit on these wires, worst _09204_/A at 399 ps on a port register's net of 71 um,
# and one of them was still over after the ECO.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide
