include $(PROJECT_ROOT)/flow/cabinet_rcu/config.mk

# corners
# FF joins SS for hold repair once the clock tree is built.
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# clock tree
# The spill memories leave the clock net while the tree is built and hang on the register tree
# afterwards. The slices stay on it: the tree builder reads each slice's clock latency from the
# clock-tree arcs of its view and drives the slice's clock pin that much earlier.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export CTS_DETACH_MASTERS = fakeregfile_128x64
# Clock gates over more registers than this are split by location before the tree.
export CLOCK_GATE_SINKS = 32
# Leaf nets of the tree whose registers span more than this, width plus height, are split by
# location after the tree (flow/cabinet_rcu/post_cts.tcl).
export CLOCK_LEAF_SPAN_UM = 50
export SKIP_CTS_REPAIR_TIMING = 1
# Balance at the port registers (flow/common/cts_post.tcl), as in the slice, each clock against its
# own mean: signoff holds the top's port registers within 47.15 ps of their mean arrival, and
# run top-18, built without it, had 33 of 2,173 over. The tree's branch buffers stay where the
# tree builder put them (a reach beyond the die): in a trial that moved them and held both clocks
# to one mean, hold repair after the tree stopped 50 ps short on a scan path (run top-19).
export CTS_BRANCH_REACH = 1000
export CTS_GATE_EARLY_PS = 15
export CTS_DELAY_BUFFER = BUFx16f_ASAP7_75t_L
export FLOW_SDC_FILE = $(TOP_FLOW_DIR)/backend.sdc
export HOLD_SLACK_MARGIN = 10
# Endpoints that repair leaves short of hold take buffers of their own after the tree and after
# global route (hold_mopup.tcl) while their setup keeps this much.
export HOLD_MOPUP_SETUP_PS = 50
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_hold.tcl
# Slew repair on global-route wires keeps this margin under the 320 ps limit, and wires longer
# than ROUTE_MAX_WIRE_UM take buffers. With a margin of 10% and no length bound, run top-43
# routed clean with no slew over the limit on its global-route wires, and signoff then read 204
# pins over it on the extracted wires, up to 430.6 ps at the end of a 170 um wire to a slice pin.
export SLEW_MARGIN = 25
export ROUTE_MAX_WIRE_UM = 100
# The worst paths are long in the RTL. Repair goes after the worst slack and every hold miss,
# and stops at 5% of the total negative slack, which after the tree took over 20 minutes for
# 529 endpoints and was not done.
export TNS_END_PERCENT = 5

# detailed routing: the stock arguments (-verbose 1), with a violation report after every pass
# rather than every fifth, so that the first passes show where the router starts dirty
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 1

# finishing
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/rcu_slice/results/6_final.gds
