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
