r05: top placement and route on a 52 um spine
==============================================

The top was taken through synthesis, floorplan, power grid, placement with
scan and repair, the clock tree and global route at commit a1ef94d, with
the tiles read from the views of the routed tile of run r04. The trial of
run r03 had two problems that this run answers.

- Placement repair stopped with RSZ-0025, because the resizer counts the
  four tiles as placed area and the fixed cap of 80% sat below the top's
  own 88%. The cap is now a setting per level (tile 85%, top 98%).
- The spine's cells filled 83% of the free rows in a 44 um spine, which left
  no room for the tree, repair buffers and routing. At 52 um they fill 68%,
  and the die grows from 253 to 260 um.

The station's crossbar now selects from registered one-hot routes, and the
frame counter no longer hangs on ``grid_out_ready``, which took the placed
WNS from -379 ps (r03) to a few picoseconds.

.. code-block:: text

   [INFO GPL-0019] Utilization:                    68.196 %
   wns max -3.3
   tns max -14.9
   u_station.wr1_data_n[243]_reg/D   817.72  821.03  -3.31 (VIOLATED)
   4_cts: setup wns 0.3 tns 0.0, hold slow 10.8 fast 6.5 (ps)
   M3   641036   399070   62.25%   0 / 0 / 0
   M5   526937   288488   54.75%   0 / 0 / 0
   Total 2761646 1204900  43.63%   0 / 0 / 0
   [INFO GRT-0303] Global routing runtime = 00:30:25

.. list-table::
   :header-rows: 1

   * - figure
     - r03 (44 um spine, trial)
     - r05 (52 um spine)
   * - placed setup WNS / TNS at SS
     - -379 ps / -429 ns
     - -3.3 ps / -14.9 ps
   * - after the clock tree, setup / hold SS / hold FF
     - not run
     - +0.3 / +10.8 / +6.5 ps
   * - global-route overflow
     - not run
     - 0 after 36 extra iterations
   * - spine utilisation at global placement
     - 83%
     - 68%
   * - top scan chains
     - 8 x 1,020 (over the limit)
     - 16 x 514 to 515

The 30 tile inputs and AHB bits that are driven by tie cells (command
fields that the program never sets, two reserved read-data bits) are listed
in the placement stage's report instead of stopping it, while any other
unconstrained endpoint still stops the stage.

Global route needed 36 of its 50 extra iterations (30 minutes), with M3 the
fullest layer at 62%. The spine carries every tile port, link and stream, so
a narrower spine is not an option without fewer station paths.

The stage then failed. After the electrical repair on the routed estimates,
detailed placement could not place four of the new wire-repair buffers:

.. code-block:: text

   Diamond Move Failure:              4
   [INFO DPL-0034] Detailed placement failed on the following 4 instances:
   [INFO DPL-0035]  wire17096
   [ERROR DPL-0036] Detailed placement failed.

The top has rows only in the spine, and the resizer puts a wire buffer on the
straight line of a long net, which can lie over a tile. The placement stage
allows a displacement of 60 um for that reason, while the later stages use
the placer's default of 500 sites (27 um), which doesn't reach the spine from
the middle of a 101 um tile. The next run needs the same allowance after
every repair, or a repair that keeps its buffers off the tiles. Incremental
global route after the repair also took over half an hour, so the top's
detailed route, GDS and sign-off run were not reached.
