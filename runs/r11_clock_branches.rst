r11: clock branches among their loads, tile views without the output load
==========================================================================

Run r11 is ``make signoff`` at commit 457e07e in a scratch checkout. The
tile's stages up to placement were taken from run r10, whose inputs to
those stages are unchanged since 710135f (same stamps), and the tile was
built from its clock tree on. The top's synthesis netlist was taken from r10
for the same reason, and the top was built from its floorplan on the new
tile views. Eight threads a level; the tile's sign-off ran beside the top's
build at four.

Tile clock tree
---------------

In r10 the tile missed the port skew limit (50.3 ps at SS, 55.7 ps at FF
against 44.4 ps) on 107 bank write-data registers. Reading the routed tree
from the root down showed the cause in one branch buffer:

.. code-block:: text

   clkbuf_5_17__f_core_clk (57.6,92.1) out 143.1 ps: 18 bufs
     clkbuf_bank_3 (35.7,96.1) out 256.7 ps
     clkbuf_bank_2 (19.1,96.7) out 269.2 ps
     clkbuf_leaf_59_core_clk (31.6,104.0) out 244.3 ps
     ...
     clkbuf_leaf_21_core_clk (35.2,97.7) out 261.9 ps
   clknet_5_17__leaf_core_clk  wire 24.9 fF, 126.5 um routed (M4 40.7, M5 64.0, M6 17.1)
   clkbuf_leaf_21_core_clk/A   slew 188.9 ps (a sibling branch's leaf: 48.1 ps)

The builder had set the branch buffer where the tree's geometry put it, over
the bank column, and legalisation moved it to the first free row east of the
column, 25 to 37 um from its 16 leaves in the bank channel. The two bank
clock buffers added after the tree hang on the same net. The placement
estimate saw 14.3 fF of wire and leaves within 9 ps of their siblings; the
routed net, through the channel's write-data wiring, was twice as long and
its leaves came 40 to 60 ps later than the rest of the tree.

Fix (``flow/cts.tcl``, ``CLOCK_BUFFER_SHIFT``): after the tree and the bank
buffers, every branch buffer with three or more loads that sits more than
10 um from the centre of its loads is moved there, deepest level first. At
the tile this moved 14 buffers (10 of level 5, 3 of level 3), between 11.7
and 38.9 um.

.. list-table:: Tile, routed tree at SS (leaf and bank buffer outputs)
   :header-rows: 1

   * - 
     - r10
     - r11
   * - clkbuf_5_17 net
     - 126.5 um, 24.9 fF
     - 55.6 um
   * - its leaves
     - 244.3 to 261.9 ps
     - 200.8 to 203.6 ps
   * - all 450 leaves and bank buffers
     - 173.7 to 269.2 ps, mean 207.2
     - 180.7 to 232.9 ps, mean 202.4

.. list-table:: Tile, run r11 (setup WNS, hold at SS and FF, ps)
   :header-rows: 1

   * - stage
     - r10
     - r11
   * - clock tree
     - +0.2, 30.8, 14.0
     - +0.8, 34.2, 14.7
   * - global route
     - -59.8, 32.4, 11.5
     - +2.6, 38.0, 12.3
   * - extracted, before the ECO
     - -69.9, 33.3, 1.4
     - -18.7, 35.8, 8.2
   * - finished (6_final)
     - +13.2, 28.2, 6.5
     - +18.9, 28.4, 5.5

With the write-data registers on time, the final hold repair at global route
found 157 endpoints and put in 167 buffers (r10: 732), and the scan inputs
that had needed up to six hold buffers no longer do. The ECO swapped 286 and
19 cells in two rounds. Detailed route took 31 minutes and ended with no
violation.

Sign-off (``runs/excerpts/tile_signoff_r11.txt``): SIGNOFF PASS with 28
checks passed, the tile's first. The first run of it failed clocks only
because the pending row for the port skew had nothing left to cover, so the
row was removed and the sign-off run again on the same layout.

.. list-table:: Tile sign-off, r10 against r11
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - port skew at SS, FF (limit 44.4 ps)
     - 50.3, 55.7 ps
     - 19.9, 10.5 ps
   * - setup, hold slack
     - +13.2, +6.5 ps
     - +19.5, +5.5 ps
   * - drop on VDD, VSS (limit 0.5%)
     - 0.164%, 0.213%
     - 0.152%, 0.152%
   * - worst slew at SS (limit 0.32 ns)
     - 0.298 ns
     - 0.315 ns
   * - clock pin slew at TT (limit 60 ps)
     - \-
     - 16.5 ps
   * - power
     - 38.4 mW
     - 38.3 mW

.. image:: img/tile_route.png
   :width: 300

The floorplan and scan check and the scan shift simulation pass on the
final tile: 11.6% of 29,896 cells SLVT, 56.0% starting utilisation, ten
chains of 441 to 442 flops that all shift
(``runs/excerpts/tile_check_final_r11.txt``).

Tile views
----------

Flat timing of r10 read the tile's read-data outputs into the station's
registers 47 ps worse in hold than the top's sign-off did on the same paths.
The clock arrival at the tile pin, the capture clock and the pessimism
removal agreed; the tile's Liberty arc did not. Written again in a session of
its own, every clock-to-output arc of the r10 slow view came out 47 to 61 ps
(median 54) above the tile's own timing of the same path, with or without
derates. ``write_timing_model`` builds an output's table from the path's
arrival at the port, which already holds the output buffer's delay into the
constraints' 45 fF, and adds the buffer's delay at each tabled load on top,
less its delay at the port's own load without that 45 fF. With the
constraints' output load left out of the view session (``flow/abstract.tcl``),
the arc of ``rd1_data[16]`` reads 320.2 ps at 46 fF against 322.5 ps from the
tile's timing at 45 fF (before: 382.6 ps).

The top's hold repair had been working to a view that made every tile
output look 50 ps later than it is, and the top's setup to tile outputs had
as much to spare.

Top
---

The top was built from its floorplan on the new views, with the same branch
buffer move (39 buffers moved, between 10.2 and 29.9 um). A probe of the
top's clock tree and global route on r10's views, before the real run, read
setup -9.6 ps at global route against r10's -28.9 ps, and hold 22.7 ps at SS
and 6.5 ps at FF against 7.4 and 2.2. The core tree's mean arrival came down
from 487.7 to 466.7 ps. The top's stages from detailed route on ran at 14
threads (1e8cdc8), after the tile's sign-off had freed the cores; the run was
stopped between global route and detailed route and started again there.

.. list-table:: Top, run r11 (setup WNS, hold at SS and FF, ps)
   :header-rows: 1

   * - stage
     - r10
     - r11
   * - clock tree
     - -24.8, 28.0, 13.4
     - +0.9, 23.3, 13.3
   * - global route
     - -28.9, 7.4, 2.2
     - -11.6, 5.3, -6.8
   * - extracted, before the ECO
     - -74.6, 9.0, 5.7
     - -88.2, 5.5, -7.1
   * - after the ECO's threshold swaps
     - -53.8
     - 40 endpoints still failing, figure not written

The final hold repair at global route found 907 endpoints (r10: 743) at
-69.8 ps, most of them link inputs, and put in 105 buffers. The shift hold
stage then added 18 buffers, and its incremental route left 20 overflowed
edges, which the stage now catches (GRT-0116) and clears by routing every
net again. That full route came after the last setup repair, as in r10's
probe of the same order (+0.2 to -76.5 ps): the extracted setup before the
ECO is -88.2 ps on ``u_station.wr1_data_n[41]`` from the filter pipe's carry
register, followed by station paths (link credits, copy slots, write walks)
at -20 to -49 ps. No tile input, where r10's worst paths ended, is among
the 100 worst endpoints of the report. Detailed route took 44 minutes at 14 threads and left
no violation (``runs/excerpts/top_eco_r11.txt``).

The ECO stopped the run. After four rounds of threshold swaps (397, 197, 8
and 2 cells) 40 endpoints still failed, and three nets over the slew or
capacitance limit were routed again with double spacing. The detailed
router then stopped on an ECO pin access:

.. code-block:: text

   [ERROR DRT-1231] Pin u_station.g_link\[4\].u_link.tx_data_n\[20\]_reg/SE does not have access point

No cell had moved (the stage checks it), so the router found no access
point for the pin among the wires already routed around it. The top has no
finished layout from the flow and no full sign-off in r11.

Probe: the ECO without its reroute
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To read the assembled engine on the new views, the ECO was run once more
from the routed top with a copy of ``flow/eco.tcl`` that leaves out the
double-spacing reroute, and finished with ``flow/final.tcl``. This layout is
a probe, not a flow result: the three nets stay over the slew limit. Its
timing by sign-off (``signoff run --only slack,clocks,electrical``), flat
timing and the tile port budget use:

.. list-table:: Top, r11 probe layout (ps)
   :header-rows: 1

   * - check
     - top sign-off timing (tile views)
     - flat timing
   * - setup at SS, func and bist
     - -25.6 (24 endpoints)
     - -25.6
   * - hold at FF, func and bist
     - -6.4
     - -6.4
   * - hold in shift at SS and FF
     - -9.7, -13.7
     - -9.7, -13.7
   * - slew over 0.32 ns
     - 3 pins, worst 0.409 ns (``wire11497/A``, ``u_station.read_data[16]_reg/D``)
     - 3 pins

Flat timing and the top's sign-off now agree to the picosecond on every
miss, where in r10 they stood 30 to 47 ps apart. The threshold swaps took
setup from -88.2 to -25.6 ps; what remains is the filter pipe's carry into
``u_station.wr1_data_n`` and a few station paths, and hold on two link
inputs (``runs/excerpts/flat_timing_r11.txt``).

The tile port budget use on this layout (``runs/excerpts/budget_use_r11.txt``)
still has four input interfaces over 400 ps: station read request 446.8 ps,
pass command 412.7 ps, reset 632.2 ps and scan 663.5 ps. The tiles'
registers are clocked at 413.9 to 420.1 ps against the top's 464.8 ps, 45 to
51 ps early (r10: 53 to 57 ps), and every input carries that skew. Every
output interface stays under half its budget.

What r11 leaves for the next run
--------------------------------

- The shift hold stage's full route must not come after the last setup
  repair. Either its buffers go in before global route's final repairs, or a
  setup repair follows the full route.
- The extracted setup at the top is 60 to 77 ps below the global route's
  estimate in both r10 and r11; the global route's layer RC is not yet
  calibrated against extraction.
- The ECO's double-spacing reroute needs a way round DRT-1231, for example
  rerouting only nets whose pins keep their access, or leaving such nets to
  the global route's repair.
- Link input hold at FF (-7.1 ps extracted) stays open.
- The tiles' clock pins are reached about 50 ps early against the top's
  registers, which the input budgets pay for.
