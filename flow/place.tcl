source flow/load.tcl
load_design $::env(BUILD_DIR)/3_2_scan.odb
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# ELECTRICAL REPAIR
# The scan enable is constant in the functional constraints, and repair skips a constant net,
# so it is left free while the design is buffered.
estimate_parasitics -placement
remove_buffers
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# SETUP REPAIR
# Placed timing is judged at the real clock, so the worst paths are sized and buffered here
# instead of being left to the tree stage.
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILISATION)

# LEGAL PLACEMENT
# The port registers and buffers crowd the spine's ends, so cells may move further than
# the default before they find a row.
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
sta::redirect_file_begin $::env(BUILD_DIR)/3_place.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -format end
report_wns -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
sta::redirect_file_end

# CHECKS
# The reports above stay for diagnosis when a check stops the stage.
check_supplies
check_macros
check_constraints $::env(BUILD_DIR)/3_place_check_setup.rpt

write_db $::env(BUILD_DIR)/3_place.odb
