Integration notes
=================

We hand the engine over as one hard macro, ``msm_engine``, that contains
four placed instances of the hardened tile ``msm_tile``. It sits on the chip
beside the pairwise-force pipelines, with its chip links toward the link
serdes on its north edge and its grid streams, register port, clocks, resets
and test pins on its south edge, all of them over the middle 52 um of the
edge. The ports and registers are listed in the interface document.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - View
     - Levels
     - Use
   * - GDS
     - both
     - chip assembly, DRC and LVS
   * - LEF abstract
     - both
     - placement and routing of the level above
   * - Liberty timing model
     - both
     - timing of the level above, including the clock insertion delay
   * - Verilog netlist with scan
     - both
     - simulation, equivalence and chip-level scan stitching
   * - SPEF
     - both
     - flat timing with extracted parasitics
   * - SDC for func, shift and bist
     - msm_engine
     - the engine's clocks, port delays and case analysis

The ``Makefile`` builds every view from a clean checkout. Cell counts,
timing and IR drop of each build are recorded in ``runs/``. The SRAM timing
rests on a typical-only ``fakeram_256x64`` view with a 10% derate, so every
timing figure that crosses a macro is an estimate.

The engine routes signals on M1 to M7 and owns M8 and M9 for its power mesh,
so the chip routes nothing over it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Frequency
     - Notes
   * - ``core_clk``
     - 1.125 GHz
     - one eighth of the 9 Gb/s link lane rate, and the clock of the link
       words, the streams and every register
   * - ``fab_clk``
     - 750 MHz
     - AHB-Lite port, asynchronous to ``core_clk``
   * - ``test_clk``
     - 100 MHz
     - scan shift only, selected on both roots by ``test_mode``

The engine is timed with the external delays below on its inputs and
outputs. The chip's logic outside the engine must fit in them.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Ports
     - Clock
     - Input and output delay
   * - ``grid_*``
     - ``core_clk``
     - 355 ps
   * - ``link_*``
     - ``core_clk``
     - 480 ps
   * - ``ahb_*``
     - ``fab_clk``
     - 600 ps
   * - every port in shift mode
     - ``test_clk``
     - 4 ns

``core_rst_n`` and ``fab_rst_n`` are synchronous and active low. Each must be
driven from its own clock domain, with both edges synchronised by the chip,
and its clock must run while it is low. The engine itself needs the reset low
for one cycle only, and it reports a core reset to the register port however
short it is. A core reset of one chip alone breaks the exchanges of its
neighbours, so the core resets of a machine are only used together, as below.

Power
-----

The static IR drop limit of 2.5% a rail is shared between the levels because
their drops add. A tile is allowed 0.5% and the top 2.0%. The top's analysis
assumes that the engine is fed straight from the chip's bump pads, VDD and VSS
each on a 50 um grid of 16 um pads over the whole engine, landing on its top
power straps. A sparser or offset bump map invalidates the top's drop figure,
which must then be rerun with the real bump positions. This follows the usual
practice of spreading supply pads evenly and placing them over the block's own
supply entry ("Chip IO ring and pad planning, from structure to IP checklist",
section 4.4).

The bank clocks are never gated, so each of the 26 macros draws 3.03 mW
whenever ``core_clk`` runs.

Chip links
----------

Each link direction is a 64-bit word with a valid and a one-bit credit that
runs the other way. The chip's serdes carries them between neighbours at any
latency, but must deliver each direction's words and credits in order and
without loss. The links of neighbouring chips are wired as below, and the same
pattern holds for y and z. The 8 x 4 x 4 torus wraps in every axis.

.. list-table:: Wiring between chip A and its +x neighbour B
   :header-rows: 1

   * - From
     - To
   * - A ``link_xp_tx_data``, ``link_xp_tx_valid``
     - B ``link_xm_rx_data``, ``link_xm_rx_valid``
   * - B ``link_xm_rx_credit``
     - A ``link_xp_tx_credit``
   * - B ``link_xm_tx_data``, ``link_xm_tx_valid``
     - A ``link_xp_rx_data``, ``link_xp_rx_valid``
   * - A ``link_xp_rx_credit``
     - B ``link_xm_tx_credit``

A single chip with each ``xp`` looped to its own ``xm`` (and likewise in y and
z) solves a periodic 16 x 16 x 16 grid. The testbench runs in that form.

Software
--------

