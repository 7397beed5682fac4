# Early views of a block for one corner (ABSTRACT_CORNER) from its clock-tree database, on
# wires estimated from placement. They let the top's floorplan, placement and global route be
# tried while the block is still being routed. The top's sign-off, its hand-off views and every
# figure in the records that are not named as a trial take the final views (abstract.tcl).
set corner $::env(ABSTRACT_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
