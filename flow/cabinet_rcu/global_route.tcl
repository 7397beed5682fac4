# Cell pins sit on M1 and are reached through M2 and M3, which keep the platform's reserve.
# M4 to M7 carry the band's long wires. Their supply straps already count as blockages, so
# they keep less in reserve.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
