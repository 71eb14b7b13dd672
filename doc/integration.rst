Integration notes
=================

We hand the engine over as one hard macro, ``msm_engine``, that contains
four placed instances of the hardened tile ``msm_tile``. It sits on the chip
beside the pairwise-force pipelines. Its chip links leave on the north edge,
and its grid streams, register port, clocks, resets and test pins leave on
the south edge. The ports and registers are specified in the interface
document. The tile can also be placed in another top, and its outline, pins
and budgets are given at the end of these notes.

Views
-----

``make handoff`` builds the views from a clean checkout into
``build/handoff``. Nothing built is committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``msm_engine.gds``, ``msm_tile.gds``
     - layout. The engine's contains the routed tile in all four instances,
       which the target checks layer by layer against ``msm_tile.gds``.
   * - ``msm_tile.lef``
     - tile abstract, for a top of its own
   * - ``msm_tile_slow.lib``, ``msm_tile_fast.lib``, ``msm_tile_typical.lib``
     - tile timing model with its clock insertion delay
   * - ``msm_engine.v``, ``msm_tile.v``
     - final netlists with scan. The engine's netlist instantiates
       ``msm_tile``, whose module is in ``msm_tile.v``.
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typical.spef``
     - parasitics of the level's nets, which end at the tile pins in the
       engine's files
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_bist.sdc``
     - constraints of each mode
   * - ``MANIFEST.tsv``
     - commit, and for each file its level, the stage that wrote it, its
       source in the build, its corner or mode and its sha256

The corners are SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V,
25 C). Setup is signed off at SS and hold at SS and FF. The kit has one set of
RC rules, so the three SPEF files of a level hold the same extraction.

- Each tile Liberty view is written in an OpenROAD session with only its own
  corner loaded, and with no driving cell on the ports, so that no port
  driver is counted into its arcs.
- Each SDC is written by ``write_sdc`` from the mode's constraints on the
  finished level, and it reads without any project script. The port delays
  name a reference pin, the clock pin of the register nearest the mean clock
  arrival, so the SDC applies to the final netlist with propagated clocks.
  The target reads each SDC back alone and stops unless it gives the same
  SDC and the same slack at all three corners.
- The engine's SDC is meant to be read flat. It is the SDC written with the
  tiles as blocks, as above, with its case analysis taken from the mode's
  constraints read flat, with the tile's netlist in every tile instance: it
  holds the SE pin of every scan flop in shift and every BIST-active
  register in bist, the tiles' included, and no tile pin. The target reads
  it back flat and stops unless it gives the same SDC and every constraint
  matches.
- For flat timing, link ``msm_engine.v`` with ``msm_tile.v``, read the
  tile's SPEF once for each instance (``u_tile0`` to ``u_tile3``) beside the
  engine's own, and read the engine's SDC of the mode, with nothing added.
  ``scripts/flat_timing.tcl`` runs it in this way.
- The kit has no layout for ``fakeram_256x64``. Its cells are empty in both
  GDS files (six in the tile, 26 in the engine) and are filled at chip
  assembly.
- The SRAM view is typical only and carries a 10% derate. Timing figures
  through a bank macro are therefore estimates.
- The engine has no LEF abstract or Liberty model in this release. Chip
  timing of the engine is flat, from its netlists and SPEF.

Outline and pins
----------------

The engine's die is 0 0 260.55 310.23 um, with the core at 1.08 1.08
259.47 309.15 (release 1.0: 0 0 264 314 um). Signals route on M1 to M7,
and M8 and M9 carry the engine's power mesh, so the chip routes nothing over
the engine. All pins lie over the spine. The
chip's bumps must keep the plan of VDD and VSS each on a 50 um grid of 16 um
pads, offset by half a pitch, which the engine's sign-off takes as its
supply points.

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 58

   * - Edge
     - Pins
     - Layers
     - Order from west to east
   * - north
     - 792
     - M3, M5, M7
     - for each link in the order xm, xp, ym, yp, zm, zp, its 66 tx pins
       and then its 66 rx pins
   * - south
     - 348
     - M3, M5, M7
     - ``grid_in_*``, ``grid_out_*``, ``core_clk``,
       ``core_rst_n``, ``fab_clk``, ``fab_rst_n``, ``scan_en``,
       ``test_clk``, ``test_mode``, ``scan_in``, ``scan_out``, ``ahb_*``

Pins sit on every second track of their layer and reach 0.3 um into the
die.

Power
-----

