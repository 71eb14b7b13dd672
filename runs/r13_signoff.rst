r13: make signoff from a clean checkout at 6908003
=================================================

Run r13 is ``make signoff`` at commit 6908003, in a clean clone with an
empty build folder, on a new machine. Both levels were built from committed
files only. The tile reached GDS and its views in 33 minutes and the top in
2 hours 33 minutes more (floorplan to GDS), 3 hours 6 minutes in all. The
tile's sign-off gave SIGNOFF PASS with r11's figures. The top's gave SIGNOFF
OPEN with one check open, slack, where a single link input path misses
setup by 1.6 ps at SS. The lock check reads not applicable in such a clone,
since no lock folder stands beside it.

Top flow
--------

The global route followed the changes of run r12 and gave none of r11's
losses. There was no overflow after any incremental route. The incremental
router's detours (3 nets after the electrical repair, 5 after the setup
repair) sent the stage to a full route, as intended, and the two hold
buffers' nets that detoured after the hold repair sent it to a second one.
The stage ended with setup +0.1 ps and hold +29.3 ps at SS and +10.0 ps at
FF, so the second hold pass was not needed.

::

  detours design: 3 nets routed over three times their span
  detours setup: 5 nets routed over three times their span
  global route: routing every net again (FULL_ROUTE unset, overflow after: design, setup)
  [INFO RSZ-0046] Found 918 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 223 hold buffers.
  detours hold: 2 nets routed over three times their span
  global route: overflow left by hold, routing every net again
  global route: hold after the hold buffers' route 29.3 ps slow, 10.0 ps fast
  5_1_grt: setup wns 0.1 tns 0.0, hold slow 29.3 fast 10.0 (ps)
  shift hold before: worst slow 29.3 fast 0.6 ps, 0 endpoints below 0
  shift hold after: worst slow 29.3 fast 15.0 ps, 0 endpoints below 0

Detailed route took 32 minutes at 14 threads and left no violation.
Extraction read setup at -15.2 ps (TNS -158.8 ps), against -88.2 ps in r11
after a global route at -11.6 ps, so the top's own layer RC took the gap
between the global route and extraction from 77 ps to 15 ps. The ECO's
threshold swaps (349 cells in four rounds) brought it to -1.3 ps. Its
reroute with double spacing took two nets over the slew limit and needed
no retry after DRT-1231.

.. list-table:: Top, by stage
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold SS / FF (ps)
     - note
   * - clock tree
     - +0.9
     - +23.3 / +13.3
     - 1,644 hold buffers, input ports left to global route
   * - global route
     - +0.1
     - +29.3 / +10.0
     - two full routes, no overflow
   * - extracted, before the ECO
     - -15.2
     - +38.0 / +10.7
     - TNS -158.8
   * - ECO and final
     - -1.6
     - +38.0 / +10.7
     - one endpoint
   * - sign-off
     - -1.6 (func and bist, SS)
     - +8.6 (shift, FF)
     - 1 of 17,634 endpoints

The open path
-------------

The one failing endpoint is ``link_zp_rx_data[4]`` into
``u_station.g_link[5].u_link.head_data[4]_reg``, which reads the port through
its input buffer and seven hold buffers (312 ps at SS). The path had 71.5 ps
of hold slack at FF under the functional constraints and 64.2 ps under the
shift ones, so the hold repairs put in far more delay than its hold needs.
The buffers carry names from three ranges, so most likely more than one repair pass
added to them. Each pass starts from a large need, because a port budget
counts from the reference register's clock and a port path carries the
whole tree's OCV with no common-path credit: 491.4 ps late at the reference
against 451.1 ps early at the capture register (SS) in setup, and the same
gap the other way in hold.

::

  Startpoint: link_zp_rx_data[4] (input port clocked by core_clk)
  Endpoint: u_station.g_link[5].u_link.head_data[4]_reg
                        491.4  491.4   clock network delay (propagated)
                        480.0  971.4 ^ input external delay
       1    4.9   42.7   40.6 1097.1 ^ hold18783/Y (BUFx2_ASAP7_75t_R)
       1    4.8   42.0   53.0 1150.1 ^ hold20321/Y (BUFx2_ASAP7_75t_R)
                        451.1 1340.0   clock network delay (propagated)
                              -1.3   slack (VIOLATED)

