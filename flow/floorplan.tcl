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
# A tile is sized from its scan netlist: cells and macros over the core at the starting
# utilisation, three rows high for every two wide. The top's outline is fixed.
if {[info exists ::env(UTILISATION)] && $::env(UTILISATION) ne ""} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core_area [expr {$area / ($::env(UTILISATION) / 100.0)}]
  set core_width [expr {sqrt($core_area / $::env(ASPECT))}]
  set core_height [expr {$core_width * $::env(ASPECT)}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
  set margin_x $::env(CORE_MARGIN_X)
  set margin_y [expr {$::env(CORE_MARGIN_ROWS) * $row_height}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  puts [format "outline: cells and macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $area $core_width $core_height $die_width $die_height]
} else {
  set die_width $::env(DIE_WIDTH)
  set die_height $::env(DIE_HEIGHT)
  set margin_x $::env(CORE_MARGIN_X)
  set margin_y [expr {$::env(CORE_MARGIN_ROWS) * $row_height}]
  set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
  set core_height [expr {floor(($die_height - 2 * $margin_y) / (2 * $row_height)) * 2 * $row_height}]
}

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(BUILD_DIR)/2_1_floorplan.odb
