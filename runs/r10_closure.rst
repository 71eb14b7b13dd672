r10: both levels rebuilt with the tile's grid, slew and hold-order fixes
========================================================================

Run r10 is ``make signoff`` in a clean checkout (empty build folder, eight
threads a level), started at commit eaacd27 and carried on at later commits
as the fixes below landed. Make reran only the stages whose inputs changed
in content:

- eaacd27: the tile's flow from its power grid. Its global route left setup
  at -23.1 ps with the wire limit at 60 um, and the run was stopped in
  detailed route.
- 710135f: the tile again from global route, to GDS and its views, and its
  sign-off. ``make signoff`` then went on with the top.
- 534ccf7: pulled into the checkout while the top was in global placement,
  so the top's clock tree and later stages ran on it. It changes
  ``flow/global_route.tcl`` only in a branch that the tile doesn't take
  (``FULL_ROUTE=always`` keeps the tile's full route), but the tile's stage
  stamp hashes the script, so a rebuild at this commit repeats the tile's
  stages from global route.

A probe of the top on run r09c's tile views (commit 710135f, six threads,
``make grt`` in a scratch checkout) ran ahead of the real top to judge its
global route.

Tile
----

Fixes since r09, each from a report of r09:

- Power grid (``flow/pdn_msm_tile.tcl``): M5 straps every 2.16 um in place of
  2.7. The row edges beside the bank columns lie 18.0 and 36.72 um apart on
  the banks' 2.16 um grid, so one pitch of 2.16 um puts a VSS and VDD pair
  within half a micron inside each of the three row edges (18.85, 36.77 and
  55.57 um). At 2.7 um the pair nearest to the rows east of the inner column
  fell over the keep-out and r09b's VSS rail end drew its current 2.4 um to
  the next via. The bank macros' M4-M5 vias that pdngen left out (165
  PDN-0110 warnings) are now all placed. Two attempts at one extra strap pair
  beside the keep-out failed in pdngen: ``-number_of_straps 1`` drew only the
  VDD strap, and ``-nets`` stopped with PDN-0192.
- Global route (``flow/global_route.tcl``): the full route comes before the
  final hold repair (r09c: hold at FF fell to 3.1 ps when it came after); the
  last electrical repair buffers wires over ``MAX_WIRE_LENGTH`` (80 um at the
  tile) with a 30% slew margin; setup is repaired once more after those wire
  buffers. With 60 um the repair put 871 buffers on 617 nets and left the BIST
  compare paths at -23.1 ps; with 80 um it put 477 on 304 nets.

.. list-table:: Tile, run r10 (setup WNS, hold at SS and FF, ps)
   :header-rows: 1

   * - stage
     - r09b
     - r10
   * - clock tree
     - +0.2, 30.8, 14.0
     - +0.2, 30.8, 14.0
   * - global route
     - +1.7, 27.1, 14.5
     - -59.8, 32.4, 11.5
   * - extracted, before the ECO
     - -23.4, 13.8, 5.8
     - -69.9, 33.3, 1.4
   * - finished (6_final)
     - +13.1, 12.7, 5.8
     - +13.2, 28.2, 6.5
   * - sign-off setup and hold slack
     - +13.4, +5.5
     - +13.2, +6.5

At global route the final hold repair, now on the full route, found 410
endpoints (worst -36.0 ps on scan inputs) and put in 732 hold buffers, and
one of them loaded a weak AO21x1 on the write path from ``wr1_valid`` to
``u_access.bank_wdata[373]_reg``, which ended the stage at -59.8 ps. The
ECO's threshold swaps (238 and 16 cells in two rounds) brought the extracted
-69.9 ps to +13.2 ps, and no net was over its slew or capacitance limit on
the extracted parasitics, so the ECO routed nothing again. Detailed route
took 35 minutes and ended with no violation.

Sign-off (``runs/excerpts/tile_signoff_r10.txt``): SIGNOFF FAIL with 25
checks passed. The drop is 0.213% on VSS and 0.164% on VDD (r09b: 0.50029%
and 0.234%), and the worst slew 0.298 ns at SS against 0.32. The ir and
electrical checks failed only because their pending rows had nothing left
to cover, and the rows are removed. The one real miss is new:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.050295 ns (at most 0.044445), u_access.bank_wdata[108]_reg/CLK at 0.2436, mean 0.1933; 109 of 784 port registers over
   fail port_skew/func/FF/core_clk: 0.055652 ns (at most 0.044445), u_access.bank_wdata[108]_reg/CLK at 0.173, mean 0.1174; 139 of 784 port registers over

Of the 110 registers more than 44.4 ps after the mean at SS, 107 are the
bank write-data registers, on leaves clkbuf_leaf_21 to 23, 43 to 50 and 55
to 59 below clkbuf_5_17, next to the bank channel. They capture the tile's
slowest input paths (the write path above), so taking their clock earlier
costs those paths as much setup. A what-if on the routed tile that swapped
the 17 clock buffers of their leaves and branch to SLVT brought SS to
43.4 ps but left FF at 56.7 ps, where the buffers are a smaller part of the
latency than the wire. The fix lies in the tree: their own branch from nearer
the root, built in the clock tree stage with the write path repaired after
it. It is not made, and the item is in signoff/pending.