The engine's supply pins are its vertical M9 straps, 2.4 um wide, which run
from y = 1.071 to 312.669 um. The left edges of the VDD straps are at x =
4.48 + 7.2 k um (36 straps) and those of the VSS straps at x = 0.88 + 7.2 k um
(37 straps).

The engine's drop is analysed with the chip's bump pads placed straight over
it, VDD and VSS each on a 50 um grid of 16 um pads, the two grids offset
by half a pitch. Each pad lands on the M9 straps of the same net beneath it.

.. list-table:: Bump plan in engine coordinates (pad centres)
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
     - Pads
   * - VDD
     - 25, 75, 125, 175, 225
     - 25, 75, 125, 175, 225, 275
     - 30
   * - VSS
     - 50, 100, 150, 200, 250
     - 50, 100, 150, 200, 250, 300
     - 30

The static IR drop limit of 2.5% a rail is shared between the levels,
because their drops add. A sparser or offset bump map invalidates the engine's
drop figure, which must then be rerun with the real bump positions.

.. list-table:: IR drop share of each level
   :header-rows: 1

   * - Level
     - Share of each rail
     - Fed from
   * - ``msm_tile``
     - 0.5%
     - its M6 supply pins
   * - ``msm_engine``
     - 2.0%
     - the bump pads above

The bank clocks are never gated, so each of the 26 macros draws 3.03 mW
whenever ``core_clk`` runs.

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

``core_clk`` enters at the south edge, passes the clock mux in the middle of
the spine and branches to the spine's registers and to the four tile clock
pins. The engine's tree already allows for the tiles' insertion delay.

Both resets are synchronous and active low:

- Each reset must be driven from its own clock domain, with both edges
  synchronised by the chip, and its clock must run while it is low.
- The engine needs a reset low for one cycle only. It reports a core reset
  to the register port however short the reset is.
- ``fab_rst_n`` alone leaves the core domain running, so a solve, a BIST run,
  the streams and the links carry on.
- A core reset of one chip alone breaks the exchanges of its neighbours, so
  the core resets of a machine are only used together, as under Software
  below.
- ``test_mode`` and ``scan_en`` must be held at 0 in functional and BIST use.

Port budgets of the engine
--------------------------

The engine is timed with the external delays below, counted from the mean
clock arrival at its registers. The chip's logic outside the engine must fit
in them. Each input is timed with a ``BUFx2_ASAP7_75t_L`` driving it and
each output with a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - Input and output delay, max (min 0)
   * - ``grid_*``
     - ``core_clk``
     - 355 ps
   * - ``link_*``
     - ``core_clk``
     - 480 ps
   * - ``ahb_*``, ``fab_rst_n``
     - ``fab_clk``
     - 600 ps
   * - ``core_rst_n``, ``test_mode``, ``test_clk``, ``scan_en``,
       ``scan_in``, ``scan_out`` in func and bist
     - ``core_clk``
     - 355 ps
   * - all ports in shift
     - ``test_clk``
     - 4 ns

The minimum of 0 counts from the registers' mean arrival without
common-path credit, so a register that captures from an input needs this
much hold beyond its own hold time, with 5% OCV each way and 8 ps of
uncertainty::

    1.05 L_capture - 0.95 L_mean + 8 ps  =  0.1 L + 8 ps - 1.05 (L_mean - L_capture)

At the engine's mean of about 511 ps at SS that is 59 ps for a register at
the mean. The link receive registers are clocked early from taps of their own
(16 ps on average in the development run r16b), and the flow repairs the rest
with a 15 ps margin. There the link receive data took 856 hold buffers at
global route, about two for each bit. Release 1.0's count is not known. An
input path of the engine therefore holds its data at least that long inside
the engine, and a chip link register outside it can drive the port directly.

Chip links
----------

Each link direction is a 64-bit word with a valid and a one-bit credit that
runs the other way. The chip's serdes carries them between neighbours at any
latency, but must deliver each direction's words and credits in order and
without loss. The solve time grows with the latency, and the specification
(Cycle budget) gives the latency up to which three lanes meet the solve
budget. The links of neighbouring chips are wired as below, and the same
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
controlled over the AHB-Lite port. It tests all 26 macros at once with March
C-, each through its own engine.

1. Make sure that no solve runs (``STATUS.BUSY`` clear), that no frame is
   offered, and that no neighbour sends link words. Right after a machine
   reset and before ``RUN`` is set is the simplest point, and every chip can
   run BIST at once.
