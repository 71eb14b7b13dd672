r04: tile to GDS and its first sign-off run
===========================================

The tile was taken from placement through the clock tree, global and
detailed route and finishing to GDS at commit a1ef94d, with eight threads.
Its views for the top were written from the routed tile, one corner a
session. ``signoff run signoff/msm_tile.toml`` then ran every check on it.
The excerpts are in ``runs/excerpts/tile_signoff_r04.txt``,
``tile_floorplan_check_r04.txt``, ``tile_scan_sim_r04.txt`` and
``tile_macro_power_r04.txt``.

.. code-block:: text

   M2   183449   69798   38.05%   0 / 0 / 0
   M3   351366  156806   44.63%   0 / 0 / 0
   Total 1399735 379467  27.11%   0 / 0 / 0
   router violations: 0
   Design area 8779 um^2 59% utilization.
   u_access.bank_wdata[162]_reg/D   7.9   slack (MET)
   SIGNOFF FAIL msm_tile (not signed off): 22 passed; failed: mutants,
     gatesim, rtl, ir, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - placement (r02d)
     - routed (r04), sign-off's own figures
   * - setup WNS at SS
     - -5.1 ps
     - +7.8 ps
   * - hold WNS at FF
     - not run
     - +4.4 ps
   * - global-route overflow
     - not run
     - 0
   * - DRC (router and deck)
     - not run
     - 0 and 0
   * - cells (synthesized / placed with buffers)
     - 26,392 / 28,179
     - 26,874 / 29,598
   * - utilization (cells and macros over the core)
     - 55.9% from the scan netlist
     - 59%
   * - power on the workload
     - not run
     - 37.5 mW, every bank at least 3.17 mW

Sign-off passes timing in all three modes at every corner, the clocks,
routing, DRC, LVS (metal traced to the cells' pins, since ASAP7 has no LVS
deck), equivalence with the synthesized netlist, crossings and coverage. The
project's own checks pass on the routed tile: the floorplan and scan check
(every flop on one of ten chains of 442 and 443 flops, SLVT at 20.8%), the
scan shift simulation through every chain of the final netlist, and the
macro power check.

What failed, and the cause:

- ``electrical``: ten pins over the 320 ps slew limit at SS (worst 351 ps on
  a port register's data input). The global-route repair works on estimated
  parasitics, and the extracted slews came out higher on long nets into the
  port registers. For the next build that repair keeps a 20% slew and
  capacitance margin, and the clock tree's leaves are clustered within 20 um.
- ``ir``: 0.59% on VDD and 0.91% on VSS against the tile's 0.5%, worst
  under a clock buffer. The M1 and M2 rails carry the cells' current to M5
  straps 5.4 um apart. The next build halves that pitch.
- ``rtl``: 27 of 4,478 registers and 420 macro inputs are not matched to the
  RTL, while equivalence with the synthesized netlist passes. Synthesis had
  folded the register in front of each lane's slot table into a ROM read
  port and put an unnamed data register behind it, and had merged the BIST
  engine's address, data and expect registers, which have no reset and only
  agree after the first BIST operation. For the next build synthesis keeps
  registers where the RTL has them (``synth -nordff``), and the BIST engine
  holds the address and the pattern bits once. A scratch run of the check on
  the floorplanned tile then passed.
- ``gatesim``: every run fails from the all-ones start only, on an assertion
  of the top's RTL that is gated by the registered core reset. At the first
  clock edge that register still holds its power-up one, so the assertion
  sees power-up contents. Checking on the falling edge did not help, since
  the all-ones start also gives a falling clock edge at time 0. For the next
  build each assertion also waits for a flag that starts at 0 and only a
  reset sets. The tile's gatesim then passed on these netlists (24 of 24).
- ``mutants``: the tile's own draw catches 24 of 30 (80%, bar 85%). The
  survivors are in the BIST engine's fail capture, the stream and pass
  controllers' done flags and a bank hit.
- ``record``: there is no row for the tile in ``runs/signoff.csv`` yet.

Not run on this tile: flat timing (it needs the routed top).