The tile's drop map (VDD left, VSS right, 0 to 3.5 mV) no longer shows the
hot rail ends beside the inner bank column:

.. image:: img/tile_ir_r10.png
   :width: 400

.. image:: img/tile_route.png
   :width: 300

BIST on the tile's final netlist in all four instances of the top's
synthesis netlist passed all 26 macros in 5,129 cycles and reported both
planted cells (``runs/excerpts/bist_netlist_r10_tile.txt``).

Top
---

Probe on r09c's tile views
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the order of 710135f (full route, then the final hold repair), the top's
global route went: first electrical repair 582 buffers, setup -46.1 ps
repaired to +0.03 ps, second electrical repair 469 buffers, setup -10.6 ps
repaired to +0.23 ps, no overflow after any incremental route. The full
route then moved long nets between layers, the hold repair found 480
endpoints (worst -65.4 ps on ``u_station.g_link[5].u_link.head_data[9]``) and
mended them with 32 buffers, and the stage ended at -76.5 ps on
``scan_out[32]`` (from ``u_tile1/scan_out[6]`` through a BUFx4f repeater on
47.5 fF of wire), -62.3 ps on a write-data register and -27.2 ps on the link
credits. One more setup repair on those routes (a trial stage) reached only
-45.8 ps and then stopped on GRT-0183 in its incremental route. Since no
incremental route had overflowed, the top now routes every net again only
when one does (534ccf7), and the tile keeps its full route.

Link input hold
~~~~~~~~~~~~~~~

On r09c's top after the tree, the hold path from ``link_zp_rx_data[9]`` to
``u_station.g_link[5].u_link.head_data[9]_reg`` read -52.2 ps at FF: the
budget's reference register (``u_station.g_link[2].u_link.open_reg``) is
clocked at 246.9 ps and the capture register at 302.7 ps, 55.8 ps later. The
capture leaf (clkbuf_leaf_414) hangs 18 ps of wire behind a 22-load branch
buffer (clkbuf_6_63_0, 42.9 fF), and the two clock paths part after the
tree's first buffer, so 5% of OCV on some 170 ps of each adds to the real
skew. The same path had 282.7 ps of setup slack at SS without hold buffers.

An attempt at the tap (a trial script, not in the flow): the 396 registers
that capture the link inputs were moved onto 29 new BUFx12 leaves fed from
the net two levels above their old leaves. On placement estimates their
worst hold at FF went from -68.3 to -39.4 ps (198 of 396 still below 0),
and a link register that also captures internal logic
(``tx_credit_q``) lost 28 ps of setup. One level gained too little to spare
the hold buffers, so the top keeps the hold repair of its inputs at global
route.

Real top of run r10
~~~~~~~~~~~~~~~~~~~

The top was built on the tile views of r10 from its floorplan, at
commit 534ccf7 from the clock tree on. Its first incremental routes left no
overflowed edge, so global route ran no full route.

.. list-table:: Top, run r10 (setup WNS, TNS, hold at SS and FF, ps)
   :header-rows: 1

   * - stage
     - r08
     - r10
   * - clock tree
     - -26.9, -136.5, 16.1, 10.8
     - -24.8, -50.6, 28.0, 13.4
   * - global route
     - -11.7, -18.3, 9.9, -4.3
     - -28.9, -30.2, 7.4, 2.2
   * - extracted, before the ECO
     - -32.7, -2,631, 10.5, -4.8
     - -74.6, -3,246.7, 9.0, 5.7
   * - after the ECO
     - -12.0, -37.5, 10.5, -4.8
     - -53.8, -166.9, 9.0, 5.7

- Clock tree: the core clock mux at the spine's centre with 4 repeaters on
  each of its inputs (161 um), a core tree mean arrival of 480.2 ps, and 21
  delay buffers that bring the fabric tree to 487.3 ps. The shift hold repair
  after the tree mended 208 endpoints (worst -97.5 ps at SS).
- Global route: two electrical repairs (573 and 471 buffers), setup repairs
  to -28.9 ps, the final hold repair on 743 endpoints (worst -72.4 ps on the
  link heads, as in the probe) with 51 buffers, and shift hold with no
  endpoint below 0. Setup then stood at -28.9 ps on ``u_tile1/scan_in[7]``
  and -1.3 ps on ``u_tile2/scan_in[7]``, which no repair at the top reached.
- The tile's ``scan_in[7]`` view has a setup time of 116 ps at SS (the other
  nine scan inputs -52 to -27 ps; r09c: 4 ps). Chain 7 starts at
  ``u_access.bank_wdata[179]_reg`` on ``clknet_leaf_44``, one of the late
  leaves of the tile's port-skew miss, and the tile's hold repairs put six
  BUFx2 between the pin and its scan input (hold4538, hold4539 after the tree
  and hold7298 to hold7301 at global route). So the top's setup miss at the
  tile's scan input and the tile's port skew have one cause, the late branch
  of the bank write-data registers.
