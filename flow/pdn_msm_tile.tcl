# STANDARD CELL GRID
# The M6 straps are the tile's supply pins, which the top reaches from M7.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 straps stand 2.16 um apart: at 5.4 um the thin M1 and M2 rails between them dropped
# 0.85% under the clock and repair buffers, against the tile's 0.5%. At 2.7 um (run r09b) the
# pair nearest to the rows' start east of the inner bank column fell over its keep-out, where no
# rail lies, and two BUFx12 clock buffers on one VSS rail end there drew their current 2.4 um
# along the rail to the next via: 0.50029% against 0.5%. The row edges beside the bank columns
# lie 18.0 and 36.72 um from each other (the banks stand on the 2.16 um macro grid), so a
# pitch of 2.16 um with this offset puts a VSS and VDD pair within half a micron inside each of
# the three row edges (18.85, 36.77 and 55.57 um), which a pitch of 2.7 um cannot do for all of
# them. It also lands a strap over each bank's M4 supply pins where 165 vias of the 2.7 um
# pattern were left out (PDN-0110).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.56
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BANK MACROS
# The banks' supply straps lie on M4 under the core grid's M5 straps.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}