2. Write 1 to ``BIST_CTRL`` (0x20). ERROR means that the start was refused
   because the engine was not idle.
3. Poll ``STATUS`` (0x08) until ``BIST_DONE`` (bit 2) is set.
   ``BIST_CYCLES`` (0x2C) gives the length of the run, which is below 6,000
   core cycles (5,129 in bench run ``workload`` at commit a78dc40).
4. ``BIST_PASS`` (bit 3) set means every macro passed. Otherwise
   ``BIST_FAIL_MAP`` (0x24) names the failing macros (bit ``6 * tile +
   bank``, 24 and 25 for the staging banks) and ``BIST_FIRST_FAIL`` (0x28)
   the first failing macro, word and bit.
5. Clear ``ERRORS``, since a stray link word during BIST is counted as
   unexpected.

BIST overwrites every bank. The banks hold nothing between frames and the
coefficients are in registers, so nothing needs to be reloaded.

Scan
----

Scan is inserted by the flow, and every flop is on a chain. The engine has
56 chains, each from ``scan_in[n]`` to ``scan_out[n]``. The tile chains stay
inside their tile and pass straight between the engine's scan ports and the
tile's. No chain is longer than 600 flops, and lengths are within 10% of
each other.

.. list-table:: Scan chains (runs r09 and r14)
   :header-rows: 1

   * - Ports n
     - Chains
     - Flops a chain
     - Flops
   * - 0 to 15
     - the engine's own logic
     - 512 or 513
     - 8,205
   * - 16 + 10 t + k, k = 0 to 9
     - chain k of tile t, t = 0 to 3
     - 441 or 442
     - 4,416 a tile

For shift, set ``test_mode`` and ``scan_en`` to 1 and clock ``test_clk`` at up
to 100 MHz. ``test_mode`` moves both clock roots to ``test_clk``. Shift is the
only test mode that is timed. The shift SDC holds the SE pin of every scan
flop at 1, not ``scan_en``, because the timer passes no clock through a clock
gate whose test enable is held at 1. The engine's shift SDC holds the tiles'
scan flops in the same way and leaves the tiles' ``scan_en`` pins free, since
each reaches its tile's gates. Chip-level shift constraints must leave the
gates' test enables free in the same way.

The tile as a block
-------------------

The tile is a hard block of its own, with the abstract, Liberty views and SDC
listed above. Another top can place it by the figures in this section
without reading the flow.

Outline and orientation
~~~~~~~~~~~~~~~~~~~~~~~

The die is 0 0 99.198 148.77 um and the core 1.08 1.08 98.118 147.69
(14,757.7 um2 of die, against 15,205.5 um2 in release 1.0). The tile may be placed in R0 or MY only. MY puts the
pins on the west edge and keeps their order along it, so a tile on either
side of a spine faces it with the same order. MX and R180 would reverse the
order, and no orientation other than R0 and MY is timed or verified. The engine places tiles 0 and 1 in
R0 west of the spine and tiles 2 and 3 in MY east of it, with 4.1 um between
the tiles of a column.

Pins
~~~~

All 445 signal pins lie on the east edge, 0.3 um deep, on the horizontal
layers M4 (223 pins) and M6 (222), alternating from pin to pin at a pitch of
about 0.24 um. ``core_clk`` is on M6 in the middle of the edge. From it, the
groups run north and south in the order below, and within a group the ports
are in name order with bits ascending away from the clock pin.

.. list-table:: Pin groups from north to south (R0)
   :header-rows: 1

   * - Group
     - Pins
     - y (um)
   * - ``rd1_*``
     - 77
     - 127.884 to 109.644
   * - ``wr1_*``
     - 76
     - 109.456 to 91.404
   * - ``cmd_*``
     - 69
     - 91.216 to 74.896
   * - ``core_rst_n``
     - 1
     - 74.604
   * - ``core_clk``
     - 1
     - 74.384
   * - ``scan_*``
     - 21
     - 74.124 to 69.324
   * - ``cfg_*``
     - 21
     - 69.136 to 64.336
   * - ``bist_*``
     - 26
     - 64.044 to 58.064
   * - ``wr0_*``
     - 76
     - 57.804 to 39.824
   * - ``rd0_*``
     - 77
     - 39.564 to 21.324

Supply pins and blockages
~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are horizontal M6 straps, 0.288 um wide, that run from x =
1.08 to 98.118 um every 5.4 um, 28 for VSS from y = 1.449 um and 27 for VDD
from y = 1.833 um (lower edges). The top reaches them
from vertical M7 straps with M6 to M7 vias. The engine draws those vias with
a cut pitch of 0.078 um, because the default via arrays break the deck's cut
spacing.

