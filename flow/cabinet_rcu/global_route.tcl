# Cell pins sit on M1 and are reached through M2 and M3. The band's long wires belong on M5 to
# M7, whose supply straps already count as blockages. Trial top-32, with M2 and M3 at the
# platform's 0.25 and M4 to M7 at 0.10, used M2 to M4 at 42 to 46% and M7 at 14% on global
# route, and its detailed route left most of its violations on M2 to M4 (end-of-line keep-out
# and shorts on M2, spacing on M3, end-of-line keep-out on M4). With less room below, global
# route lifts the wires that pass through crowded rows onto M5 to M7.
set_global_routing_layer_adjustment M2-M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.05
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