The ECO now also takes a hold buffer on a failing setup path to the fastest
flavour, when it drives one pin and its endpoint keeps at least 35 ps of
hold at SS and FF afterwards (the margin and 20 ps for the shift mode,
which reads link inputs up to 7 ps lower at FF and 17 ps at SS). The cells
keep their footprint, so no wire moves.

Project checks
--------------

``make signoff`` went on to the project's checks
(``runs/excerpts/project_checks_r13.txt``), and all but flat timing passed:
the floorplan and scan check and the scan shift simulation at both levels
(tile 10 chains of 441 to 442 flops, top 16 of 512 to 513, 56 chains
through the assembled netlists), the reset simulation, BIST with planted
cells on the RTL and on the assembled final netlists (5,129 cycles, every
macro passing, both planted cells reported at their macro, address and bit),
macro power (3.159 to 3.185 mW) and the drop sum (VDD 0.15% + 1.04% =
1.20%, VSS 0.15% + 0.88% = 1.03%). SLVT cells are 11.6% of the tile, 10.2%
of the top and 11.1% of the assembled engine's 177,168 cells. Flat timing
read the same -1.6 ps setup at SS in func and bist as the top's own
sign-off, hold +5.5 ps at FF inside the tile and no slew or capacitance
miss, so it failed on that one path only.

Run r13b: the ECO again at ca2ef86
----------------------------------

The top's ECO stage ran again with the hold-buffer swap (commit ca2ef86) on
r13's routed database, outside make, so that the tile kept r13's build.
Nothing before the ECO changed between 6908003 and ca2ef86. The swaps were
those of r13, and then one hold buffer on the open path took the SLVT
flavour, with no buffer swapped back for hold.

::

  eco hold buffers: 1 swapped on failing setup paths, 0 kept for hold
  5_3_eco: setup wns 8.6 tns 0.0, hold slow 38.0 fast 10.7 (ps)
  6_final: setup wns 9.0 tns 0.0, hold slow 38.0 fast 10.7 (ps)

The top's sign-off on that layout (``runs/excerpts/top_signoff_r13b.txt``),
with r13's tile run beside it, gave SIGNOFF PASS with 28 checks: setup
+9.0 ps at SS, hold +8.6 ps at FF in shift, drop 1.04% on VDD and 0.88% on
VSS, port skew 25.3 ps at SS against 44.4. A first run had failed on
levels and record only because the tile's sign-off run was not in its
build folder, and on slack only for the pending row, which nothing failed
any more. The project's checks, run by their scripts since make would have
rebuilt the tile's ECO (its stamp hashes the changed script), all passed:
the floorplan and scan check and scan shift of the top, flat timing in six
runs (``runs/excerpts/flat_timing_r13b.txt``: setup +9.0 ps, hold +5.5 ps
inside the tile, no slew or capacitance miss), the bank-pin probes on the
final netlists (12 runs), BIST on the final netlists (every macro passes in
5,129 cycles, and both planted cells are reported at macro, address and
bit), macro power and the drop sum (1.20% and 1.03%).

.. list-table:: Top, r13 against r13b
   :header-rows: 1

   * - figure
     - r13 (6908003)
     - r13b (ECO at ca2ef86)
   * - sign-off
     - SIGNOFF OPEN (slack)
     - SIGNOFF PASS
   * - setup at SS
     - -1.6 ps, 1 endpoint
     - +9.0 ps
   * - hold
     - +8.6 ps (shift, FF)
     - +8.6 ps (shift, FF)
   * - flat timing
     - fails on the same path
     - passes

Not run or not closed
---------------------

- The top is not signed off at 6908003 (slack, above). r13b is signed off,
  but it is not one ``make signoff`` of one commit: that run at the current
  commit is still to be made.
- The bank-pin probes on the final netlists were added after 6908003, and
  ``make signoff`` at that commit does not run them. They ran on r13b.
- ``make handoff`` ran on r13's layouts in its clone after ``make signoff``
  (20 minutes, ``runs/excerpts/handoff_r13.txt``), not on r13b's.
- The shift mode's extra hold need on link inputs is covered in the ECO by
  a fixed 20 ps above the margin, read off r13, not by loading the shift
  constraints.
