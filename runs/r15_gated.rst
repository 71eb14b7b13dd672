r15: clock gates, spare cells and new outlines, first build
===========================================================

Run r15 is the first build of release 1.1's changes: clock gates from
synthesis, spare cells, the tile outline re-derived from the gated scan
netlist and the top's spine and die from the top's gated netlist. It was run
stage by stage in the working checkout, not from a clean one, while the flow
was being changed, so it is a development run and not a release run. The
tile was built with the flow of commits c9f9c85 to a9f561e; the receive
register tap and the top's balance setting added in a9f561e don't apply to
the tile, so its clock tree stage was not run again for them. The top was
built at a9f561e to 231a72d with 10 threads instead of its pinned 14, since
the tile's sign-off and a power profile ran beside it.

Tile
----

Synthesis gave 58 clock gates over 1,620 of the 4,416 registers and 23,061
cells (release 1.0: 26,123). The first clock tree let the tree builder
buffer each gated net on its own below a separate tree to the gates. It
clocked the gated registers up to 30 ps after the free ones (registers'
latency 213 to 272 ps at SS, against 207 to 228 ps in release 1.0) and put
613 clock buffers in, and global route missed setup by 30.9 ps on the
station write inputs, whose registers sat 42 ps before the reference.

::

  gated: 1620 regs, min 223.1 p10 228.4 median 244.5 p90 267.9 max 272.1 mean 245.7
  ungated: 2818 regs, min 213.3 p10 235.6 median 240.4 p90 247.8 max 250.9 mean 240.8
  5_1_grt: setup wns -30.9 tns -458.2, hold slow 36.8 fast 15.0 (ps)

The clock tree stage now splits each gate's registers by place into clusters
of ten, each with a copy of the gate that drives it directly, and hangs the
gates one level above an ungated leaf. The tree builder then builds only the
register tree (327 clock buffers), and a balance step puts a BUFx2 in front
of each leaf that is more than 12 ps early. The banks take only ungated
leaves.

::

  clock gates: 58 from synthesis, 191 after the split by region, clock pins set aside
  leaf balance round 0: mean 223.8 ps, 84 of 476 leaves more than 12 ps early
  leaf balance round 4: mean 228.8 ps, 6 of 476 leaves more than 12 ps early
  leaf balance: 161 delay buffers
  4_cts: setup wns -1.9 tns -3.7, hold slow 4.4 fast 5.7 (ps)
  5_1_grt: setup wns -10.8 tns -174.7, hold slow 16.0 fast 5.4 (ps)
  5_3_eco_before: setup wns -17.5 tns -464.6, hold slow 15.9 fast 6.2 (ps)
  eco round 0: 196 failing endpoints, 286 cells swapped
  5_3_eco: setup wns 21.2 tns 0.0, hold slow 7.1 fast 1.0 (ps)

Global route had no overflow and detailed route ended with no violation.
The misses at global route and extraction were again the station write
inputs into ``u_access.bank_wdata``, now on leaves 10 to 12 ps before the
mean, within the balance's tolerance, and the ECO's threshold swaps closed
them. The tile's sign-off gave SIGNOFF PASS with 28 checks
(``runs/excerpts/tile_signoff_r15.txt``), power goal included.

.. list-table:: Tile, release 1.0 (r14) against run r15
   :header-rows: 1

   * - figure
     - r14
     - r15
   * - cells after synthesis
     - 26,117
     - 23,055
   * - die (um2)
     - 15,205.5
     - 14,757.7
   * - sign-off power (mW)
     - 38.26
     - 35.26
   * - banks / flops / clock tree buffers / rest (mW, by cell)
     - 19.06 / 7.85 / 5.64 (493) / 5.72
     - 19.06 / 5.82 / 4.33 (494) / 5.90, and 0.15 in 191 gates
   * - setup / hold slack (ps)
     - +19.5 / +5.5
     - +12.1 / +5.5
   * - port skew (ps, limit 44.4)
     - 19.9
     - 33.9
   * - registers' mean latency at SS (ps)
     - 220 at the clock tree
     - 199 extracted
   * - SLVT share
     - 11.6%
     - 16.9%
   * - hold buffers
     - 2,661 at the clock tree
     - 3,799 in the final netlist