The abstract obstructs M1 to M6 (and the threshold-voltage layers) over the
core, so a top can cross the tile
on M7 and above only. The engine keeps its own cells 3 um off every tile,
which leaves a routing channel along the pin edge, and its M5 and M6 straps
stop there too.

Spare cells
~~~~~~~~~~~

Each level holds spare cells for a later fix in metal only, 1% of its cells,
placed after global placement in regions of at most 20 um a side, every
region with logic holding at least one. In every ten spares there are two
INVx2, two NAND2x1 and one each of BUFx2, NOR2x1, AO21x1, OA21x2, AO22x1 and
SDFHx1, all LVT. The kit has no 2:1 mux, so AO22x1 with a spare inverter
stands in for one. The tile of run r15 has 221 spares. Every input is tied
low by the region's own ``spare_tie_N`` (net ``spare_low_N``), the logic
spares and their tie cells and nets are ``dont_touch``, and a fix must clear
that on the spare and its tie net before it rewires them. The spare flops
are scan flops on the ungated core clock with D tied low, stitched into the
chains and counted in their balance. ``build/LEVEL/spares.txt`` lists every
spare with its master and place.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The Liberty views give the delay from the ``core_clk`` pin to the tile's
clock sinks as clock tree paths, for a rising edge at the pin and without
derates. The top's tree starts the tile's clock pin earlier than its own
registers by about this delay.

.. list-table:: Clock insertion delay of the tile (run r15, rising edge, ps)
   :header-rows: 1

   * - Corner
     - Shortest
     - Longest (estimate)
   * - SS
     - 142.4
     - 214.4
   * - TT
     - 110.4
     - 161.6
   * - FF
     - 92.7
     - 132.3

Release 1.0's views (run r14) gave 141.2 and 196.7 ps at SS. In release 1.1
the gated registers hang on copies of their gates one level above a leaf,
and the registers' mean latency is 198.6 ps at SS on the extracted tile.

The longest path ends at a bank macro's clock pin, whose load comes from the
typical-only view, so that column is an estimate.

Port budgets
~~~~~~~~~~~~

Every tile port apart from the clock, the reset and the scan ports is a
register at the pin. Each side of the boundary owns 45% of the core period:

- An input must arrive at the pin within 400 ps of the ``core_clk`` edge at
  the tile's registers, and may change from that edge on (input delay 400 ps
  max and 0 min, counted from the registers' mean clock arrival).
- An output is valid at the pin at least 400 ps before the next edge at the
  tile's registers and holds until that edge (output delay 400 ps max and 0
  min).
- Each input is timed with a ``BUFx2_ASAP7_75t_L`` driving the pin, and the
  top must hold its transition at the pin within 320 ps. Every input of the
  Liberty views carries that limit.
- Each output is driven by a ``BUFx4f_ASAP7_75t_L`` at the pin and is timed
  with 45 fF, the longest net of the engine into its spine. The top's net
  and pins on an output must stay within 45 fF.
- In shift, ``test_clk`` reaches the tile on ``core_clk``, and every port
  gets 4 ns each way (min 0) with the same driver and load.

.. list-table:: Tile port budgets against ``core_clk`` in func and bist (888.9 ps)
   :header-rows: 1
   :widths: 22 40 8 30

   * - Interface
     - Ports
     - Dir
     - Budget
   * - station write
     - ``wrN_valid``, ``wrN_addr[10:0]``, ``wrN_data[63:0]`` (N = 0, 1)
     - in
     - 400 ps, 320 ps transition
   * - station read request
     - ``rdN_valid``, ``rdN_addr[10:0]``
     - in
     - 400 ps, 320 ps transition
   * - station read data
     - ``rdN_data[63:0]``, ``rdN_data_valid``
     - out
     - 400 ps, 45 fF
   * - pass command
     - ``cmd_valid``, ``cmd_kind``, ``cmd_level``, ``cmd_axis``,
       ``cmd_acc``, ``cmd_nxw``, ``cmd_ny``, ``cmd_nz``, ``cmd_src``,
       ``cmd_dst``, ``cmd_ghost_lo``, ``cmd_ghost_hi``,
       ``cmd_ghost_stride``, ``cmd_abort``
     - in
     - 400 ps, 320 ps transition
   * - pass done
     - ``cmd_done_conv``, ``cmd_done_stream``
     - out
     - 400 ps, 45 fF
   * - coefficient load
     - ``cfg_valid``, ``cfg_addr[3:0]``, ``cfg_data[15:0]``
     - in
     - 400 ps, 320 ps transition
   * - BIST start
     - ``bist_start``
     - in
     - 400 ps, 320 ps transition
   * - BIST result
     - ``bist_done``, ``bist_fail_any``, ``bist_fail_map[5:0]``,
       ``bist_fail_bank[2:0]``, ``bist_fail_addr[7:0]``,
       ``bist_fail_bit[5:0]``
     - out
     - 400 ps, 45 fF
   * - reset
     - ``core_rst_n``
     - in
     - 400 ps, 320 ps transition
   * - scan
     - ``scan_en``
     - in
     - 400 ps, 320 ps transition
   * - scan
     - ``scan_in[9:0]``
     - in
     - 700 ps, 320 ps transition
   * - scan
     - ``scan_out[9:0]``
     - out
     - 400 ps, 45 fF

