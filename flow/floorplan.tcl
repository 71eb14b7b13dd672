source flow/load.tcl
load_design $::env(BUILD_DIR)/2_0_scan.odb
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# OUTLINE
# Each level's die and core are fixed boxes (DIE_AREA and CORE_AREA: x0 y0 x1 y1 in um), so that
# no change of the netlist can move them. The tile's box was derived from its scan netlist at
# a starting utilisation of 56%, three rows high for every two wide; the floorplan check
# reports the utilisation that the netlist now gives in it.
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um; cells and macros %.1f um2, %.1f%% of the core" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  $area [expr {100.0 * $area / $core_area}]]
if {abs(($core_y1 - $core_y0) / $row_height - round(($core_y1 - $core_y0) / $row_height)) > 1e-6} {
  error "the core's height is not a whole number of rows"
}

initialize_floorplan -site $::env(SITE) \
  -die_area [list $die_x0 $die_y0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(BUILD_DIR)/2_1_floorplan.odb
