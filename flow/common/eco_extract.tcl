# Parasitics of the routed database for the ECO. This session writes no database, because
# extract_parasitics drops the wires' patches from the one it has loaded.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_mended.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco_before.spef
