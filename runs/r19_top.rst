r19: the top routed and signed off on run r18's clock tree
=========================================================

Run r19 takes the top (``msm_engine``) of run r18 from its clock tree
database on, in the working checkout at 14 threads, with the tile of r18
(its final database, GDS and views, unchanged). Run r18 had stopped the top
in its global route with setup at -1.64 ns on nets that the router had sent
round a crowded region. r19 finds the cause of those detours, changes the
global route and the ECO, and takes the top to GDS and sign-off.

The stage stamps hash the scripts that changed here (``flow/global_route.tcl``
and ``flow/eco.tcl``), which the tile's stages read as well. Their changes
act only where the tile's run took another path (an overflow or detour in a
global route, a failing path after the swaps, ``PRE_ROUTE_REPAIR`` and
``ECO_ELECTRICAL``, which the tile does not set), so the tile's stamps for
those two stages were renewed by hand and its databases kept. A clean build
of the final commit runs the same tile steps; that was reasoned from the
tile's logs, not rebuilt.

Global route
------------

The first global route of r18's tree database needed 33 extra iterations
(15 minutes) and left 156 nets on detours of up to 4.5 times their span. A
probe with no extra iteration (``runs/excerpts/top_grt_probe_r19.txt``)
showed where: of 2,728 overflowed edges at the start, nearly all lay at
x = 130 to 160 um, y = 180 to 200 um, north of the upper staging bank, on M3,
M5 and M7, and the nets named there were mostly the staging banks' read
data, which run north past the upper bank to the logic that takes them. On
the same route, before any repair, setup was -57.0 ps: the detours, not the
logic, had cost the 1.2 ns.

Two changes followed:

- The clock tree stage adds gate copies, balance and hold buffers and runs no
  electrical repair after them, so the top now repairs on placement
  estimates before its first route (``PRE_ROUTE_REPAIR``, 879 buffers on 424
  nets). An incremental route that leaves an overflow or a detour is now
  followed at once by a full route, before any repair reads it.
- The top holds back less of each layer from the global router than the tile
  (``msm_engine.LAYER_ADJUSTMENTS``: M3 0.15, M4 and M6 0.15, M5 and M7 0.1,
  against 0.3 and 0.25). With M3 0.25 and M5 and M7 0.15 the first route
  had no detour, but the hold buffers' route overflowed and the full route
  after it took 36 extra iterations and left setup at -1.08 ns; that attempt
  was stopped. With the shares taken, the first route took 2 extra
  iterations, 704,732 um against 818,233 um.

The stage then ran as follows (``runs/excerpts/top_grt_r19.txt``)::

  detours route: 0 nets routed over three times their span
  [INFO RSZ-0094] Found 306 endpoints with setup violations.
  [INFO RSZ-0046] Found 1419 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 4665 hold buffers.
  detours hold: 41 nets routed over three times their span
  global route: overflow left by hold, routing every net again
  detours final: 16 nets routed over three times their span
  5_1_grt: setup wns -6.4 tns -21.9, hold slow 18.8 fast 13.8 (ps)

The hold repair found the link receive data 117.8 ps short of the margin at
the worst, against 38.8 ps on r16b's placement, and put in 4,665 hold buffers
(807 in r16b); the clock tree stage had put in 6,789 more. Why the receive
registers need three times r16b's hold here was not examined: the tiles'
trunk and the delay of the core tree at its root are the changes to the
tree since r16b. The 16 detours left at the end are short nets (up to
29 um of span and 160 um of guides).

Detailed route
--------------

Detailed route ended with no violation after 14 passes, in 32 minutes, at
634,522 um (``runs/excerpts/top_route_r19.txt``).

ECO
---

Extraction read setup at -71.2 ps (the station's tile write data, the
filter pipes' first sums, the BIST difference capture and the links'
receive logic) and hold at -14.5 ps at FF on a link receive input. The
threshold swaps took setup to -22.0 ps, after which nothing on the failing
paths was left to swap. The ECO's hold-buffer section then crashed
(``Signal 11`` in ``get_property`` of a timing path): it read each failing
path after swapping cells on the one before, and a path found before a swap
no longer stands after it. It now reads every path into pins first.

The top's ECO goes on to a timing repair of its own (``flow/eco_repair.tcl``):
the swapped database is extracted again, cells are resized and buffers
added on extracted parasitics, the new and resized cells are placed with the
rest locked, and only the nets whose pins changed are routed again. The one
net over the slew limit after extraction is left to that repair
(``ECO_ELECTRICAL=repair``): the ECO's double-spaced reroute of it left 152
router violations that did not fall over several passes, and that attempt
was stopped. ::

  5_3_eco_before: setup wns -71.2 tns -2969.0, hold slow 25.5 fast -14.5 (ps)
  eco round 0: 200 failing endpoints, 387 cells swapped
  eco round 3: 64 failing endpoints, 0 cells swapped
  eco hold buffers: 20 swapped on failing setup paths, 0 kept for hold
  5_3_eco: setup wns -22.0 tns -130.6, hold slow 25.5 fast -14.5 (ps)
  eco repair: 8 cells added or resized
  eco repair: 11 nets routed again

