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

# each spill memory at the north edge above its slice, pins facing west
foreach inst [instances_by_index fakeregfile_128x64] x $top(memory_x) {
  place_macro -macro_name [$inst getName] -location [list $x $top(memory_y)] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
