# Views of the final block for one corner (ABSTRACT_CORNER: SS, TT or FF) per session.
# With several corners loaded, every view takes the slow clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The SDC leaves the ports undriven in this session, since write_timing_model counts a driving
# cell into every arc.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# the top adds its own clock latency
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
