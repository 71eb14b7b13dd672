r09: both levels rebuilt from committed files for closure
===========================================================

Both levels were built again from a clean checkout on a new machine (empty
build folder), at eight threads, to take in the boundary, grid, clock and
repair changes written after run r08. The run is in three parts.

- r09a, commit 6da0fa6: ``make signoff`` in a clean checkout. The tile was
  built to GDS and its views, and signed off on its own. The top's clock tree
  stage failed on a constraint that matched nothing: the repeater chain on the
  clock mux's select and test clock stopped after its first repeater, since
  ``insert_buffer`` appends to the name that it is given. Fixed in e822e02,
  where the next load is found as the driver of the pin that the repeater now
  feeds.
- r09b, commit 53e1cde: the tile rebuilt from its floorplan with the layer RC
  fitted to the extraction of r09a, then ``make signoff``. The tile was
  signed off, the top stopped at global route (below).
- The ECO of the tile that routes a net over the slew limit again with
  double spacing (5c0e60f) was run on r09b's routed tile in a scratch folder
  and not yet in a ``make signoff``.

- r09c, commit fa817bc: ``make signoff`` again, started at the end of this
  record's work. The tile was rebuilt from global route with the full route
  at the end of the stage and with the new ECO. Its figures so far are in the
  table's last column. It reached the ECO, which routed three nets over the
  slew limit again with no router violation, and the top was being built on
  its views when this record was written.

Tile
----

The outline is the fixed box of 100.926 x 150.66 um (15,206 um2), and the
floorplan check reads 56.0% against the 56% setting and 11.7% of cells in
SLVT (``runs/excerpts/tile_check_final_r09.txt``).

.. list-table::
   :header-rows: 1

   * - stage (setup WNS, hold at SS and FF, ps)
     - r09a, platform layer RC
     - r09b, fitted layer RC
     - r09c, full route at global route
   * - clock tree
     - +0.1, 31.1, 14.0
     - +0.2, 30.8, 14.0
     - as r09b
   * - global route
     - +0.5, 27.3, 14.7
     - +1.7, 27.1, 14.5
     - -4.9, 27.1, 6.8
   * - extracted, before the ECO
     - -12.8, 19.9, 8.7
     - -23.4, 13.8, 5.8
     - -27.8, 18.6, 2.5
   * - after the ECO
     - +11.4, 16.6, 9.6
     - +10.0, 15.4, 6.4
     - +10.7, 20.2, 3.1
   * - finished (6_final)
     - +10.8, 20.3, 10.2
     - +13.1, 12.7, 5.8
     - +12.4, 17.9, 3.0
   * - sign-off setup and hold slack
     - +9.4, +10.0
     - +13.4, +5.5
     - not read when written

Sign-off failed in both parts on the electrical check, on one pin each:

.. code-block:: text

   r09a  fail slew/func/SS: 1 pins over; worst u_access.rd0_data[50]_reg/D 0.3302 ns (at most 0.32)
   r09b  fail slew/func/SS: 1 pins over; worst u_access.rd0_data[48]_reg/D 0.3257 ns (at most 0.32)
   r09b  fail drop/VSS: 0.50029 % (at most 0.5), 3.5 mV at clkbuf_5_23__f_core_clk (56.214, 132.84)

The slew misses lie on the D nets of the read-data port registers, which
stand at the east pin edge while their bank multiplexer (AO221x1) sits by
the banks, about 95 um away. The net of r09a was estimated at 16.8 fF and
193 ps at global route and extracted at 27.6 fF and 330 ps. It was routed
116 um long, 79 um of it on M6 beside the other read-data bits, at
0.24 fF/um against the 0.17 fF/um that the same layer gives on its own. So
no margin at global route would have caught it (it would take 41%). The ECO
now routes every net over the slew or capacitance limit on the extracted
parasitics again with double spacing, and moves no cell. An earlier version
that buffered the net by ``repair_design`` had to legalise, and the router
then stopped on a pin without an access point (DRT-1231) nearby. On r09b's
routed tile the new ECO routed the one net again without a violation, and
the finished tile then had no slew miss (setup +13.2 ps, hold +12.7 ps at
SS and +5.8 ps at FF). Its views differ from r09b's by up to 0.05 ps, so
the top must be built on them again.

The VSS drop of r09b is 0.50029% against 0.5%, and it was 0.484% in r09a,
at the same place. VDD reads 0.234%. The worst nodes sit at the west end of
the rows that start just east of the inner bank column's keep-out (x =
55.6 um, y = 132.84 um), where two BUFx12 clock buffers of the tree's fourth
level (clkbuf_5_22 and clkbuf_5_23) stand one above the other on the VSS
rail that their two rows share. The nearest VSS strap on M5 at 55.32 um lies
over the keep-out, which has no rail, so the rail's end is fed from the next
strap at 58.02 um, 2.4 um away. The map (``scripts/ir_map.py``, VDD left and
VSS right, 0 to 3.5 mV) shows the same short hot segments from the bank
column's edge on many rows, brighter on VSS. The fix for the next build is a
strap of each net within a row's first micron beside the keep-out, or clock
buffers kept off the rail ends, and it is not yet made.

