# The global route of the finished placement, estimated as the flow's repair reads it and
# written as SPEF for comparison with extraction.
source flow/stage.tcl
load_design $::env(BUILD_DIR)/5_1_grt.odb
set top_layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  if {[[$tech findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
pin_access
global_route -congestion_iterations 50
estimate_parasitics -global_routing -spef_file $::env(BUILD_DIR)/5_1_grt_estimate.spef
