# Extraction for the top ECO

# The extraction runs in a session of its own, because extract_parasitics
# drops the router's patches from the database in memory, and the ECO writes
# its database from a fresh read.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