.. image:: img/tile_ir_r09.png
   :width: 400

Layer RC calibration
--------------------

``make rc-fit`` fits each layer's resistance and capacitance to extraction
on the routed tile and compares the global-route estimate with extraction by
net size (``scripts/rc_fit.py``). On r09a's routed tile the platform's layer
values were within 1% of the fit for capacitance on M4 to M6, 9% low on M3,
and 4 to 50% high for resistance on M2 to M6. The fitted values are now set
in ``flow/load.tcl``. Ratios of extracted to estimated values, on r09a's
placement routed globally again:

.. list-table::
   :header-rows: 1

   * - extracted net capacitance
     - nets
     - capacitance, platform RC
     - capacitance, fitted RC
     - two-pin resistance, platform RC
     - two-pin resistance, fitted RC
   * - under 1 fF
     - 21,614
     - 0.67
     - 0.68
     - 0.66
     - 0.76
   * - 1 to 3 fF
     - 3,984
     - 0.82
     - 0.81
     - 0.87
     - 1.00
   * - 3 to 10 fF
     - 2,330
     - 0.95
     - 0.94
     - 0.91
     - 1.00
   * - 10 to 30 fF
     - 811
     - 1.03
     - 1.03
     - 0.97
     - 1.03

Resistance now agrees. Capacitance still depends on size, since the global
route counts short nets from gcell to gcell and cannot know the neighbours of
a long net in a bundle. The layer values don't cure that, and the setup lost
between global route and extraction did not shrink on the tile (-12.8 ps in
r09a, -23.4 ps in r09b, both closed by the ECO's swaps). The top's loss
(r08: -11.7 to -32.7 ps) was not measured again in this run.

Top
---

The top was placed and its tree built with the changes of run r08's list:
the clock mux at the middle of the spine as an AO21x2, repeater chains on its
select and test clock (3 and 4 repeaters over 159 and 161 um), 360 repeaters
on the tiles' long output nets, 15 um leaf clusters, and input ports left to
the hold repair at global route. The core tree's mean arrival came to
457.4 ps and the fabric tree's to 451.1 ps with 19 delay buffers. After the
tree, setup was -2.0 ps and hold +36.1 ps at SS and +13.2 ps at FF.

Global route then stopped. The first route had no overflow (35.2% of
resources used, M3 at 52.4%), the electrical repair with a 20% margin put
542 buffers on 252 nets (269 slew misses on its estimate), and the
incremental route that followed ended with congestion (GRT-0116). It did so
twice, in the stage and in the rerun that the floorplan check asked for, so
the top had no routed database in this run, and its sign-off, flat timing,
macro power at the top and the drop sum failed for want of files
(``runs/excerpts/project_checks_r09.txt``).

The same stage, run again with congestion allowed, showed two overflowed
edges after the incremental route (one vertical on M3 and one on M5, at
35.3% use in all), and a full route of the repaired netlist cleared them in
seven extra iterations (0 overflow, 731,819 um). The incremental route
cannot rip up the routes around the new buffers, while the full route can.
The stage now lets each incremental route leave overflow and routes every net
again after the last repair, and it stops if any overflow remains
(fa817bc). The shift hold repair at global route ends the same way.

.. code-block:: text

   [INFO RSZ-0038] Inserted 542 buffers in 252 nets.
   incremental:  M3 0 / 1 / 1   M5 0 / 1 / 1   Total 0 / 2 / 2
   full route:   Total 3014900 1065731 35.35%  0 / 0 / 0

Checks that ran
---------------

The reset simulation and the BIST fault simulation passed on the frozen RTL.
The tile's floorplan and scan check and its scan shift simulation (10 chains
of 441 and 442 flops) passed on its final database
(``runs/excerpts/tile_scan_sim_r09.txt``). The macro power check failed
because the top had no power report.

.. image:: img/tile_route.png
   :width: 300

The picture (``make image LEVEL=msm_tile``) is the routed tile of run r09b.

In r09c the full route at the end of global route comes after the final
hold repair, and it left the tile's hold at FF at 6.8 ps at global route and
2.5 ps once extracted, against 14.5 and 5.8 ps in r09b. Flat timing reads
hold inside a tile 4 to 6 ps worse than the tile alone, so the hold repair
must move after the full route (then an incremental route of its buffers
only) before the next build. This is not yet changed.

The r09c tile's sign-off then failed on slew at 13 pins, worst 0.340 ns, all
on ``_09665_``, one of the three nets that the ECO had routed again with
double spacing. That net has seven loads, and the wider spacing made its
route longer, so its slew got worse, not better. The ECO's reroute helps a
two-pin net in a bundle (r09b) but is no fix for a net with several loads,
which needs a buffer or a stronger driver, and so a repair that moves cells
and survives the router's pin access (DRT-1231).
