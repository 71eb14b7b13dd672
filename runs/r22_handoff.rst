r22: the engine's hand-off constraints read flat, and one threshold swap
=========================================================================

Run r22 mends the engine's constraints and hand-off so that the SDC that
chip integration reads flat times every register, takes the top through its
ECO stage again with one threshold swap that flat timing then asked for, and
signs the top off again. The tile is r20's (r18's layout), unchanged.

The fault
---------

The engine's shift constraints held at 1 the SE pin of every scan flop and
the ``scan_en`` pin of every ``msm_tile`` instance. Where the tile is a block
(sign-off, the flow, the hand-off's writing session) that is right. The
hand-off target wrote the engine's SDC on that view, so it held
``u_tile0/scan_en`` to ``u_tile3/scan_en`` and named no pin inside a tile.
Read flat, as the integration notes direct, each of those is a hierarchical
pin whose net reaches the test enable of every clock gate in its tile; the
timer then passes no clock through the gates. Read with the flat timing of
this run, that SDC left 13,236 of the 26,024 registers without a clock in
shift at SS and at FF, the 3,309 gated registers of each tile
(``runs/excerpts/handoff_flat_r22.txt``). The project's flat timing had read
the constraints itself and freed the tiles' pins, so it passed where the
hand-off did not. The bist constraints held only the top's BIST-active
register, so read flat the tiles' collars were left free, which times both
sides of their muxes rather than the bist side only.

Changes
-------

- ``constraints/msm_engine_shift.sdc`` holds a tile's ``scan_en`` pin only
  where the tile is a leaf cell, and the SE pin of every scan flop found
  hierarchically, the tiles' included when they are read flat.
  ``constraints/msm_engine_bist.sdc`` holds every ``*bist_active_reg/QN``
  found hierarchically.
- With the tiles as blocks, ``write_sdc`` of the shift constraints before and
  after the change gives the same text on the database of every stage that
  reads them (``3_place``, ``4_cts``, ``5_1_grt``, ``5_2_route`` and
  ``6_final``), and so do the bist constraints on ``6_final``. The clock tree,
  global route and ECO stages, whose stamps hash the shift constraints, were
  therefore not run again for the change; their stamps were renewed in the
  build after that comparison. A rebuild from the committed files runs them
  again.
- The hand-off's engine SDC is the one written and read back with the tiles
  as blocks, as before, with its case analysis taken from the mode's
  constraints read flat (``flow/handoff_sdc_flat.tcl``). Its port budgets stay
  the block session's. The target reads the result back flat and stops
  unless it gives the same SDC and every constraint matches.
- ``make flat-timing`` reads ``build/handoff/msm_engine_MODE.sdc`` with
  nothing added or removed. Its count of unclocked registers is the check
  that fails before the mend (13,236) and passes after it (0). ``flat-timing-unclocked-bad`` has a second case,
  ``tests/cases/flat_timing_tile_pins_bad.sdc``, which holds the tiles' pins
  as the hand-off did.

The target's read-back comparison failed in development on the block SDC's
derates of the banks, written once for each corner loaded, which the merge
now writes once; its test for a constraint that matches nothing fires on
``sta``'s warning for a missing pin (tried on a one-cell netlist).

A first version wrote the whole SDC flat, budgets included. Its reference
registers differed from the block session's (``tx_data_n[0]_reg`` of link 3
for ``entry_data[69]_reg`` in shift, a fab-clock register 3.1 ps from the
block's choice in bist), since the tile pins load the top's tree a little
differently, so the budgets are taken from the block session instead. A
session with the three corners loaded in ``sta`` also read -125.8 ps of hold
at SS on a fab-to-core crossing whose launch clock took FF-like cell delays;
the flat passes therefore load one corner and time nothing, and flat timing
loads one corner a session.

The swap
--------

Flat timing on the mended hand-off failed setup by 0.1 ps at SS in func and
bist, on ``scan_in[30]`` into ``u_tile1/u_conv.g_lane[0].u_lane.out_left[0]_reg/SI``,
the first flop of one of ``u_tile1``'s scan chains. Run r21's flat timing had
read +0.2 ps there, with budgets counted from a register chosen flat whose
clock arrives about 0.3 ps later than the hand-off's reference. The path is
the top's input buffer, two wire buffers (``wire13278`` BUFx12f at RVT,
81.4 ps, and ``wire13277`` BUFx16f at RVT, 66.4 ps) and the tile's hold
buffers. A trial in the flat session put ``wire13278`` at LVT: +19.9 ps
there, hold at FF on the endpoint from 176.9 to 170.8 ps, and no worse
slack anywhere.

