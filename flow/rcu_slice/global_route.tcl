# Pins sit on M4 and below, and the grid's straps are blockages of their own, so M5 and M6 keep
# less in reserve than the lower layers.
set_global_routing_layer_adjustment M5-M6 0.10

# fanout
# A net of 67 loads along a memory channel read 336 ps at FF on extracted wires against the
# 320 ps limit, where its driver switched in 11 ps, so only a shorter net mends it. The flow read
# 292 ps there, because a session with both corners loaded reads the fast corner's wire slews
# low. The repair on global-route wires splits every net of more than half that fanout. It
# comes after the tree, where the timing repair that follows can size the new buffers.
set_max_fanout $::env(SLICE_MAX_FANOUT) [current_design]