Every chip of the machine must run the same level count, and software keeps
the sum of absolute coefficients of each level at or below 1.0 (32768).

Bring-up:

1. Hold ``core_rst_n`` and ``fab_rst_n`` low on every chip with the clocks
   running, then release them.
2. On every chip, read ``ID`` until it answers OKAY with 0x4D534D01. An
   access gets ERROR for a few cycles after a core reset.
3. Write ``ERRORS`` with 0x7, then ``LEVELS``, the 15 ``COEF`` words, and
   ``WATCHDOG`` if the reset value does not fit.
4. Run BIST now if it is wanted (see below).
5. Once every engine of the machine has passed step 3, set ``CTRL.RUN`` on
   every chip.

From then on every chip takes a frame from its charge-spreading pipelines
whenever one begins, and returns the potentials. The pipelines may send a
frame at one beat a cycle, and ``grid_in_ready`` stays high through it.
``FRAMES`` counts a frame when its last potential beat is taken, and
``STATUS.ERROR`` shows an error.

``WATCHDOG`` must exceed the longest phase with a link copy, including the
time that a neighbour takes to reach the same exchange. Chips begin a solve
when their own frame arrives, so the spread of frame arrival across the
machine adds to it. The reset value is 65,536 cycles (58 us). A phase times
out when its cycle count reaches ``WATCHDOG``, so a value written below the
count of the running phase times it out at once.

Recovery after an error on any chip:

1. Read ``ERRORS`` on every chip for the record. Its ``LINK`` field names the
   link of the first link error.
2. Assert ``core_rst_n`` on every engine of the machine, so that all are in
   reset together for longer than a word or a credit can spend on a link,
   then release them. The fabric reset is not needed.
3. Repeat steps 2 to 5 of the bring-up. ``LEVELS`` and ``COEF`` return to
   their reset values with the core reset and must be written again.

A framing error on one chip also needs this recovery, because that chip's
aborted solve leaves its neighbours waiting. Words of an exchange that were
already on a link at the abort still arrive and are flagged as unexpected
words, so ``ERRORS`` bit 1 may be set beside bit 2. The frames in flight at the
error give no potentials, and the output resumes with a frame that begins
with ``grid_out_first``.

Recovery of a single chip is not safe. The link model in the specification
(section Link model) shows a word written into the wrong frame when an aborted
or reset chip carries on alone, and an exchange that times out when ``RUN`` is
set while a neighbour is still in reset.

Memory BIST
-----------

BIST runs at speed on the functional clocks (``test_mode`` at 0) and is
controlled over the register port.

1. Make sure that no solve runs (``STATUS.BUSY`` clear), that no frame is
   offered, and that no neighbour sends link words. Right after a machine
   reset and before ``RUN`` is set is the simplest point, and every chip can
   run BIST at once.
2. Write ``BIST_CTRL`` with 1. ERROR means that the start was refused because
   the engine was not idle.
3. Poll ``STATUS`` until ``BIST_DONE`` is set. ``BIST_CYCLES`` gives the
   length of the run, which is below 6,000 core cycles (5,129 in bench run
   ``workload`` at commit a78dc40).
4. ``BIST_PASS`` set means every macro passed. Otherwise ``BIST_FAIL_MAP``
   names the failing macros (bit ``6 * tile + bank``, 24 and 25 for the
   staging banks) and ``BIST_FIRST_FAIL`` the first failing macro, word and
   bit.
5. Clear ``ERRORS``, since a stray link word during BIST is counted as
   unexpected.

BIST overwrites every bank. The banks hold nothing between frames and the
coefficients are in registers, so nothing needs to be reloaded.

Scan
----

Scan is inserted by the flow, and every flop is on a chain. The RTL has
``SCAN_CHAINS`` = 48 ports each way (8 of the top's own and 10 for each tile),
and the counts are fixed after synthesis and recorded in ``runs/``. Ports 0 to
7 carry the top's chains, and ports ``8 + 10 * t`` to ``17 + 10 * t`` the
chains of tile ``t``, which stay inside their tile and pass straight between
the engine's scan ports and the tile's. No chain is longer than 600 flops, and
lengths are within 10% of each other.

For shift, set ``test_mode`` and ``scan_en`` to 1 and clock ``test_clk`` at up
to 100 MHz. ``test_mode`` moves both clock roots to ``test_clk``. Shift is the
only test mode that is timed. In functional and BIST use, ``test_mode`` and
``scan_en`` must be held at 0.
