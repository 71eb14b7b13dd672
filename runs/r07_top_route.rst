r07: the top routed, on a 264 um die with routing channels
=========================================================

The top was taken from synthesis to GDS on the views of the routed tile of
run r06, at eight threads throughout. Three changes answer run r05 and the
first route of this run.

- Every legalisation after placement allows the placement stage's 60 um
  (``legalise`` in ``flow/stage.tcl``), so that wire buffers that the
  resizer puts over a tile reach the spine's rows. Run r05 stopped on four
  of them (DPL-0036).
- The keep-out round each tile is 3 um instead of 1 um, which leaves a
  routing channel without cells along each tile's pin edge. The spine grows
  from 52 to 56 um with the same 50 um of rows, and the die from 260 to
  264 um. On run r05's database the global router's first pass had 10,833
  overflowing edges, 8,400 of them over the east tiles' pin edges, where the
  top has only M7. With the channel, global route needed 12 extra iterations
  and 5.5 minutes instead of 36 and 30 minutes, and the whole stage took 18
  minutes instead of failing after 88.
- The spine's M5 and M6 straps stop 3 um short of the tiles (the halo of the
  tiles' power grid). The first detailed route of this run stalled at 84
  violations after 11 iterations, all at the west tiles' M6 pins, where an
  M6 strap ended 0.11 um from the tile edge and ran 0.07 um from a pin. That
  route was stopped, and the top was built again from its power grid.

The tile's stages from the clock tree to its views were rerun under the
changed flow and came out byte for byte as in run r06, so the top reads the
same views. The tile's sign-off was repeated in the project's checkout, where
the lock check compares the locked limits: SIGNOFF PASS, 27 checks
(``runs/excerpts/tile_signoff_r07.txt``).

Sign-off also times a typical corner, which stopped the early run of the top
on the tile's Liberty (no TT entry), so the tile now has a typical view,
written from the slow corner's parasitics since the kit has one set of RC
rules.

.. code-block:: text

   [INFO GPL-0019] Utilization:                    70.771 %
   wns max -15.0
   tns max -139.4
   4_cts: setup wns -62.1 tns -516.0, hold slow 16.6 fast 9.7 (ps)
   [INFO GRT-0303] Global routing runtime = 00:01:23
   5_1_grt: setup wns -2.2 tns -3.6, hold slow 23.8 fast 7.0 (ps)
   router violations: 0
   5_3_eco_before: setup wns -18.0 tns -222.5, hold slow 21.7 fast 9.4 (ps)
   5_3_eco: setup wns 3.7 tns 0.0, hold slow 18.9 fast 9.6 (ps)
   6_final: setup wns -4.7 tns -9.9, hold slow 27.1 fast 9.6 (ps)

After the tree, the worst paths ran from link input ports through up to six
hold buffers. The port budgets count from one reference register near the
mean clock arrival, and the clock tree's derates of 5% put the capture
register about 50 ps earlier at SS and up to 30 ps later at FF than that
reference, while the registers' own spread is 36 ps at SS (446 to 482 ps)
and 28 ps at FF. Setup repair on the routed estimates recovered most of it.

The figures above are from the second build, from the power grid on, at
commit 312e5f4 on a new machine, where the tile was rebuilt first with the
same content as in run r06. Global route needed 6 extra iterations (1.4
minutes), detailed route ended with no violation, and the ECO stage swapped
120 cells in two rounds. The finishing stage's own extraction reads -4.7 ps
on five link input ports: their paths run through up to six hold buffers,
which the ECO leaves alone (``runs/excerpts/top_route_r07.txt``).

Sign-off of the top
-------------------

``signoff run signoff/msm_engine.toml`` at commit 288ceed gave SIGNOFF FAIL:
21 checks passed (among them drc, lvs, ir, power, routing, gatesim, bench,
coverage, equiv and mutants), size stays open, and rtl, structure,
crossings, slack, clocks, electrical and levels failed
(``runs/excerpts/top_signoff_r07.txt``). Each miss is in the pending list
with its figure. The largest is hold in shift: under the test clock the fab
tree's insertion (128 ps at SS) and the core tree's (412 ps) differ, so paths
between the two domains miss hold by up to 197 ps and the AHB read-data
ports by up to 102 ps. The tree of the fab clock needs a delay at its root
to match the core tree; that change has not been made. The slew misses lie
on long nets between the tiles' pins and the spine's registers, which the
repair at global route did not see. The tile's own run, repeated on the new
machine at the same commit, gave SIGNOFF PASS (27 checks).

.. image:: img/top_route.png
   :width: 400

The picture (``make image LEVEL=msm_engine``) is the routed top of run r07:
the four tiles as abstracts around the spine, whose two staging banks sit in
its middle, the link pins on the north edge and the streams and AHB port on
the south edge.
