r17: the tile with the unit enables, through global route
=========================================================

Run r17 is the first layout of the tile with the unit enables, made with
``make gds LEVEL=msm_tile`` in a clean clone at commit 14ef45e, at the
tile's pinned 8 threads. It was stopped in detailed route, because global
route had left hold 67.9 ps short and there was no time left for the rest of
the flow. It is a development run, and nothing of it was signed off.

Synthesis gave 62 gates and 23,298 cells, and the spares filled all 40
regions (223 spares, 1.00%), so the floorplan check's region rule, which the
first placement of this netlist had failed in CI, holds. The clock tree split
the gates into 362 copies, against 191 in r15, because the lanes' enable now
gates 856 of a lane's 927 registers.

As at the top in r15, the nearest-leaf rule hung most of them on a few
branch nets: one net took 81 gates and 5 leaves. The leaf balance then chased
those nets in every round and ended with 1,286 delay buffers and 148 leaves
still early, and the registers' mean rose to 288.6 ps at SS (r15: 161
buffers, about 229 ps). Global route left hold at -67.9 ps on lane scan
inputs, which the repair could not fix within its margin.

::

  clock gates hung on the register tree: 362, 0 of them beside a farther leaf for the load limit
  leaf balance: 1286 delay buffers
  5_1_grt: setup wns -8.1 tns -56.7, hold slow -67.9 fast -50.3 (ps)

r17b builds the tree alone on the same placement with the top's load limit
(``GATE_NET_LOADS`` of 32). It moved 136 gates to a farther net and took 847
delay buffers, with a mean of 257.5 ps, and 91 leaves were still early after
the last round. The tile's 16 branch nets carry about 480 leaves and gates,
30 on average, so a limit of 32 leaves little room. The tile's tree for the
unit enables is open: neither a larger limit, more branch nets nor a gate
hung higher was tried. Lines of both runs are in
``runs/excerpts/tile_tree_r17.txt``.

Not run: detailed route, ECO, GDS, views, sign-off and power of the tile
with the unit enables, and everything at the top with them.
