r14: release 1.0, make signoff and make handoff from a clean checkout at b33e17b
===============================================================================

Run r14 is the release run of 1.0. It is ``make signoff`` and then ``make
handoff`` at commit b33e17b, in a clean clone with an empty build folder,
placed beside the lock folder so that the sign-off's lock check could
compare the limits. Both levels were built from committed files only, and
then ``signoff run --release`` was run on both levels on that build.

Both levels gave SIGNOFF PASS in the run's own sign-off, and again with
``--release``. Every project check that ``make signoff`` runs passed, and
``make signoff`` ended with exit status 0.

Timeline
--------

All times are from the build folder's file dates and the run's logs.

.. list-table:: Run r14, from an empty build folder
   :header-rows: 1

   * - step
     - finished after (h:min)
     - note
   * - both levels synthesised
     - 0:02
     - top and tile side by side
   * - tile GDS and views
     - 0:30
     - tile sign-off starts beside the top's flow
   * - top clock tree
     - 0:46
     - floorplan started at 0:31
   * - top global route
     - 1:50
     - two full routes on detours, no overflow, as in r13
   * - top detailed route
     - 2:20
     - no violation
   * - top ECO and GDS
     - 2:42
     - 
   * - top sign-off
     - 3:05
     - SIGNOFF PASS, 23 minutes
   * - project checks, ``make signoff`` ends
     - 3:40
     - exit status 0
   * - ``make handoff``
     - 3:58
     - 18 minutes
   * - ``signoff run --release``, both levels
     - 4:07
     - tile beside the project checks, top beside the hand-off

Top flow
--------

The top's stages gave the figures of r13 and r13b. The global route again
took two full routes on detours and ended with setup +0.1 ps and hold
+29.3 ps at SS and +10.0 ps at FF. Detailed route left no violation.
Extraction read -15.2 ps before the ECO. The ECO's threshold swaps and the
hold-buffer swap of commit ca2ef86 closed it, as in r13b.

::

  5_1_grt: setup wns 0.1 tns 0.0, hold slow 29.3 fast 10.0 (ps)
  5_3_eco_before: setup wns -15.2 tns -158.8, hold slow 38.0 fast 10.7 (ps)
  eco round 0: 141 failing endpoints, 345 cells swapped
  eco hold buffers: 1 swapped on failing setup paths, 0 kept for hold
  eco router violations: 0
  5_3_eco: setup wns 8.6 tns 0.0, hold slow 38.0 fast 10.7 (ps)

The final netlists and DEF of both levels are byte for byte those of run
r13b (tile from r13, top from r13b's ECO), and the top's SPEF differs only
in its date line. So the flow repeats exactly at its pinned thread counts,
and the figures measured on r13b's databases hold for r14.

Sign-off
--------

.. list-table:: Sign-off of run r14
   :header-rows: 1

   * - level
     - verdict
     - setup at SS (ps)
     - hold (ps)
     - excerpt
   * - msm_tile
     - SIGNOFF PASS, 28 checks (29 with ``--release``)
     - +19.5
     - +5.5 at FF
     - ``runs/excerpts/tile_signoff_r14.txt``
   * - msm_engine
     - SIGNOFF PASS, 29 checks (30 with ``--release``)
     - +9.0
     - +8.6 in shift at FF
     - ``runs/excerpts/top_signoff_r14.txt``

The lock check passed at both levels, and ``signoff/pending`` is empty. The
run's own sign-off used ``--record``, so its record check reads not
applicable. It wrote the figures of r13b into ``runs/signoff.csv``
unchanged, and the release runs compared them and passed (18 and 20
items). The release runs are in ``runs/excerpts/release_r14.txt``.

Project checks
--------------

``runs/excerpts/project_checks_r14.txt`` holds the project's checks as
printed, and all of them passed:

- Floorplan and scan check at both levels: tile 10 chains of 441 to 442
  flops, top 16 of 512 to 513, starting utilisation 55.9% of the core from
  the scan netlist.
- SLVT share: 11.6% of the tile's cells, 10.2% of the top's, and 11.1% of
  the assembled engine's 177,168.
- Scan shift on the final netlists: every chain at both levels, and all 56
  chains through the assembled netlists.
- Reset simulation: PASS.
- BIST with planted cells on the RTL (clean and five planted cells).
- Flat timing in six runs: setup +9.0 ps at SS in func and bist, hold
  +5.5 ps at FF inside the tile, and no slew or capacitance miss
  (``runs/excerpts/flat_timing_r14.txt``).
- Macro power: 3.159 to 3.185 mW. This is an estimate, since the SRAM view
  is typical only.
- Drop sum: VDD 0.15% + 1.04% = 1.20%, VSS 0.15% + 0.88% = 1.03%, against
  2.5%.
- BIST on the assembled final netlists: 26 of 26 macros pass in 5,129
  cycles (4.56 us at 1.125 GHz). A stuck cell in tile 1 bank 4 and one in
  staging bank 0 are each reported at macro, address and bit.
- Bank-pin probes on the final netlists: 12 runs, lane capture one edge
  after the bank read, halo words in at most 5 cycles against 6.

Hand-off
--------

``make handoff`` built ``build/handoff`` in 18 minutes
(``runs/excerpts/handoff_r14.txt``). The layout check of the merged GDS
found no failure. The manifest lists 20 files with their stage, source and
corner, and the commit b33e17b. The typical SPEF of each level is the slow
extraction, since the kit has one set of RC rules.

Not run or not closed
---------------------

- ``make budget-use`` and ``make engine-image`` ran in the clone after the
  hand-off, outside ``make signoff``.
- The weaknesses listed in the README stay open. They are the link inputs'
  hold buffers from the clock tree's OCV, the ECO's fixed 20 ps shift
  margin, the reset and scan input budgets of the tile, the halo words
  paired by value, and the tile's mutant score at its bar.
