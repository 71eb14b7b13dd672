# STANDARD CELL GRID
# The spine's cells get the same rails and M5/M6 straps as a tile; the straps stop at the
# tiles, which own M1 to M6.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# UPPER MESH
# M7 to M9 run over the whole die, and the M9 straps are the supply pins under the bumps. Over the bank columns of the tiles, where six macros draw
# their current, M9 straps are wider and closer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_right [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set column $::env(BANK_COLUMN_WIDTH)
set spine_low [expr {($core_x + $core_right) / 2 - $::env(SPINE_WIDTH) / 2.0}]
set tile_width [expr {double([[[ord::get_db] findMaster msm_tile] getWidth]) / $dbu}]
set west_column [expr {$spine_low - $tile_width - $core_x}]
set east_column [expr {$core_right - $west_column - $column - $core_x}]

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 20.0 -offset 4.0
foreach start [list $west_column $east_column] {
  add_pdn_stripe -grid core -layer M9 -width 2.4 -spacing 1.2 -pitch 9.6 -offset [expr {$start + 0.8}] \
    -number_of_straps [expr {int($column / 9.6)}]
}
# Between the columns each net's straps stand 12 um apart, so that every 16 um bump lands on
# a strap of its own net.
set middle_start [expr {$west_column + $column + 4.0}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch 12.0 -offset $middle_start \
  -number_of_straps [expr {int(($east_column - $middle_start - 4.0) / 12.0) + 1}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between these straps break the cut spacing of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# Each tile's M6 straps are its supply pins, reached from the M7 straps above them. The spine's
# M5 and M6 straps stop 3 um short of a tile, so that none runs along the tile's M6 pins in the
# routing channel: an M6 strap that ended 0.11 um from the west tiles left 84 spacing
# violations at their pins after detailed route (run r07, first route).
define_pdn_grid -name tiles -macro -cells msm_tile -halo {3 3 3 3}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# STAGING BANKS
define_pdn_grid -name banks -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}
