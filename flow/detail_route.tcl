source flow/stage.tcl
load_design $::env(BUILD_DIR)/5_1_grt.odb

# DETAILED ROUTE
set top_layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set violations $::env(BUILD_DIR)/5_2_route_drc.rpt
detailed_route -output_drc $violations -output_maze $::env(BUILD_DIR)/5_2_maze.log \
  -drc_report_iter_step 5 -verbose 1

# FILL
# Only plain fillers go in after routing, because decap cells placed now can break the
# spacing to wires already drawn.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
global_connect

# CHECKS
# The router's own marker count must be zero before the layout is finished.
set count 0
if {[file exists $violations]} {
  set handle [open $violations]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "router violations: $count"
if {$count > 0} {
  write_db $::env(BUILD_DIR)/5_2_route_failed.odb
  error "detailed route left $count violations (see $violations)"
}
check_supplies
check_macros

write_db $::env(BUILD_DIR)/5_2_route.odb
