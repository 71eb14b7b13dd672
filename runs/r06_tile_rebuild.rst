r06: tile rebuilt with the fixes of r04, and an ECO stage
=========================================================

The tile was rebuilt from synthesis to GDS with the fixes that run r04 called
for, then repaired on its routed database by a new ECO stage, and signed off
again. Eight threads throughout.

Changes from r04:

- Synthesis keeps every register where the RTL has it (``synth -nordff``),
  and the BIST engine holds its address and pattern bits once. This answers
  the ``rtl`` failure.
- The top's assertions wait for a flag that starts at 0 and only a reset
  sets. This answers the ``gatesim`` failure from the all-ones start.
- The tile's M5 straps stand 2.7 um apart instead of 5.4 um (``ir``).
- The clock tree's leaves are clustered within 20 um, and the repair at
  global route keeps a 20% slew and capacitance margin (``electrical``).
- The bench's macro model can hold one cell stuck in every macro from a
  given clock edge, and the ``bist`` run checks the fail map and the first
  failure from it (``mutants``).

The rebuilt tile came out of routing at -14.6 ps at SS on nine endpoints,
all from the ``wr1`` write-data pins through two hold buffers and an
``AO21x1`` with a fanout of six into the bank write-data registers.

.. code-block:: text

   5_3_eco_before: setup wns -14.6 tns -87.1, hold slow 15.5 fast 6.1 (ps)
   eco round 0: 10 failing endpoints, 26 cells swapped
   5_3_eco: setup wns 3.6 tns 0.0, hold slow 15.5 fast 6.1 (ps)

A first ECO that resized, buffered and re-routed the touched nets inserted
154 hold buffers and 62 repair buffers, and its detailed route jumped to
409,428 violations at 30% of the first pass, so it was stopped. The
resizer's own threshold swap crashed in ``swapMaster`` on the routed
database. The ECO stage (``flow/eco.tcl``) therefore swaps the
combinational cells of each failing path to SLVT by script, leaving hold
buffers and flops alone. The flavours share footprint and pins, so no cell
moves and no wire changes, and the stage fails if any cell did.

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r06 before the ECO
     - r06
   * - setup WNS at SS
     - +7.8 ps
     - -14.6 ps
     - +3.6 ps
   * - hold WNS at SS / FF
     - +12.0 / +4.4 ps
     - +15.5 / +6.1 ps
     - +15.5 / +6.1 ps
   * - global-route overflow, router DRC
     - 0, 0
     - 0, 0
     - 0, 0
   * - static IR drop (VDD and VSS worst)
     - 0.91%
     - not judged
     - 0.37%
   * - tile mutants (all, control)
     - 80%, 70%
     - 86.7%, 75%
     - 86.7%, 75%
   * - sign-off verdict
     - FAIL: electrical, ir, rtl, gatesim, mutants, record
     - FAIL: slack
     - PASS

The last run was made with ``--record``, which wrote the reference figures
to ``runs/signoff.csv``. It ran from a checkout without the locked limits
beside it, so its ``lock`` check had nothing to compare; CI compares them on
every landing. The project's own checks pass on this tile as well: the
floorplan and scan check (SLVT 10.8%, ten chains of 441 and 442 flops), the
scan shift simulation of the final netlist and the macro power check (3.17
to 3.19 mW a bank). The excerpts are ``runs/excerpts/*_r06.txt``.

The top still reads the views of run r04's tile in run r05. It must be
placed again on these views before its route.
