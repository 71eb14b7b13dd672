r16: the top's gated clock tree rebuilt, through global route
=============================================================

Run r16 rebuilds the top from its floorplan at commit 28849e4, at its pinned
14 threads, in the working checkout. The tile is r15's: a clean clone at
d4159e9 rebuilt it to the same netlist, DEF and timing views byte for byte
(only the GDS's time stamps differ), and the tile's clock tree stage is
unchanged in what it builds since then, so its stamp was renewed by hand. The
RTL is that of r15, before the unit enables. Floorplan and placement at 14
threads gave r15's 10-thread placement byte for byte.

The run was stopped in global route, after the second full route, because
setup there was 1.6 ns short on the link transmit registers. Its follow-up
r16b, with faster receive taps on the same placement, closed global route.
Both are development runs. Nothing of them was routed in detail or signed
off.

Clock tree
----------

r15's tree hung each gate copy above the ungated leaf nearest to it. In the
sequencer's corner that put 89 gates and 10 leaves on one branch net, which
came 90 ps late, and the leaf balance then delayed most other leaves to
match. The 32 branch nets above the leaves carry about 900 leaves, gates and
taps, 28 on average. In r16 a gate takes the least loaded branch net within
25 um of its nearest leaf once that net has more than 32 loads, and the
tiles' own clock nets are no longer candidates. A first trial without the 25 um
bound let gates 230 um apart share one net, which came 135 ps late.

After the leaf balance, the port balance moves each leaf driver of port
registers that lies more than 38 ps from the mean at SS: a late one to its
SLVT twin or past a delay buffer, an early one behind a new delay buffer. A
trial that raised late gates to the branch net above took that net from 4 to
24 loads, and its other leaves came 60 ps late, so gates are no longer raised.

.. list-table:: The top's clock tree at SS, placement estimates
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - balance buffers
     - 919
     - 165
   * - registers' mean
     - 523.2 ps
     - 511.2 ps
   * - spread of all registers about the mean
     - -66.2 to +96.1 ps
     - -35.5 to +51.6 ps
   * - port registers beyond 44.4 ps
     - 263 of 1,397
     - 0 of 1,400
   * - receive registers' mean offset
     - -21.1 ps
     - -7.8 ps
   * - hold buffers at the clock tree stage
     - 6,147
     - 5,859, and 377 in shift

The staging banks are at 520.5 and 486.2 ps and the tile clock pins at 257.5
to 265.1 ps at SS (``runs/excerpts/top_tree_grt_r16.txt``,
``runs/excerpts/top_clock_spread_r16.txt``). The r15 figures come from the
same measurement on r15's database, made before ``make clock-spread``
existed.

Global route
------------

The first route needed 16 extra iterations and left no overflow, and setup
was repaired to +0.59 ps. Hold repair then found 1,521 endpoints, worst
-68.4 ps on the link receive registers, and put in 1,600 buffers, nearly all
on the link inputs. Their incremental route left 165 overflowed edges at the
spine's north end (x 140 to 153 um, y 280 to 310 um), where the links' pins
enter and their receive registers sit. The full route that follows needed 48
of its 50 extra iterations and went round that crowd: setup fell to
-2,235.8 ps on the link transmit data registers, and the repair brought it
only to -1,597.3 ps on 181 endpoints. The run was stopped there.

::

  [INFO RSZ-0046] Found 1521 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1600 hold buffers.
  incremental route hold: 165 overflowed edges, at most 4 tracks over on one edge
  final | 101 | 1548 | 372 | 18 | 109 | +0.1% | -1597.323 | -182660.5 | ... | u_station.g_link\[5\].u_link.tx_data_n\[36\]_reg/D

The cause is the link inputs' hold need. The receive registers lay only 8 ps
before the mean on r16's tree, not the 25 ps planned: the BUFx2 tap took 36 ps
from its branch net, which itself lay 48 ps before the mean. So each input
still needed about 60 ps of hold with the 15 ps repair margin.

r16b: faster receive taps
-------------------------

The tree script now takes a tap cell per level, and the top uses the SLVT
``BUFx4f``. Built on r16's placement with commit 931ae1e's tree script, the
receive registers lie 16.3 ps before the mean on average (p5 27.7 ps
early), and every port register still lies within 44.4 ps at both corners
(``runs/excerpts/top_clock_spread_r16b.txt``). The clock tree stage put in
5,852 hold buffers, and 367 in shift.

Its global route closed without a second full route. Hold repair found 1,446
endpoints, worst -38.8 ps, and put in 807 buffers, and their incremental
route left no overflow and no detour
(``runs/excerpts/top_grt_r16b.txt``)::

  [INFO RSZ-0032] Inserted 807 hold buffers.
  incremental route hold: 0 overflowed edges, at most 0 tracks over on one edge
  5_1_grt: setup wns -9.6 tns -11.3, hold slow 17.5 fast 14.5 (ps)

.. list-table:: Global route of the top
   :header-rows: 1

   * - figure
     - r16 (BUFx2 taps)
     - r16b (SLVT BUFx4f taps)
   * - worst hold before repair
     - -68.4 ps
     - -38.8 ps
   * - hold buffers at global route
     - 1,600
     - 807, and 19 after the last repair
   * - overflow after hold repair
     - 165 edges
     - 0
   * - setup at the stage's end
     - -1,597.3 ps (stopped)
     - -9.6 ps, TNS -11.3 ps
   * - hold at the stage's end
     - not reached
     - +17.5 ps at SS, +14.5 ps at FF

On r16b's global-route database, 1,067 of the top's 8,520 hold buffers lie
on port paths, 856 of them on the link receive data inputs (2.2 for each
bit), 99 on the AHB write data and 35 on the scan inputs. Release 1.0's top
database is not kept, so its count is not known. r16b was not routed in
detail: with setup 9.6 ps short at global route it is in the range that the
ECO closed in release 1.0 (r14: +0.1 ps at global route, -15.2 ps extracted,
+8.6 ps after the ECO), but that is not shown for this tree.

Not run or not measured
-----------------------

- Detailed route, ECO, GDS, sign-off, power and every check on the assembled
  netlists, for both r16 and r16b.
- Release 1.0's top database is not kept, so its hold buffers on port paths
  are not known; the before-and-after comparison has only r16b's side.
- Most of the top's hold buffers at the clock tree stage are on scan paths,
  whose chains cross between leaves. A chain order by leaf after the tree was
  not tried.