``flow/eco_swap.tcl`` applies the swaps that ``ECO_SWAPS`` names at the end
of the top's ECO stage, on the repaired database, in place (same footprint,
pins and wires), and stops if an instance is missing or is another cell.
The ECO stage was run again from r19's routed database with commit f3d5708,
at 14 threads, in 48 minutes: every step reported as in r21 (threshold
swaps, round 1's repair, the DRT-1231 restart, round 2 finding nothing),
and the final DEF and netlist differ from r21's only in ``wire13278``'s
cell (``runs/excerpts/top_eco_r22.txt``).

Sign-off
--------

``signoff run signoff/msm_engine.toml -j 10 --record`` on the result, with
the mended constraints, gave SIGNOFF PASS with 29 checks and r21's figures
(``runs/excerpts/top_signoff_r22.txt``): setup +6.1 ps at SS, hold +5.1 ps at
FF in func and bist and +4.4 ps in shift, 144.23 mW against 175 mW, IR drop
0.92% on VDD and 1.03% on VSS, DRC and LVS clean. The swapped buffer sits on
a path into a tile's port, which sign-off times against the tile's view and
which was not the worst there. The tile's sign-off is r20's, unchanged. The
layout picture of r22 is r21's byte for byte (``runs/img/top_route_r21.png``),
since a change of threshold flavour doesn't show in it.

Project checks
--------------

On r22's final databases and netlists, with r20's tile
(``runs/excerpts/project_checks_r22.txt``):

- Flat timing with the hand-off's SDC passes in every mode at both corners
  (``runs/excerpts/flat_timing_r22.txt``): setup +6.1 ps at SS (``scan_in[28]``
  into ``u_tile1``; the swapped path now leaves +19.9 ps), hold +5.1 ps at FF
  in func and bist and +4.1 ps in shift, every register clocked, no slew or
  capacitance miss. Its bad cases fail: 19,503 registers unclocked with
  ``scan_en`` held on the port, 13,236 with the tiles' pins held, and the
  500 ps clock misses setup.
- ``make check-final scan-sim mode-clocks LEVEL=msm_engine`` passes (SLVT
  8.7% of the top's cells, 14.8% of the assembled engine's), as do macro
  power, the drop sum (1.07% on VDD, 1.18% on VSS), the BIST simulation on
  the assembled netlists with its bad case failing, and the bank-pin probes.
- ``make handoff`` builds the folder with its manifest
  (``runs/excerpts/handoff_r22.txt``). The engine's SDCs hold 2, 25,999 and
  31 pins and ports by case analysis in func, shift and bist, against 2,
  8,259 and 3 with the tiles as blocks.

Left as they were
-----------------

- The tile port budget use fails as in r21 (``runs/excerpts/budget_use_r22.txt``,
  the same figures but the scan inputs at 707.0 ps for 706.7) and stays in
  ``signoff/pending``.
- The size step's length test of ``flow/eco_repair.tcl`` is still faulty
  (README), since the ECO was run again with its inputs as they were.
- The hand-off's reference registers come from a session with three corners
  loaded in OpenROAD, as before this run; the mixing of corners seen in
  ``sta`` was not looked for there.
