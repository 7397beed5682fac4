# Pins sit on M4 and below, and the grid's straps are blockages of their own, so M5 and M6 keep
# less in reserve than the lower layers.
set_global_routing_layer_adjustment M5-M6 0.10
