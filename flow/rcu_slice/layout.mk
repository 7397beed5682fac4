# corners
# FF joins SS for hold repair once the clock tree is built.
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(PROJECT_FLOW)/common/layer_rc.tcl

# clock tree
export PRE_CTS_TCL = $(PROJECT_FLOW)/common/cts_detach.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl
export CTS_DETACH_MASTERS = fakeregfile_64x64
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# Setup is repaired 20 ps inside the period. On run slice-11's worst path the extracted wires
# read 27 ps less slack than the global-route wires, whose repair had stopped at zero.
export SETUP_SLACK_MARGIN = 20

# balance at the port registers (cts_post.tcl)
export CTS_BRANCH_REACH = 10
export CTS_GATE_EARLY_PS = 15
export CTS_DELAY_BUFFER = BUFx16f_ASAP7_75t_L

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/global_route.tcl
export SLICE_MAX_FANOUT = 32
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/global_route_slews.tcl

# detailed routing
# Run slice-13's route reached one violation by its 15th pass and held it past the 46th, over 4 h
# at up to 30 minutes a pass. The route stops after 25 passes, and the ECO stage mends what is
# left by routing those nets again with every other wire held.
export DETAILED_ROUTE_END_ITERATION = 24

# finishing
export GDS_ALLOW_EMPTY = fake.*
