# Extraction of the ECO's database for the timing repair that follows it (flow/eco_repair.tcl),
# in a session of its own since extraction drops the router's patches from the database it reads.
source flow/stage.tcl
load_design $::env(BUILD_DIR)/5_3_eco.odb
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/5_3_eco_repair_before.spef
