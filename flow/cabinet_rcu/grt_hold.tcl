# Slews once more, after the stage's timing and hold repair, with the stage's margin and a bound
# on wire length: on trial top-38's global-route database 135 pins stood over the 320 ps limit
# after that repair, worst 688 ps at slice 0's dsp_record[231] at the end of one BUFx16f's 170 um
# wire to three slices. The pass runs whether or not a pin is over the limit, since on run top-43
# none was on these wires and signoff read 204 on the extracted ones.
set count [sta::max_slew_violation_count]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(ROUTE_MAX_WIRE_UM)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 952 "slews after the stage's repair: $count pins over the limit before this pass,\
 [sta::max_slew_violation_count] after"
write_guides $::env(RESULTS_DIR)/route.guide

# endpoints that the route stage's hold repair left short, on placement wires, then routed
source $::env(TOP_FLOW_DIR)/hold_mopup.tcl
if {[sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental
  estimate_parasitics -placement
  ::mop_up_hold $::env(HOLD_SLACK_MARGIN) $::env(HOLD_MOPUP_SETUP_PS) 10 30 12
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  utl::info FLW 985 [format "hold after the buffers on global-route wires: %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  write_guides $::env(RESULTS_DIR)/route.guide
}