The repair met setup on its parasitics with one buffer for slew, a cloned
gate and a pin swap (+1.2 ps), and hold with six hold buffers (+5.2 ps).
Its first detailed route stopped on a pin without an access point (DRT-1231,
a pipe flop's scan input beside a new cell). The stage took up that cell's
nets and routed again, as flow/eco.tcl does, but the second route ran as a
full detailed route of the design and ended after 32 minutes with 145
violations that no longer fell (70 metal spacing, 46 shorts, 18 end-of-line
keep-outs and others), most of them round the new hold buffers on the link
input ``link_zp_rx_data[29]`` near its pin and on the supply rails beside
them. The stage failed there (``5_3_eco_failed.odb``)::

  [INFO DRT-0199]   Number of violations = 23643.
  [INFO DRT-0199]   Number of violations = 145.
  eco repair router violations: 145

The new cells were placed with no padding, while the flow's other stages
keep one site free on each side of a cell (``CELL_PAD``); that is the first
thing to change, and was not tried for lack of time.

The top's layout after the swaps
--------------------------------

So that the other sign-off figures of the top could be read, the ECO's
database after the swaps (setup -22.0 ps and hold -14.5 ps at FF on the
stage's extraction, routed with no violation) was finished, streamed to GDS
and signed off. It is not a layout to hand off: its timing misses are known
before sign-off.

Sign-off of that layout
-----------------------

``signoff run signoff/msm_engine.toml`` (``runs/excerpts/top_signoff_r19.txt``)
read the same misses as the ECO's extraction, and no others in timing:
setup -22.0 ps at SS on 15 endpoints (a link's transmit-valid register into
another link's gate enable, and the paths that the swaps could not reach),
hold -14.7 ps at FF on two link receive inputs in func and bist and -21.7 ps
on three in shift, and one pin 0.7 ps over the slew limit (the input of a
hold buffer, 0.3207 ns against 0.32). The clocks check found one clock pin
over its slew limit at TT (a link's credit register, 64.0 ps against 60).
Lock, design, size, placement, structure, grid, bench, equivalence,
crossings, parasitics, corners, coverage, macros, power, LVS, IR drop
(0.92% on VDD), exceptions, constraints, SDC, gate-level simulation and
routing passed. DRC passed (the deck on 173 of 864 windows). The engine's power on
the workload is 144.22 mW against the goal of 175 mW (goals pass), with each
tile at its own run's 30.53 mW. ``SIGNOFF FAIL``: 26 passed; failed slack,
clocks, electrical.

Project checks on it
--------------------

- ``make check-final scan-sim mode-clocks LEVEL=msm_engine``: pass. No
  register of the top's 8,260 is unclocked in func, shift or bist.
- ``make flat-timing``: fail (``runs/excerpts/flat_timing_r19.txt``). Besides the misses above (setup -22.0 ps, hold
  -14.2 ps at FF, -22.3 ps in shift at FF, one slew), it found two faults of
  its own kind:

  - In shift, 13,236 registers are unclocked: the tiles' gated registers
    (4 x 3,309). The top's shift constraints hold the tiles' ``scan_en``
    pins at 1, which is right where sign-off reads a tile as a block, but in
    the flat netlist those pins lead to the tiles' own clock gates' test
    enables, and the timer passes no clock through a gate held so. Flat
    timing, and a flat reading of the hand-off's shift constraints, need the
    case on the tiles' scan flops' SE pins instead.
  - 1,180 drivers have no parasitics, against none in r14: the spare
    cells' unconnected outputs and input ports with no load. The check
    counts them as unannotated; it should leave out a driver with no net.

- ``make bist-netlist-sim``: fail. In every case (the clean run and the
  planted cells) the banks' enables are unknown and no BIST register is free
  of unknown bits, so no bank is read or written. Sign-off's own gate-level
  simulation of the same top netlist passed; the project's simulation, with
  the kit's cell models and 742 + 4 x 362 clock gates, was not examined.
  It ran on release 1.0's netlists, which had no clock gates.
- ``make bank-pin-netlist-sim``: pass, every run (bist, workload,
  bist_during_solve, reset_exchange; both fills) on the assembled netlists.
- ``make macro-power``: pass (tile banks 3.170 to 3.180 mW, staging banks
  3.159 and 3.160 mW; estimates from the typical view).
- Not run on this layout: the budget use and the hand-off.
- ``make ir-sum``: pass (VDD 0.16% + 0.92% = 1.07%, VSS 0.15% + 1.03% =
  1.18%).

Incidents
---------

- A ``pkill`` aimed at an analysis session also matched the shell of the
  top's detailed route stage, whose environment names ``flow/shift_hold.tcl``.
  The router process ran on and wrote its database and log in full (0
  violations); make then reported the stage as terminated, and the ECO read
  that database.
- After ``flow/eco.tcl`` changed, a ``make gds`` of the top rebuilt the
  tile's ECO stamp and started the tile's ECO stage again. It was stopped at
  once: the tile's extraction had been written again and its ECO log emptied
  (the stage's lines are kept in the log's place), but its ECO database and
  everything after it were untouched. The stamp's time was set back.

The layout picture of the top (``runs/img/top_route_r19.png``, M2 to M6) is
drawn from the finished DEF of the swapped layout.
