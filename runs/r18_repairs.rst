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

Top clock tree
--------------

The top takes its gates as sinks too: 252 gates from synthesis became 742
copies, 41 of them for receive registers, which are hung one level early. The
tree builder then put the 692 other copies and the four tiles' clock pins into
one tree of macro sinks and clocked the tiles' pins with the gates, at 397 to
402 ps against a registers' mean of 414.8 ps at SS. The tiles' own tree adds
221.7 ps, so their registers would have come about 200 ps late. The fabric
tree's delay chain also stopped, since its first buffer only took the two
new root buffers' load off the clock mux (-0.4 ps).

The tiles' clock pins are now set aside before the tree and fed from a trunk
buffer beside the clock mux. Hung straight on the mux's output, the four tile
buffers had slowed the whole tree to a mean of 576.8 ps. From the trunk the
tiles still came 90 ps late, so the rest of the core tree is delayed at its
root, one ``BUFx2`` a round, until the tiles' registers meet the mean. Four
buffers did it::

  core tree delayed at its root by 4 buffers, tiles' registers 3.7 ps after the mean
  tile u_tile0: clock pin at 269.6 ps with 0 delay buffers, target 263.4 ps (mean less 221.7 ps)
  fabric tree: 20 delay buffers, mean arrival 486.8 ps against the core's 485.1 ps
  4_cts: setup wns 1.6 tns 0.0, hold slow 16.1 fast 9.3 (ps)

Legalisation then moved the new clock buffers, and at the end of the stage
the mean was 534.3 ps and the tiles' pins 285 to 287 ps, so the tiles'
registers sit about 30 to 40 ps before the spine's. Every port register lay
within -30.8 to +24.3 ps of the mean at SS; 164 ungated registers away from
the ports came 45 to 82 ps late. The stage put in 6,789 hold buffers, and the
shift hold pass took 327 shift endpoints from -103.3 ps to +15.8 ps. Lines
are in ``runs/excerpts/top_tree_r18.txt``.

On this database ``mode-clocks``' script finds no unclocked register of the
top's 8,260 in func, shift or bist, and 6,267 with ``scan_en`` held at the
port.

Top global route
----------------

The first global route of the top needed 32 extra iterations to remove its
overflow, which it did, but it left 60 nets on long detours, among them the
upper staging bank's read data (144 um of span, 686 um of guides) and the
tiles' BIST fail address. The repairs on that route put in 1,418 buffers for
659 slew and 22 capacitance misses, mostly on the gate copies' enable nets,
and took about 25 minutes. Setup there was -1,243.6 ps, on the station's
tile write-data registers, and the setup repair took it to -564.0 ps. After
the wire repair (646 buffers) 128 nets were on detours and setup was
-1,637.1 ps::

  detours first: 60 nets routed over three times their span
  [INFO RSZ-0038] Inserted 1418 buffers in 602 nets.
       0* | ... | -1243.568 |   -79469.8 |  -299716.2 |   1012 | u_station.wr1_data_n\[121\]_reg/D
    final | ... |  -564.008 |   -54866.7 |   -91466.7 |    763 | u_station.wr1_data_n\[8\]_reg/D
  detours design: 128 nets routed over three times their span
       0* | ... | -1637.132 |  -141545.4 |  -343004.8 |   1152 | u_station.wr0_data_n\[192\]_reg/D

The stage's full route, which in runs r13 and r14 removed such detours, had
not started when the run was stopped for lack of time. Lines are in
``runs/excerpts/top_grt_r18.txt``. Whether the crowding that causes the first
route's detours comes from the gate copies' enable buffers or the hold
buffers of the clock tree stage (6,789, against 5,859 in r16) was not
examined.

Not run
-------

The top's detailed route, ECO, GDS and views, the engine's sign-off and power
goal (175 mW), flat timing, the budget use, the drop sum, the scan shift,
BIST and bank-pin simulations of the assembled netlists and the hand-off
were not run with these repairs. The tile's sign-off, its checks and its
power stand on their own.
