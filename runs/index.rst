Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2, cells and macros)
     - record
   * - r01
     - both
     - synthesis, four lanes
     - \-
     - \-
     - \-
     - \-
     - \-
     - tile 10,828 cells only; top 10,869 cells only
     - r01_first_synthesis.rst
   * - r02a
     - msm_tile
     - placement, four lanes
     - -671.6
     - -324,251
     - not run
     - not run
     - not run
     - 12,152
     - r02_tile_placement.rst
   * - r02b
     - msm_tile
     - placement, three lanes
     - -263.5
     - -79,124
     - not run
     - not run
     - not run
     - \-
     - r02_tile_placement.rst
   * - r02c
     - msm_tile
     - placement
     - -405.1
     - -115,730
     - -11 at FF before the tree
     - not run
     - not run
     - 8,728
     - r02_tile_placement.rst
   * - r02d
     - msm_tile
     - placement with setup repair
     - -5.1
     - -48.7
     - not run
     - not run
     - not run
     - 8,435
     - r02_tile_placement.rst
   * - r03
     - msm_engine
     - trial placement (tile views estimated)
     - -379.0
     - -429,049
     - not run
     - not run
     - not run
     - 71,726 (tiles as macros)
     - r03_top_trial_placement.rst
   * - r04
     - msm_tile
     - GDS and a full sign-off run (commit a1ef94d)
     - +7.8
     - 0
     - +4.4 at FF
     - 0
     - 0 (router and deck)
     - 15,333 die (59% utilization)
     - r04_tile_route.rst
   * - r05
     - msm_engine
     - global route without overflow, then DPL-0036 (commit a1ef94d)
     - -3.3 placed, +0.3 after the tree
     - -14.9 placed, 0 after the tree
     - +6.5 at FF after the tree
     - 0
     - not run
     - 81,640 die (tiles as macros)
     - r05_top_route.rst
   * - r06
     - msm_tile
     - GDS, ECO and a full sign-off run
     - +3.6
     - 0
     - +6.1 at FF
     - 0
     - 0 (router and deck)
     - 15,206 die (60% utilization)
     - r06_tile_rebuild.rst
   * - r07
     - msm_engine
     - GDS, ECO and a full sign-off run (SIGNOFF FAIL, commit 288ceed)
     - -4.7
     - -9.9
     - -197 in shift at SS; +9.6 at FF in func
     - 0
     - 0 (router and deck)
     - 82,896 die (tiles as macros)
     - r07_top_route.rst
   * - r08
     - msm_tile
     - GDS, ECO with a 10 ps margin, full sign-off (SIGNOFF PASS, commit 83c3ccf)
     - +18.7
     - 0
     - +7.6 at FF
     - 0
     - 0 (router and deck)
     - 15,206 die (60% utilization)
     - r08_top_route.rst
   * - r08
     - msm_engine
     - GDS, ECO, full sign-off (SIGNOFF FAIL, commit fcafc5b), flat timing
     - -12.4
     - -39.1
     - -4.8 at FF; -1.3 in shift at SS
     - 0
     - 0 (router and deck)
     - 82,896 die (tiles as macros)
     - r08_top_route.rst
   * - r09a
     - msm_tile
     - GDS, ECO and a full sign-off run from a clean checkout (SIGNOFF FAIL, commit 6da0fa6)
     - +9.4
     - 0
     - +10.0
     - 0
     - 0 (router and deck)
     - 15,206 die (56.0% starting)
     - r09_closure.rst
   * - r09b
     - msm_tile
     - rebuilt with fitted layer RC, ``make signoff`` (SIGNOFF FAIL, commit 53e1cde)
     - +13.4
     - 0
     - +5.5
     - 0
     - 0 (router and deck)
     - 15,206 die (56.0% starting)
     - r09_closure.rst
   * - r09b
     - msm_engine
     - stopped at global route (overflow after the incremental route, commit 53e1cde)
     - -2.0 after the tree
     - -2.0 after the tree
     - +13.2 at FF after the tree
     - 2 edges after repair
     - not run
     - 82,896 die (tiles as macros)
     - r09_closure.rst
   * - r10
     - msm_tile
     - ``make signoff`` in a clean checkout (SIGNOFF FAIL on port skew, commit 710135f)
     - +13.2
     - 0
     - +6.5 at FF
     - 0
     - 0 (router and deck)
     - 15,206 die (55.9% starting)
     - r10_closure.rst
   * - r10
     - msm_engine
     - GDS, ECO and sign-off in the same checkout (SIGNOFF FAIL on slack, commit 534ccf7), flat timing
     - -53.8
     - -121
     - -5.8 in shift at SS; -0.9 in shift at FF
     - 0
     - 0 (router); deck: see the record
     - 82,896 die (tiles as macros)
     - r10_closure.rst
   * - r11
     - msm_tile
     - ``make signoff`` from the clock tree at 457e07e (SIGNOFF PASS)
     - +19.5
     - 0
     - +5.5 at FF
     - 0
     - 0 (router and deck)
     - 15,206 die (55.9% starting)
     - r11_clock_branches.rst
   * - r11
     - msm_engine
     - floorplan to ECO at 1e8cdc8; the ECO's reroute stopped on DRT-1231
     - -88.2 before the ECO
     - -2,909
     - -7.1 at FF
     - 0
     - 0 (router)
     - 82,896 die (tiles as macros)
     - r11_clock_branches.rst
   * - r12
     - msm_tile
     - from global route at 7f8fd25, sign-off at 7f8fd25 (SIGNOFF PASS, identical to r11)
     - +19.5
     - 0
     - +5.5 at FF
     - 0
     - 0 (router and deck)
     - 15,206 die (55.9% starting)
     - r12_global_route.rst
   * - r12
     - msm_engine
     - global route only (stopped: 80 um wire cap at -1,243.9; detours at -1,035.7)
     - -1,035.7 at global route
     - \-
     - \-
     - 0
     - \-
     - 82,896 die (tiles as macros)
     - r12_global_route.rst
   * - r13
     - msm_tile
     - ``make signoff`` at 6908003 from a clean checkout (SIGNOFF PASS)
     - +19.5
     - 0
     - +5.5 at FF
     - 0
     - 0 (router and deck)
     - 15,206 die (55.9% starting)
     - r13_signoff.rst
   * - r13
     - msm_engine
     - ``make signoff`` at 6908003 from a clean checkout (SIGNOFF OPEN on slack, one endpoint)
     - -1.6
     - -1.6
     - +8.6 in shift at FF
     - 0
     - 0 (router and deck)
     - 82,896 die (tiles as macros)
     - r13_signoff.rst
   * - r13b
     - msm_engine
     - ECO stage again at ca2ef86 on r13's routed top, final, GDS and sign-off (SIGNOFF PASS)
     - +9.0
     - 0
     - +8.6 in shift at FF
     - 0
     - 0 (router and deck)
     - 82,896 die (tiles as macros)
     - r13_signoff.rst
   * - r14
     - msm_tile
     - release 1.0: ``make signoff`` at b33e17b from a clean checkout (SIGNOFF PASS, and with ``--release``)
     - +19.5
     - 0
     - +5.5 at FF
     - 0
     - 0 (router and deck)
     - 15,206 die (55.9% starting)
     - r14_release.rst
   * - r14
     - msm_engine
     - release 1.0: ``make signoff`` at b33e17b from a clean checkout (SIGNOFF PASS, and with ``--release``)
     - +9.0
     - 0
     - +8.6 in shift at FF
     - 0
     - 0 (router and deck)
     - 82,896 die (tiles as macros)
     - r14_release.rst
   * - r15
     - msm_tile
     - clock gates, spares and the 1.1 outline, to GDS and sign-off (SIGNOFF PASS, 35.26 mW)
     - +12.1
     - 0
     - +5.5 at FF
     - 0
     - 0 (router and deck)
     - 14,758 die (55.9% starting)
     - r15_gated.rst
   * - r15
     - msm_engine
     - gated, 51 um spine: global route stopped (no convergence); 56 um spine: first global route with no overflow, repairs not finished
     - -6.9 at the clock tree
     - -19.8 at the clock tree
     - +12.8 at FF at the clock tree
     - 0 on the 56 um spine
     - not run
     - 80,830 die (tiles as macros)
     - r15_gated.rst
   * - r16
     - msm_engine
     - gates spread by branch load and port register balance; stopped in global route after the second full route (link inputs' hold buffers crowd the spine's north end)
     - -1,597.3 at global route
     - -182,660.5 at global route
     - +15.0 at global route before the second full route
     - 0 after 48 extra iterations
     - not run
     - 80,830 die (tiles as macros)
     - r16_top_tree.rst
   * - r16b
     - msm_engine
     - r16's placement with SLVT receive taps: global route (807 hold buffers, no overflow)
     - -9.6 at global route
     - -11.3 at global route
     - +14.5 at FF at global route
     - 0
     - not run
     - 80,830 die (tiles as macros)
     - r16_top_tree.rst
   * - r17
     - msm_tile
     - unit enables, clean clone at 14ef45e: stopped in detailed route (1,286 balance buffers, hold not repaired at global route)
     - -8.1 at global route
     - -56.7 at global route
     - -67.9 at SS at global route
     - 0
     - not run
     - 14,758 die (55.9% starting)
     - r17_tile_unit_enables.rst
   * - r18
     - msm_tile
     - port and BUSY repairs, unit enables, gates as sinks: to GDS and sign-off (SIGNOFF PASS, 30.53 mW)
     - +15.0
     - 0
     - +2.3 at FF
     - 0
     - 0 (router and deck)
     - 14,758 die (56.0% starting)
     - r18_repairs.rst
   * - r18
     - msm_engine
     - port and BUSY repairs, unit enables, gates as sinks, tiles balanced on their insertion delay: stopped in global route before its full route (detours)
     - -1,637 at global route
     - -141,545 at global route
     - +16.1 at the clock tree
     - 0
     - not run
     - 80,830 die
     - r18_repairs.rst
   * - r19
     - msm_engine
     - r18's tree; repair before the first route, the top's own track shares: routed clean; ECO's timing repair failed (145 router violations); the swapped layout finished and signed off to read its figures (SIGNOFF FAIL on its known misses)
     - -22.0
     - -130.6
     - -14.7 at FF (-21.7 in shift)
     - 0
     - 0 (router and deck)
     - 80,830 die
     - r19_top.rst
   * - r20
     - msm_tile
     - r18's tile rebuilt from synthesis: the same netlist, views and GDS geometry; sign-off again (SIGNOFF PASS, 30.53 mW)
     - +15.0
     - 0
     - +2.3 at FF
     - 0
     - 0 (router and deck)
     - 14,758 die (56.0% starting)
     - r20_top.rst
   * - r20
     - msm_engine
     - r19's routed top: ECO with two repair rounds on extracted parasitics, routed clean; SIGNOFF FAIL on setup and one slew (both pending), hold and clocks met
     - -20.6
     - -110.8
     - +5.1 at FF in every mode
     - 0
     - 0 (router and deck)
     - 80,830 die
     - r20_top.rst
   * - r21
     - msm_engine
     - r19's routed top: ECO with swaps kept in place, registers and clock gates to SL, no sizes (a faulty length test holds every cell), one round, routed clean; SIGNOFF PASS (29 checks, 144.23 mW)
     - +6.1
     - 0
     - +5.1 at FF in every mode
     - 0
     - 0 (router and deck)
     - 80,830 die
     - r21_top.rst
   * - r22
     - msm_engine
     - the hand-off's SDC with the case analysis of the constraints read flat (13,236 registers had no clock in shift); r21's ECO repeated with one threshold swap that flat timing asked for; SIGNOFF PASS (29 checks, 144.23 mW)
     - +6.1
     - 0
     - +5.1 at FF in func and bist, +4.4 in shift
     - 0
     - 0 (router and deck)
     - 80,830 die
     - r22_handoff.rst