The r14 breakdown by cell is that of its sign-off's instance table. The r15
one is summed the same way from ``power/instances.tsv``. The sign-off groups
for r15 are clock 4.49, sequential 5.82, combinational 5.90 and macros 19.06
mW. The floorplan and scan check and the scan shift simulation passed on the
final tile (10 chains of 443 to 444 flops with 22 spare flops, 221 spares in
every region with logic, 1,620 gated flops shifting through their gates).

Hold buffers went up by about 1,100. Most of them sit on the scan paths
(``SI``), which the hold repair times with ``scan_en`` free: the gated
registers' extra spread adds to the shift paths' hold need. The port skew,
33.9 ps against 19.9 ps, has the same cause. Both are open.

.. image:: img/tile_route_r15.png
   :width: 300

The routed tile of r15 (M2 to M6), drawn by ``flow/image.py`` from its final
DEF: the six banks in two columns at the west edge and the lanes and pass
controller between the inner column and the pin edge.

Power profile
--------------

``make power-profile`` ran the workload with the final tile netlist in
``u_tile0`` (``runs/excerpts/power_profile_tile_r15.txt``). It gives 35.0 mW,
0.3 mW under the sign-off figure. The gates inserted in the lanes are closed
95 to 96% of the time. The candidates for gating whole units in the RTL
measure as follows:

.. list-table:: Idle share and the most a unit gate could save
   :header-rows: 1

   * - unit
     - idle share
     - ungated clock-pin power x idle share (mW)
   * - tile BIST engine
     - 86%
     - 0.15
   * - tile collars
     - 100%
     - 0.001 each
   * - tile lanes
     - 0% (the history ring shifts in every cycle)
     - not measurable this way
   * - top links
     - 92 to 93%
     - 0.19 each, 1.1 in all
   * - top filter pipes
     - 67%
     - 0.09 each (already 77% gated)
   * - top staging BIST
     - 99%
     - 0.14

The top's figures come from its synthesised netlist with no wires or clock
tree (``runs/excerpts/power_profile_top_r15.txt``), so they are a low bound.
No unit was gated in the RTL in this run.

Top
---

The top synthesised gated to 40,598 cells with 241 gates. Its first build
used a 51 um spine (die 255.582 x 310.23 um). Its clock tree split the
gates into 599 copies and clocked 394 receive registers one level early,
and the balance put in 572 delay buffers:

::

  receive registers for the early tap: 394
  clock gates: 241 from synthesis, 599 after the split by region, clock pins set aside
  leaf balance round 0: mean 515.6 ps, 201 of 907 leaves more than 20 ps early
  leaf balance: 572 delay buffers
  [INFO RSZ-0032] Inserted 5576 hold buffers.

Its global route was still removing overflow after 26 extra iterations and
40 minutes and was stopped. A probe on the same clock tree database, routed
with three congestion iterations, left 1,440 overflowing edges on M3, M5 and
M7, nearly all in a band at y = 180 to 200 um across the spine, where the
north tiles' read-data pins enter it beside the upper staging bank
(``runs/excerpts/top_spine51_congestion_r15.txt``). The spine keeps release
1.0's 56 um, so the die is 260.55 x 310.23 um.

On the 56 um spine the clock tree showed three faults of the new stage:

- Hung straight on the net above their leaf, the receive registers came 49 ps
  early on average (438 to 522 ps against a mean of 523 ps at SS), past the
  port skew limit of 44.4 ps. They now get a BUFx2 of their own on that net,
  one for each leaf.
