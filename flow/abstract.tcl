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
# The view is written without port drivers or output loads. write_timing_model would count
# the driving cell into every arc, and it builds each output's table from the arrival at the
# port, which already holds the output buffer's delay into the constraints' 45 fF, plus that
# buffer's delay at each tabled load: run r10's views read every clock-to-output arc 47 to
# 61 ps slower than the tile's own timing, and the top's hold repair missed the tile outputs
# by that much.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
rename set_load sdc_set_load
proc set_load {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
write_timing_model -library_name msm_tile_$corner -cell_name msm_tile $out/msm_tile_$corner.lib

# INPUT SLEW LIMIT
# write_timing_model gives the pins no slew limit, so the top would neither repair nor judge
# the edge of a long top net at a tile pin, which flat timing read at up to 0.57 ns behind
# the pin (run r08). Each input of the view gets the cells' limit of 320 ps here.
set handle [open $out/msm_tile_$corner.lib]
set text [read $handle]
close $handle
set count [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : 320;" text]
if {$count == 0} {
  error "no input pin found in the $corner view"
}
set handle [open $out/msm_tile_$corner.lib w]
puts -nonewline $handle $text
close $handle
puts "$corner view: slew limit of 320 ps on $count input pins and buses"

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/msm_tile.lef
}
