# STANDARD CELL GRID
# The spine's cells get the same rails and M5/M6 straps as a tile; the straps stop at the
# tiles, which own M1 to M6.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# UPPER MESH
# M7 to M9 run over the whole die, and the M9 straps are the supply pins under the bumps.
# Each tile draws 38 mW (54 mA) through the top's grid, which sign-off feeds into the tile at
# one point, so the drop over the tiles is set by how densely M7 to M9 spread that current
# from the pads. With M7 at 10.8 um, M8 at 20 um and M9 in columns (run r08) the drop was
# 3.4% on VDD and 5.8% on VSS, and a VSS pad of the middle columns landed on a single strap.
# M8 and M9 carry no signals: both are filled to a third for each net, so that every 16 um
# pad covers two or three straps of its own net, and M7 is drawn at 7.2 um, which takes 15% of
# its tracks from the top's signals. M8 stays below the 1.805 um at which the deck asks for
# two cuts from above.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 4.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.4 -spacing 1.2 -pitch 7.2 -offset 1.0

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
