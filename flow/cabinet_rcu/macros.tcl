global top
source $::env(TOP_FLOW_DIR)/geometry.tcl
top_geometry
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slices in a row along the south
foreach inst [instances_by_index rcu_slice] x $top(slice_x) {
  place_macro -macro_name [$inst getName] -location [list $x $top(slice_y)] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Each spill memory turned along the north edge above its slice, pins facing south.
# place_macro checks the unturned outline against the core, so the database places it.
foreach inst [instances_by_index fakeregfile_128x64] x $top(memory_x) {
  $inst setOrient R90
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($top(memory_y) * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 944 [format "%s at %.3f %.3f to %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

source $::env(TOP_FLOW_DIR)/fences.tcl
