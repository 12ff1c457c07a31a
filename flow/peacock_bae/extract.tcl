# Peacock-BAE parasitics of the routed top

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_eco_start.spef
