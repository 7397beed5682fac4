# Cell pins sit on M1 and are reached through M2 and M3, which keep the platform's reserve.
# M4 to M7 carry the band's long wires. Their supply straps already count as blockages, so
# they keep less in reserve.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
# Over the slices, in the first 12 um above their pin edges, about half of M5 is the
# slices' pin escape and its nets turn on M4, which global route, reading no pin access, did not
# count: run top-18's detailed route left its violations there on M2 to M4 with no overflow at
# global route. The region keeps more in reserve on M2 to M5, so that nets that only pass
# through route around it.
global top
source $::env(TOP_FLOW_DIR)/geometry.tcl
top_geometry
set strip_top [expr {$top(band_bottom) + 12.0}]
foreach x $top(slice_x) {
  set region [list $x $top(band_bottom) [expr {$x + $top(slice_w)}] $strip_top]
  set_global_routing_region_adjustment $region -layer M2 -adjustment 0.40
  set_global_routing_region_adjustment $region -layer M3 -adjustment 0.40
  set_global_routing_region_adjustment $region -layer M4 -adjustment 0.35
  set_global_routing_region_adjustment $region -layer M5 -adjustment 0.50
}