- Gates were hung on the nearest ungated leaf of any tree, so a gate of the
  fabric side's held registers went onto the core tree, and the shift hold
  stage found the AHB crossing's ``held_wdata`` registers 2.3 ns short of
  hold. Gates are now hung only on their own root's tree.
- Gated registers at the top spread to 578 ps at p90 (ungated 536 ps). A
  trial that hung late gates one level higher overloaded the upper nets
  (mean latency 5.3 ns) and was taken out again.
- The first fix for the trees took a tree's root as the first net not
  driven by a buffer named ``clkbuf``. The tree builder drives the register
  tree's own root (``clk_regs``) from a buffer of another name, so nearly
  every gate went onto the few leaves of the top tree (mean latency 914 ps
  at SS, 2,577 delay buffers). The root is now found through any buffer.

The top's clock tree put 6,078 hold buffers in, 3,500 of them on scan
paths, against 1,644 in run r13. Its registers' mean latency is 523 ps at SS
(release 1.0: 460 ps), set by the tiles' branches (258 to 265 ps to the tile
pins) and the tiles' own insertion delay.

flow/cts.tcl changed three times during the top's build in ways that the
tile does not use (no receive ports, one tree), so the tile's stage stamps
were renewed by hand each time to keep make from building the tile again.

With the fixes, the top's clock tree on the 56 um spine reads:

::

  receive registers on 75 early taps: 386
  leaf balance round 0: mean 515.0 ps, 214 of 918 leaves more than 20 ps early
  leaf balance: 919 delay buffers
  [INFO RSZ-0032] Inserted 6147 hold buffers.
  4_cts: setup wns -6.9 tns -19.8, hold slow 27.3 fast 12.8 (ps)
  shift hold after: worst slow 16.5 fast 15.0 ps, 0 endpoints below 0

.. list-table:: Top clock latency at SS on the clock tree database (ps)
   :header-rows: 1

   * - registers
     - count
     - p10
     - median
     - p90
     - mean
   * - receive registers
     - 386
     - 471.5
     - 500.6
     - 514.7
     - 497.4
   * - gated
     - 4,811
     - 505.2
     - 517.7
     - 591.4
     - 529.4
   * - ungated
     - 3,346
     - 502.6
     - 510.9
     - 523.2
     - 514.3

The receive registers are now 27 ps before the mean on average, as
planned, but a tenth of them are more than 44 ps early. A tenth of the gated
registers are more than 60 ps late, and the balance, which only delays
early leaves, does not converge at the top (113 leaves still early after
five rounds). Both are open.

On the 56 um spine the first global route converged after 10 extra
iterations with no overflow (``runs/excerpts/top_spine56_route_r15.txt``):

::

  M3              685364        359003           52.38%             0 /  0 /  0
  M5              562628        265802           47.24%             0 /  0 /  0
  M7              351232        105007           29.90%             0 /  0 /  0
  Total          2929671       1043623           35.62%             0 /  0 /  0

The stage's electrical and setup repairs then ended at +0.15 ps and
+0.10 ps of setup (estimated from the global route), the first of them from
-92.2 ps on the enable of a clock gate (``u_regs.coef_word_clock_gate_14``),
whose clock pin now sits one level above a leaf. The final hold repair had
found 1,877 endpoints and was still running when this record was written, so
the top has no hold figure at global route, no detailed route and no
sign-off in this run.

Not run in r15
--------------

- The top's repairs at global route, detailed route, ECO and GDS, and its
  sign-off, so the engine's power (goal 175 mW), IR sum, port skew and the
  hold buffers on its port paths after the early taps are not measured.
- Flat timing, budget use, scan shift across the assembled netlists, BIST
  and the bank-pin probes on the final netlists, and macro power at the top.
- The reset simulation and the BIST fault simulation, whose RTL changed only
  by the tiles' reset register (the bench passes on it).
- A release run from a clean checkout.