- Detailed route took 69 minutes to no violation. Before the ECO, setup read
  -74.6 ps (``u_station.wr1_data_n[250]``), the tile's scan input -53.8 ps,
  and link and copy-engine registers -42 to -48 ps: the routed wires cost
  46 ps against global route (r08: 21 ps). Hold was +9.0 ps at SS and +5.7
  ps at FF. The ECO swapped 380, 86, 1 and 2 cells in four rounds and left 20
  failing endpoints, and routed two nets over the slew limit again with
  double spacing; the router took three iterations to clear the 237
  violations that this left around them. The stage ended at -53.8 ps
  (TNS -166.9 ps) on 13 endpoints: ``u_tile1/scan_in[7]`` -53.8 ps and
  ``u_tile2/scan_in[7]`` -16.5 ps, four bits of ``u_station.wr1_data_n``
  (-47.6, -27.4, -15.6 and -4.3 ps), and seven more within 1 ps.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/msm_engine.toml -j 8 --record``, started by ``make
signoff`` on the top's GDS (``runs/excerpts/top_signoff_r10.txt``): SIGNOFF
FAIL. Against
run r08, the drop, the slew and the clock checks now pass, and 24 checks
pass in all, DRC among them (58 minutes). The levels check fails because the
tile's report says FAIL. They failed here
only on their pending rows, which had nothing left to cover and are now
removed:

- ir: VDD 1.05% and VSS 0.88% against 2.0% (r08: 3.44% and 5.77%), worst at
  x = 210.5 um over the east tiles, from the 360 bump feed points. With the
  tile's 0.164% and 0.213% the sums are 1.21% and 1.10% against 2.5%.
- electrical: no pin over its slew or capacitance limit (r08: 22 pins up to
  0.41 ns).
- clocks: clock slew and port skew within their limits (r08: 64.6 ps at TT
  on four station pins).

Slack is the one real miss:

.. code-block:: text

   fail setup/func/SS: -0.053845 ns (at least 0), scan_in[33] to u_tile1/scan_in[7]; 8 of 17634 endpoints miss, by 0.121 ns in all
   fail hold/shift/SS: -0.005817 ns (at least 0), link_zm_rx_data[25] to u_station.g_link[4].u_link.head_data[25]_reg/D; 1 of 17634 endpoints miss
   fail hold/shift/FF: -0.000905 ns (at least 0), link_xm_rx_data[5] to u_station.g_link[0].u_link.head_data[5]_reg/D; 2 of 17634 endpoints miss

The setup miss is the tile's scan input above. The next endpoints are
``u_station.wr1_data_n[239]`` (-27.7 ps, from the filter pipe's carry
register) and ``scan_in[43]`` to ``u_tile2/scan_in[7]`` (-16.5 ps). The
shift hold misses are on link inputs, which the flow's shift hold repair
leaves out (``flow/shift_hold.tcl``): their paths were the top's tightest in
setup before the functional hold repair moved to global route, and under the
test clock they now need a few picoseconds of delay. The r08 misses on the
link setup (-12.4 ps), the scan path's hold at FF and the AHB input's hold in
shift are closed.

The top's drop map (VDD left, VSS right, 0 to 14 mV, from sign-off's voltage
tables):

.. image:: img/top_ir_r10.png
   :width: 400

.. image:: img/top_route.png
   :width: 300

Project checks
--------------

Run on the final databases of r10 (``runs/excerpts/check_final_r10.txt``,
``runs/excerpts/flat_timing_r10.txt``):

- floorplan and scan check: passes at both levels; the tile fills 55.9% of
  its core with the scan netlist (setting 56%), SLVT is 11.2% of the tile's
  30,549 cells, 10.6% of the top's 56,361 and 11.0% of the assembled engine's
  178,557.
- scan shift simulation: every chain shifts, 10 of 441 to 442 flops in the
  tile and 16 of 512 to 513 at the top.
- reset simulation and BIST fault simulation: pass.
- drop sum: 1.21% on VDD and 1.10% on VSS against 2.5%, passes.
- macro power: every bank macro 3.16 to 3.19 mW, at least 3 mW.
- flat timing: FAIL in all six runs. Setup -84.2 ps at SS on
  ``u_tile1/u_access.bank_wdata[179]_reg/SI``, the scan input of the top's
  miss read through the tile's netlist (the tile's view gave -53.8 ps).
  Hold -27.3 ps at SS and -14.6 ps at FF in func, -40.6 and -17.3 ps in shift,
  on the link heads and on ``u_station.read_data`` registers behind the
  tiles' outputs. No pin over its slew or capacitance limit in any run, so
  item 6 of the closure list holds over both levels. Why flat timing reads the
  link inputs' hold some 30 ps worse than the top's sign-off is not yet
  analysed; the budgets there count from the mean over all registers of both
  levels, which is one difference to look at first.

Not run in r10: ``make handoff``, BIST and the bank-pin probes on the top's
final netlist (the bank-pin probes on the tile's final netlist with the top's
RTL were still running when this record was written, the workload and bist runs
from the zero fill having passed), and ``signoff run
--release``.