The views are written without the constraints' output load. With it,
``write_timing_model`` counted the output buffer's delay into 45 fF twice,
and run r10's views read every clock-to-output arc 47 to 61 ps slower than
the tile's own timing, which hides hold misses at the top.

``make budget-use`` times the engine flat in func at SS and takes, for each
interface, the latest and the earliest arrival at the tile pins over the
four instances, each counted from the mean clock arrival at that instance's
own registers. It fails when an interface uses more than its budget, changes
before the mean edge, or has no pin or no timed arrival. A pin is read at the
first cell inside the tile, so the tile's short wire to the pin is left out.
The figures below come from run r14, the release run, with ``make
budget-use`` in its clean checkout after ``make signoff``
(``runs/excerpts/budget_use_r14.txt``). They equal run r13b's, whose
netlists and DEF r14 repeats byte for byte. They rest on the typical-only SRAM
view where a path touches a bank, so they are estimates.

.. list-table:: Use of the tile port budgets in the engine (run r14, func, SS)
   :header-rows: 1

   * - Interface
     - Dir
     - Latest arrival (ps)
     - Budget (ps)
     - Use
     - Hold margin (ps)
   * - station write
     - in
     - 326.0
     - 400.0
     - 81.5%
     - 51.5
   * - station read request
     - in
     - 397.9
     - 400.0
     - 99.5%
     - 86.6
   * - station read data
     - out
     - 206.4
     - 488.9
     - 42.2%
     - 57.5
   * - pass command
     - in
     - 395.5
     - 400.0
     - 98.9%
     - 78.9
   * - pass done
     - out
     - 151.2
     - 488.9
     - 30.9%
     - 69.2
   * - coefficient load
     - in
     - 373.0
     - 400.0
     - 93.2%
     - 102.7
   * - BIST start
     - in
     - 366.5
     - 400.0
     - 91.6%
     - 133.5
   * - BIST result
     - out
     - 165.2
     - 488.9
     - 33.8%
     - 62.8
   * - reset
     - in
     - 628.9
     - 400.0
     - 157.2%
     - 187.1
   * - scan
     - in
     - 643.2
     - 400.0
     - 160.8%
     - 67.9
   * - scan
     - out
     - 239.3
     - 488.9
     - 49.0%
     - 87.2

Release 1.1 removes both misses at their cause. The tiles now take their
reset from a register of the engine that drives only their four pins, and the
tile gives its scan inputs 700 ps, since scan data is taken only in shift and
the engine's scan pins already carry the port's own 355 ps. The budget use of
release 1.1 has not been measured yet, because the engine of run r15 was not
routed. The table below is release 1.0's.

In run r14 the tile registers' mean clock arrival was 414.0 to 439.1 ps and
the top's own 459.9 ps, so the tiles' clock ran 21 to 46 ps early and every
input budget carried that skew. Every interface but two stays within its
budget. The tiles' scan inputs come straight from the engine's scan pins,
so their use includes the engine's own input budget on those pins, and the
tiles' reset comes from the top's reset register through a tree of buffers.
Both go over their 400 ps (157% and 161%), which flat timing covers: the
engine meets setup and hold flat in every mode (run r14), but a top that
reuses the tile must give these two inputs the same room.

The budgets hold only if the clock edge at the tile's registers lines up
with the top's registers that face them, which is what the insertion delay
above is for. The tile's IR drop share is 0.5% of each rail, counted from its
M6 pins, and the top's drop adds to it.
