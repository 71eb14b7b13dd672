r18: both levels laid out again with the port and BUSY repairs
===============================================================

Run r18 builds both levels from synthesis in the working checkout, at their
pinned thread counts (8 for the tile, 14 for the top), with the RTL that
holds the core reset handshakes low in reset and keeps ``BUSY`` until the
last potential beat, the unit enables, and the shift constraints that hold
the scan flops' SE pins. It is the first layout of the unit enables past
global route.

The tile's RTL and constraints did not change after its synthesis. Its clock
tree script changed twice during the run, each time only in parts that the
tile does not reach (the tiles' clock pins and the fabric tree of the top),
so the tile's stage stamp was renewed by hand and its database kept. A clean
build of the final commit runs the same tile steps.

Tile clock tree
---------------

The first placement of the unit enables (run r17) hung the tile's 362 gate
copies one level above a leaf, and the leaf balance did not converge. Here
the copies stay on the root net as sinks, and the tree builder gathers them
into a tree of their own beside the register tree (``GATE_SINKS``).

.. list-table:: The tile's clock tree at SS, placement estimates
   :header-rows: 1

   * - figure
     - r17
     - r18
   * - balance buffers
     - 1,286, 148 leaves still early
     - 77, 2 leaves still early
   * - registers' mean
     - 288.6 ps
     - 220.8 ps
   * - spread of all registers about the mean
     - not measured
     - -12.3 to +41.1 ps
   * - setup and hold at global route
     - -8.1 ps, hold -67.9 ps (SS)
     - +1.3 ps, hold +14.9 ps (SS) and +3.3 ps (FF)

Lines of the stages are in ``runs/excerpts/tile_tree_r18.txt``.

The first route of this tree reached extraction with setup at -30.3 ps and
three nets over the slew limit, up to 439 ps against 320. All three fed the
test enables of the lanes' accumulator gate copies: a copy took its gate's
``scan_en`` net, which then had 67 loads over 120 um of the tile. The ECO's
double-spaced reroute of the three nets left 246 router violations after 28
minutes::

  5_3_eco_before: setup wns -30.3 tns -512.8, hold slow 9.7 fast 0.1 (ps)
  eco electrical: 3 nets over the slew or capacitance limit on extracted parasitics
  eco router violations: 246

Each copy now takes the scan enable net of a flop in its own cluster
(design review G-10). The tile was built again from its clock tree, and
extraction found no slew or capacitance miss. The ECO swapped 374 cells to
SLVT and ended at setup +11.0 ps, hold +12.5 ps (SS) and +3.1 ps (FF).

Tile sign-off
-------------

``signoff run signoff/msm_tile.toml`` gave SIGNOFF PASS with 28 checks
(``runs/excerpts/tile_signoff_r18.txt``). The bench, gate-level, coverage and
mutant checks were run again once the new bench runs had been merged, and
passed as well.

.. list-table:: The tile at sign-off
   :header-rows: 1

   * - figure
     - r15 (before the unit enables)
     - r18
   * - setup, worst (SS)
     - +12.1 ps
     - +15.0 ps
   * - hold, worst (FF)
     - +5.5 ps
     - +2.3 ps
   * - port skew (SS)
     - 33.9 ps
     - 32.1 ps
   * - clock power
     - 4.49 mW
     - 3.79 mW
   * - sequential power
     - 5.82 mW
     - 3.49 mW
   * - power, workload
     - 35.26 mW
     - 30.53 mW (goal 36.0 mW)
   * - static IR drop
     - 0.22%
     - 0.16%
   * - mutants
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20

``make check-final`` (floorplan, scan and spares) and ``make mode-clocks``
pass on the tile's final database: no register is left without a clock in
func, shift or bist.

TOP_SECTION
