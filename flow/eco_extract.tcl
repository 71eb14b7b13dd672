source flow/stage.tcl
load_design $::env(BUILD_DIR)/5_2_route.odb

# EXTRACTED PARASITICS
# Extraction drops the router's patches from the database it reads, so it runs in a session
# of its own, and the repair reads the SPEF on an untouched copy.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/5_3_eco_before.spef
