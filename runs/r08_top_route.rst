r08: both levels rebuilt, the top's trees balanced under the test clock
========================================================================

Both levels were built again on a new machine from committed files, at eight
threads throughout, with the changes that run r07's sign-off called for.

- RTL (commit d58cd1b, the RTL freeze). Synthesis named the bits of unpacked
  register arrays in the top so that sign-off's rtl check could not pair them
  with the RTL, and its random runs then found 2,807 registers and 67 outputs
  different. The station's read pipeline and staging read registers, the
  filter chains, the stream skid and output entries and the coefficient words
  are now packed arrays. Function is unchanged (bench and coverage pass as
  before), and the rtl check passes on the placed netlist and at sign-off.
- Clock tree (``flow/cts.tcl``). A chain of 19 BUFx2 cells at the fabric
  clock root brings the fabric registers' mean arrival from 123 ps to 455 ps
  at SS, against the core registers' 450 ps. It is added in measured rounds
  of four fifths of the estimate, since one round of 24 overshot by 94 ps.
- Shift hold (``flow/shift_hold.tcl``). After the tree, hold is repaired once
  more under the flow's shift constraints: the crossings between the core and
  fabric trees, timed as one clock in the test modes, missed by up to 79 ps
  at SS on placement estimates (75 endpoints). 238 buffers brought the worst
  to +16 ps.
- Slew (``flow/global_route.tcl``). The last electrical repair at global
  route keeps a 35% margin at the top. With 40% in both repairs the timing
  repair between them ran for over 40 minutes, and that build was stopped.
- ECO (``flow/eco.tcl``). Paths within 10 ps of failing are swapped too. At
  the top the clock network keeps its flavour: the first ECO of this run
  swapped 42 clock cells of the core tree to SLVT, and the fabric registers
  then came 210 ps after the core's reference register under the test clock,
  so 68 endpoints missed hold in shift by up to 73 ps (run r08a,
  ``runs/excerpts/top_signoff_r08a.txt``).

The tile's stages came out as in run r06 up to global route. Its ECO, with
the 10 ps margin, ended at +15.6 ps, and its sign-off at commit 83c3ccf gave
SIGNOFF PASS with 27 checks, setup +18.7 ps and hold +7.6 ps
(``runs/excerpts/tile_signoff_r08.txt``). Later changes of ``flow/cts.tcl``,
``flow/global_route.tcl`` and ``flow/eco.tcl`` touch only the top's fabric
tree, the top's slew margin and a setting that the tile leaves unset; the
tile was not rebuilt for them.

.. code-block:: text

   [INFO GPL-0019] Utilization:                    70.618 %
   fabric tree: 19 delay buffers, mean arrival 455.3 ps against the core's 449.7 ps
   4_cts: setup wns -26.9 tns -136.5, hold slow 16.1 fast 10.8 (ps)
   shift hold before: worst slow -79.4 fast -46.7 ps, 75 endpoints below 0
   shift hold after: worst slow 16.2 fast 14.7 ps, 0 endpoints below 0
   5_1_grt: setup wns -11.7 tns -18.3, hold slow 9.9 fast -4.3 (ps)
   [INFO DRT-0199]   Number of violations = 0.
   5_3_eco_before: setup wns -32.7 tns -2631.1, hold slow 10.5 fast -4.8 (ps)
   5_3_eco: setup wns -12.0 tns -37.5, hold slow 10.5 fast -4.8 (ps)

Global route had no overflow, and detailed route ended with no violation
(``runs/excerpts/top_route_r08.txt``). The global route stage took 24
minutes.

Sign-off of the top
-------------------

``signoff run signoff/msm_engine.toml -j 10 --record`` at commit fcafc5b gave
SIGNOFF FAIL (``runs/excerpts/top_signoff_r08.txt``). 21 checks passed, among
them rtl, equiv, gatesim, bench, coverage, mutants, drc, lvs, routing,
power, corners and sdc. The structure, crossings and levels checks found
nothing to fail: they failed only on their stale pending rows, which are now
removed, and a run of these three checks alone then passed
(``runs/excerpts/top_signoff_r08_config.txt``). Open on the pending list: size, slack (setup -12.4 ps at SS on 8
link input paths, hold -4.8 ps at FF on one scan path and -1.3 ps at SS in
shift on one AHB input), clocks (64.6 ps of clock slew at TT against 60) and
electrical (22 pins over the slew limit at SS, 1 at TT). The ir check failed:
with the tile's own run now seen, the tiles' power (185 mW in all against
33 mW in run r07) flows through the top's grid, and the drop is 3.44% on VDD
and 5.77% on VSS against 2.0%, worst over the tiles. The hold misses in
shift of run r07 (197 ps on 284 endpoints) are down to one endpoint at 1.3 ps.

The remaining slew misses lie on two kinds of net. The test clock and test
mode inputs of the clock muxes are clock nets to the resizer, which leaves
them alone. The tiles' read-data outputs drive long nets into the station's
read registers, and the repair at global route does not buffer a net driven
by a tile's output pin, whatever its margin: the wider margin removed the
misses on nets that the spine drives (78 pins at SS in run r07, 22 now).

The top's scan shift simulation passes on the final netlist: its 16 chains of
512 to 513 flops (8,205 flops, all on a chain) and the 40 tile chains of 441
to 442 flops reached through the tiles' scan pins, each shifted as its
netlist gives
(``runs/excerpts/top_scan_sim_r08.txt``).

.. image:: img/top_route.png
   :width: 400

The picture (``make image LEVEL=msm_engine``) is the routed top of this run,
the tiles shown as their abstracts.
