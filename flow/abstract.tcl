# One corner per session: with several loaded, every view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set out $::env(BUILD_DIR)/abstract
file mkdir $out

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_db $::env(BUILD_DIR)/6_final.odb
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(RAM_LIB)] {
  read_liberty $lib
}
read_spef $::env(BUILD_DIR)/6_final_$corner.spef

# TIMING VIEW
# The view is written without port drivers, since write_timing_model would count the
# driving cell into every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
write_timing_model -library_name msm_tile_$corner -cell_name msm_tile $out/msm_tile_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/msm_tile.lef
}
