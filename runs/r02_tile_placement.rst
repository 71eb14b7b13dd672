r02: tile placement at the real clock
=====================================

The tile was taken through synthesis, scan flop swap, floorplan, macro and
pin placement, power grid, global placement, chain stitching and electrical
repair at 888.9 ps, four times as its RTL changed. Timing is at SS with
placement parasitics, an ideal clock, 27 ps of uncertainty and 5% derates.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - synthesized cells
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - r02a
     - four lanes, 16:11 UTC
     - 53,079
     - -671.6
     - -324,251
     - stream state through 18 gates into a bank address pin
   * - r02b
     - three lanes, 16:50 UTC
     - 42,836
     - -263.5
     - -79,124
     - lane tap register fanning out to the window select
   * - r02c
     - lane and window rework, 17:27 UTC
     - 28,079
     - -405.1
     - -115,730
     - lane read-address logic, no setup repair in the flow
   * - r02d
     - 19:42 UTC, setup repair added
     - 26,392
     - -5.1
     - -48.7
     - write-data select into the bank write registers

Cause and fix
-------------

- r02a: macro inputs were computed combinationally from controller state.
  From r02b on, the bank access unit registers each bank's ce, we, address
  and write data, so only the collar's 2:1 multiplexer sits before a macro.
- r02b and r02c: the lanes' operand selection and read-address logic were
  the long paths. The lanes and the conv controller were reworked for area
  and logic depth between these runs, which also took the tile from 42,836
  to 26,392 cells.
- r02d: the placement stage now runs setup repair after electrical repair.
  The remaining misses are a few picoseconds on the write-data select, well
  inside the 44 ps (5% of the period) that placement may leave.

The r02d database also passes the project's floorplan check (excerpt in
``excerpts/tile_floorplan_check.txt``): 56.0% starting utilisation from the
scan netlist, a 101.03 x 150.66 um core, every pin on the east edge in mirror
order, outer bank column MY and inner column R0 around a 20 um channel, ten
chains of 442 to 443 flops, and 22.6% SLVT cells. ``signoff run --early`` on
it passes the tap, sdc, constrained and exceptions checks in all three modes.

Not run: clock tree, hold repair (the macros need 50 ps of hold at every
corner), routing and any later stage.

.. code-block:: text

   wns max -5.1
   tns max -48.7
     Sequential cell                        4428    1614.01
     Multi-Input combinational cell        17685    2133.20
     Total                                 28179    8434.54
   u_access.bank_wdata[166]_reg/D (SDFHx1_ASAP7_75t_L)  838.16  843.22   -5.06 (VIOLATED)
