Interface
=========

This note gives what is seen at the ports of ``msm_engine`` and ``msm_tile``
and at the registers. We write it so that the engine can be verified from its
pins alone. The
number formats, the solve and the program are described in the specification.
Every signal is sampled at the rising edge of its clock, and a transfer on a
valid/ready pair happens at an edge where both are high.

Engine ports
------------

``SCAN_CHAINS`` is ``TOP_SCAN_CHAINS + 4 * TILE_SCAN_CHAINS`` from
``msm_pkg``, which is 56. Every port other than the clocks, resets and test
inputs is synchronous to ``core_clk``, except the AHB port, which is
synchronous to ``fab_clk``.

.. list-table:: Clocks, resets and test (south edge)
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - core clock, 1.125 GHz
   * - ``fab_clk``
     - in
     - fabric clock, 750 MHz, asynchronous to ``core_clk``
   * - ``test_clk``
     - in
     - scan shift clock, 100 MHz
   * - ``core_rst_n``
     - in
     - core reset, synchronous to ``core_clk``, active low
   * - ``fab_rst_n``
     - in
     - fabric reset, synchronous to ``fab_clk``, active low
   * - ``test_mode``
     - in
     - 1 selects ``test_clk`` on both clock roots
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[SCAN_CHAINS-1:0]``
     - in
     - chain inputs
   * - ``scan_out[SCAN_CHAINS-1:0]``
     - out
     - chain outputs, low in RTL until scan is inserted

.. list-table:: Grid streams (south edge, core_clk)
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Description
   * - ``grid_in_data[63:0]``
     - in
     - two charge points, even x in bits 31:0
   * - ``grid_in_valid``
     - in
     - beat valid
   * - ``grid_in_first``
     - in
     - beat 0 of a frame
   * - ``grid_in_last``
     - in
     - beat 2,047 of a frame
   * - ``grid_in_ready``
     - out
     - engine takes the beat, driven from a register
   * - ``grid_out_data[63:0]``
     - out
     - two potential points, even x in bits 31:0
   * - ``grid_out_valid``
     - out
     - beat valid
   * - ``grid_out_first``
     - out
     - beat 0 of a frame
   * - ``grid_out_last``
     - out
     - beat 2,047 of a frame
   * - ``grid_out_ready``
     - in
     - consumer takes the beat

.. list-table:: AHB-Lite register port (south edge, fab_clk)
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Description
   * - ``ahb_hsel``
     - in
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1 for a write
   * - ``ahb_hsize[2:0]``
     - in
     - must be 3'b010 (word)
   * - ``ahb_hburst[2:0]``
     - in
     - ignored, every beat is a single access
   * - ``ahb_hprot[3:0]``
     - in
     - ignored
   * - ``ahb_hwdata[31:0]``
     - in
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - bus ready
   * - ``ahb_hrdata[31:0]``
     - out
     - read data, 0 for writes and errors
   * - ``ahb_hreadyout``
     - out
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1 for ERROR

.. list-table:: Chip link D, for D in xm, xp, ym, yp, zm, zp (north edge, core_clk)
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Description
   * - ``link_D_tx_data[63:0]``
     - out
     - word sent to the neighbour
   * - ``link_D_tx_valid``
     - out
     - one word this cycle
   * - ``link_D_tx_credit``
     - in
     - one credit from the neighbour this cycle
   * - ``link_D_rx_data[63:0]``
     - in
     - word from the neighbour
   * - ``link_D_rx_valid``
     - in
     - one word this cycle
   * - ``link_D_rx_credit``
     - out
     - one credit to the neighbour this cycle

The link index used in registers is 0 to 5 in the order xm, xp, ym, yp, zm,
zp. Scan ports 0 to ``TOP_SCAN_CHAINS - 1`` carry the top's own chains, and
port ``TOP_SCAN_CHAINS + TILE_SCAN_CHAINS * t + k`` carries chain ``k`` of
tile ``t``.

Grid input
----------

A frame is 2,048 beats in stream order (x fastest, then y, then z), with
``grid_in_first`` on beat 0 and ``grid_in_last`` on beat 2,047. The producer
must keep a beat's data, first and last stable from the cycle it raises valid
until the beat is taken, and must not wait for ready before raising valid.

``grid_in_ready`` comes from a register in front of a two-entry skid, so a
change of state shows on ready one cycle later.

- For a core reset sampled low at edges 1 to n, ready is low at edges 2 to
  n + 2 and rises at edge n + 3 at the earliest. A beat taken at edge 1 is
  lost with the reset. While BIST runs, ready is low.
- After a core reset, a framing error or an aborted solve the input is out of
  sync (``STATUS.IN_SYNC`` clear). It takes beats and drops them until a beat
  with ``grid_in_first`` arrives. That beat is kept as beat 0 of the next
  frame, and ``IN_SYNC`` sets.
- While the engine is idle and ``CTRL.RUN`` is clear, the input takes no beat
  if it is in sync. Out of sync, it keeps the first beat of the next frame,
  takes at most one beat after it, and then holds ready low.
- A solve starts when the first beat is at the head of the skid, the engine is
  idle, ``RUN`` is set and BIST is not running. The first phase is preloaded
  while the engine is idle, so the load starts in the same cycle and ready
  stays high from beat 0 to beat 2,047 of a full-rate load.
- During the load, a ``grid_in_first`` on any beat but beat 0, a
  ``grid_in_last`` on any beat but 2,047, or a beat 2,047 without
  ``grid_in_last`` is a framing error. So is a beat without
  ``grid_in_first`` that reaches the head of the skid while the engine is idle
  and in sync, such as a beat beyond the end of a frame. A framing error sets
  ``ERRORS`` bit 2, aborts a running solve and clears ``IN_SYNC``.
- After a framing error the input drops beats up to the next
  ``grid_in_first``. A beat that carries a misplaced ``grid_in_first`` is not
  dropped, and it starts the next frame.

The load accepts one beat a cycle, so a producer at full rate loads a frame
in 2,048 cycles, and its last beat comes 2,047 cycles after its first. A frame
that arrives in the cycle BIST starts is held in the input until BIST ends.

Grid output
-----------

The engine sends 2,048 beats for every completed solve, from tile 0 to tile 3,
with ``grid_out_first`` on beat 0 and ``grid_out_last`` on beat 2,047. Data,
first and last stay stable while valid is high and ready is low. The consumer
may hold ready low for any time, and the solve then stays busy.

An abort sends no further potentials of its frame. A core reset or an abort
during the unload ends the frame without ``grid_out_last``, so a consumer that
resynchronises on ``grid_out_first`` never merges two frames. For a core reset
sampled low at edges 1 to n, ``grid_out_valid`` is low from edge 2 until the
unload of the next solve.

The solve time is ``b - a``, where the frame's last charge beat is taken at
core edge ``a`` and ``grid_out_valid`` of the first potential beat is first
sampled high at edge ``b``. ``SOLVE_CYCLES`` counts this interval from the
pins, from the cycle in which the last charge beat is accepted to the cycle in
which the first potential beat is valid. ``FRAMES`` counts a frame when its
last potential beat is taken.

Chip links
----------

Each link direction carries at most one word a cycle. The engine counts every
cycle in which ``link_D_tx_credit`` is high as one credit, and sends a word
(``link_D_tx_valid`` high) only while its credit count is above zero. Credits
may arrive at any time, also before this chip has opened the exchange that
will use them.

A credit is counted one cycle after it is sampled, and the engine never has
more words in flight on a direction than the credits it has received.

On the receive side the engine raises ``link_D_rx_credit`` for one cycle for
each word that it has reserved. The credits of an exchange start when its
receive copy starts and follow one a cycle until the copy's word count is
reached, and they are only given inside a solve. A neighbour may delay words
and credits by any number of cycles, but must deliver each direction's words
in order.

- Every word that arrives while ``link_D_rx_valid`` is high is held in one
  receive register and written in the next cycle into the bank address
  reserved for it, so the engine never stalls a link word.
- A word that arrives when no receive copy is open on that link, or beyond
  the credits given, is an unexpected word. It is dropped and sets ``ERRORS``
  bit 1, and a running solve is aborted.
- A phase that contains a link copy times out when its cycle count reaches
  ``WATCHDOG`` (count >= ``WATCHDOG``). It sets ``ERRORS`` bit 0 and aborts
  the solve. Phase 0 holds only the load, so the first phase that the
  watchdog counts is phase 1, which starts once 256 charge words are loaded.
  A ``WATCHDOG`` of 0 makes every such phase time out at once, and a value
  written below the count of the running phase times out at once.
- A link error sets its ``ERRORS`` bit and aborts the solve three cycles
  after the edge that samples the word or at which the count reaches
  ``WATCHDOG``. Credits go on until then, so a phase that times out gives
  W + 3 credits for a ``WATCHDOG`` of W (3 with ``WATCHDOG`` 0).
- For a core reset sampled low at edges 1 to n, ``tx_valid`` and
  ``rx_credit`` are low from edge 2 until the next solve raises them. Words
  and credits that arrive at edges 1 to n + 1 are dropped without an error,
  and the credit count is cleared.
- While BIST runs no credit is given, and a word that arrives is unexpected.

An abort closes every open exchange and stops the credits. Words that a
neighbour, or on a looped-back link this chip itself, had already sent for
the aborted exchange still arrive, and each is dropped as an unexpected word
(``ERRORS`` bit 1). The abort does not clear the transmit credit count, so
credits that a neighbour gave for the aborted exchange remain counted. Either
effect can put a word into the wrong frame, which is why the whole machine is
reset after any abort, as shown by the link model in the specification.

AHB-Lite port
-------------

An access starts at a ``fab_clk`` edge where ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY transfers get a
zero-wait OKAY.

- An access with ``ahb_hsize`` other than word, or with ``ahb_haddr[1:0]``
  not zero, gets ERROR at once and does not reach the core.
- Every register is in the core domain. A register access holds
  ``ahb_hreadyout`` low until the core has acknowledged it, for a number of
  wait states that depends on the phase of the two clocks.
- An address outside the register map gets ERROR.
- ERROR is the two-cycle response, with ``ahb_hreadyout`` low and ``ahb_hresp``
  high, then both high.
- A write to a read-only register gets OKAY and changes nothing. A read of the
  write-only ``BIST_CTRL`` returns 0. A ``COEF`` read returns bits 15:0 with
  bits 31:16 at 0. No register has a side effect on read.

Register map
------------

Offsets are byte offsets. Every register is 32 bits, and bits not listed read
as 0 and are ignored on write.

.. list-table:: Registers
   :header-rows: 1
   :widths: 12 20 8 14 46

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4D534D01
     - identification
   * - 0x04
     - CTRL
     - RW
     - 0
     - bit 0 RUN, the input may start frames
   * - 0x08
     - STATUS
     - RO
     - 0
     - see below
   * - 0x0C
     - LEVELS
     - RW
     - 3
     - bits 1:0 level count, 1 to 3
   * - 0x10
     - WATCHDOG
     - RW
     - 0x10000
     - bits 19:0 phase limit in core cycles
   * - 0x14
     - ERRORS
     - RW1C
     - 0
     - see below
   * - 0x18
     - FRAMES
     - RO
     - 0
     - bits 15:0 frames completed (last potential beat taken), wrapping
   * - 0x1C
     - SOLVE_CYCLES
     - RO
     - 0
     - bits 19:0 solve time ``b - a`` (Grid output), loaded at edge
       ``b + 1``. A solve aborted at a later edge still sets it, and one
       aborted by that edge does not.
   * - 0x20
     - BIST_CTRL
     - WO
     - n/a
     - bit 0 START
   * - 0x24
     - BIST_FAIL_MAP
     - RO
     - 0
     - bit m set when macro m failed
   * - 0x28
     - BIST_FIRST_FAIL
     - RO
     - 0
     - see below
   * - 0x2C
     - BIST_CYCLES
     - RO
     - 0
     - bits 15:0 core cycles of the last BIST run
   * - 0x40 to 0x78
     - COEF
     - RW
     - 0
     - bits 15:0 signed Q1.15 coefficient

``COEF`` for level ``n`` (1 to 3) and tap ``k`` (0 to 4) is at
``0x40 + 4 * (5 * (n - 1) + k)``.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - BUSY
     - a solve runs, from its start to the last potential beat taken or an
       abort
   * - 1
     - BIST_BUSY
     - a BIST run is in progress
   * - 2
     - BIST_DONE
     - the last BIST run has finished, cleared by the next start
   * - 3
     - BIST_PASS
     - BIST_DONE and no macro failed
   * - 4
     - ERROR
     - any of ``ERRORS`` bits 2:0 is set
   * - 5
     - IN_SYNC
     - the input has seen ``grid_in_first`` since the last core reset,
       framing error or aborted solve

.. list-table:: ERRORS
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - TIMEOUT
     - a phase with a link copy exceeded ``WATCHDOG``
   * - 1
     - UNEXPECTED
     - a link word arrived with no credit outstanding
   * - 2
     - FRAMING
     - a frame marker on the input was misplaced or missing
   * - 10:8
     - LINK
     - link index of the first link error since bits 0 and 1 were both clear
       (read only). A timeout names the lowest link whose receive or
       transmit copy of the phase is still open.

Writing 1 to bits 2:0 of ``ERRORS`` clears them. An error event in the same
cycle as the clear wins, so the bit stays set. Clearing bits 0 and 1 leaves
``LINK`` unchanged, so it reads the link of the last recorded link error until
a link error arrives while both bits are clear and replaces it. A link error
in the cycle of the clear sets its bit but leaves ``LINK`` as it was. A core
reset sets ``LINK`` to 0.

``BIST_FAIL_MAP`` bit ``6 * t + b`` is bank ``b`` of tile ``t``, and bits 24
and 25 are the two staging banks. ``BIST_FIRST_FAIL`` holds the first failure
of the last run, with bit 31 valid, bits 20:16 the macro number, bits 15:8 the
word address and bits 5:0 the lowest failing bit. When several macros fail
first in the same cycle, the lowest macro number is kept.

Tile ports
----------

Every tile port, apart from the clock, the reset and the scan ports, is a
register at the pin with nothing between the register and the pin.

.. list-table:: msm_tile ports
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - core clock (test_clk in shift mode)
   * - ``core_rst_n``
     - in
     - synchronous active-low reset, registered once at the pin
   * - ``wr0_valid``, ``wr1_valid``
     - in
     - station write
   * - ``wr0_addr[10:0]``, ``wr1_addr[10:0]``
     - in
     - tile word address
   * - ``wr0_data[63:0]``, ``wr1_data[63:0]``
     - in
     - write data
   * - ``rd0_valid``, ``rd1_valid``
     - in
     - station read request
   * - ``rd0_addr[10:0]``, ``rd1_addr[10:0]``
     - in
     - tile word address
   * - ``rd0_data[63:0]``, ``rd1_data[63:0]``
     - out
     - read data
   * - ``rd0_data_valid``, ``rd1_data_valid``
     - out
     - read data valid
   * - ``cmd_valid``
     - in
     - one-cycle pass start
   * - ``cmd_kind[1:0]``
     - in
     - 0 convolution, 1 restriction, 2 prolongation
   * - ``cmd_level[1:0]``
     - in
     - 0 to 2 for levels 1 to 3, selects the coefficient set
   * - ``cmd_axis[1:0]``
     - in
     - 0 x, 1 y, 2 z
   * - ``cmd_acc``
     - in
     - convolution accumulates onto the output
   * - ``cmd_nxw[3:0]``
     - in
     - input words per row, 1 to 8
   * - ``cmd_ny[4:0]``
     - in
     - input rows per plane, 1 to 16
   * - ``cmd_nz[2:0]``
     - in
     - input planes, 1 to 4
   * - ``cmd_src[10:0]``, ``cmd_dst[10:0]``
     - in
     - input and output array bases
   * - ``cmd_ghost_lo[10:0]``, ``cmd_ghost_hi[10:0]``
     - in
     - ghost area bases
   * - ``cmd_ghost_stride[1:0]``
     - in
     - ghost stride GS, 1 to 3
   * - ``cmd_abort``
     - in
     - one-cycle stop of every pass
   * - ``cmd_done_conv``
     - out
     - one-cycle, last write of the convolution pass is in its bank
   * - ``cmd_done_stream``
     - out
     - one-cycle, last write of the restriction or prolongation pass is in
       its bank
   * - ``cfg_valid``
     - in
     - coefficient write
   * - ``cfg_addr[3:0]``
     - in
     - ``5 * level + tap``
   * - ``cfg_data[15:0]``
     - in
     - coefficient
   * - ``bist_start``
     - in
     - one-cycle BIST start
   * - ``bist_done``
     - out
     - run finished, held until the next start
   * - ``bist_fail_any``
     - out
     - a failure was seen
   * - ``bist_fail_map[5:0]``
     - out
     - failing banks
   * - ``bist_fail_bank[2:0]``
     - out
     - bank of the first failure
   * - ``bist_fail_addr[7:0]``
     - out
     - word of the first failure
   * - ``bist_fail_bit[5:0]``
     - out
     - lowest failing bit of the first failure
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[TILE_SCAN_CHAINS-1:0]``
     - in
     - chain inputs
   * - ``scan_out[TILE_SCAN_CHAINS-1:0]``
     - out
     - chain outputs, low in RTL

The tile's reset is registered once at the pin. While it is low no pass
runs, station requests are ignored, and ``rdN_data_valid`` and the done
outputs are low. The bank contents are kept.

Station ports
~~~~~~~~~~~~~

The station ports have fixed latencies and no back-pressure.

- Write. A write captured at the pin register at edge ``e`` is written into
  the macro at edge ``e + 1``. It is always accepted.
- Read. A request captured at edge ``e`` reads the macro at edge ``e + 1``,
  and data with ``rdN_data_valid`` are driven from the output register at
  edge ``e + 2``. Seen from the top, a request driven after edge ``k`` gives
  data after edge ``k + 3``.
- During a restriction or prolongation pass the tile drives the input words
  of each line on ``rd1_data`` with ``rd1_data_valid``, in the order given in
  the specification, and takes the pipe's output words from ``wr1_valid`` and
  ``wr1_data`` in arrival order, ignoring ``wr1_addr``.
- A restriction sends one word a cycle and a prolongation one word every two
  cycles, with one idle cycle between lines.

Commands
~~~~~~~~

The top sends the 15 coefficients over ``cfg`` at the start of every solve,
before the first pass. A pass starts with a one-cycle ``cmd_valid``, and its
``cmd_done_conv`` or ``cmd_done_stream`` pulse follows when its last write is
in the bank. A command that arrives while a pass of the same kind runs is
ignored, which is a program error. The top's pipe for the tile takes
``cmd_done_stream`` as the end of its pass. ``cmd_abort`` is registered at the
pin like every other input, and the tile is idle one cycle after it has been
captured. A stopped pass gives no done pulse after that.

BIST
~~~~

``bist_start`` starts the March C- run on the six banks. ``bist_done`` falls
after the start and rises when the run ends, and the fail outputs are valid
while it is high. The top starts a tile's BIST only while no pass and no
station access is active.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. "Order free" means that either order may be seen, but exactly one
of the listed outcomes.

.. list-table:: Engine
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``LEVELS`` or ``COEF`` write while ``BUSY``
     - ERROR, no change
   * - ``LEVELS``, ``COEF`` or ``BIST_CTRL`` write acted on in the cycle a
       solve starts
     - ERROR, no change and no BIST run, because the start has already
       latched the values
   * - ``LEVELS`` write of 0
     - ERROR, no change
   * - ``CTRL`` or ``WATCHDOG`` write during a solve
     - OKAY. ``RUN`` is read only when a frame starts, so clearing it lets
       the running solve finish and starts no new frame. A new ``WATCHDOG``
       applies at once, also to the phase in progress, which times out at
       once if its count has already reached the new value.
   * - ``LEVELS`` write while idle with the first phase preloaded
     - OKAY. The preloaded phase is dropped and loaded again with the new
       level count.
   * - ``BIST_CTRL.START`` while a solve runs, the input is in a frame or
       holds a beat, a link copy is open, a link receive register holds a
       word, or BIST runs
     - ERROR, no BIST run. The preloaded first phase holds only the load and
       does not block the start.
   * - Frame start arriving in the cycle BIST starts
     - held in the input until BIST ends, then the solve runs
   * - Frame offered while BIST runs
     - no beat taken until BIST is done
   * - ``BIST_CTRL`` write with bit 0 clear
     - OKAY, no effect
   * - ``ERRORS`` clear in the cycle an error of that kind occurs
     - the bit stays set
   * - Link errors on several links in the same cycle
     - one error is recorded. An unexpected word wins over a timeout, and
       ``LINK`` holds the lowest link index of that kind.
   * - Link error one to three cycles after another, up to its abort
     - its bit is also set, and ``LINK`` keeps the link of the first
   * - Unexpected link word while idle (no solve), or while ``BUSY`` once
       the unload has passed its last word to the seven-entry output FIFO
     - word dropped, ``ERRORS`` bit 1 set, nothing aborted. The waiting
       potential beats are still sent.
   * - Link word at edges 1 to n + 1 of a core reset sampled low at edges 1
       to n
     - dropped, no error
   * - Link credit at edges 1 to n + 1 of a core reset sampled low at edges
       1 to n
     - dropped, not counted
   * - Link credit while idle, or before the exchange opens
     - counted for the next exchange in program order
   * - Misplaced ``grid_in_first`` or ``grid_in_last`` during a load
     - framing error, solve aborted, input resynchronises on the next
       ``grid_in_first`` (a beat with a misplaced ``grid_in_first`` is that
       next first beat). Words of an exchange already in flight arrive as
       unexpected words.
   * - Beat without ``grid_in_first`` at the head of the input while idle and
       in sync
     - framing error, ``IN_SYNC`` cleared, the beat is dropped
   * - Beat without ``grid_in_first`` after a core reset, a framing error or
       an aborted solve
     - taken and dropped
   * - First beat offered with ``RUN`` clear
     - not taken while in sync. Out of sync, held in the input with at most
       one beat after it. The frame starts when ``RUN`` is set.
   * - Beat offered during a core reset sampled low at edges 1 to n
     - taken at edge 1 only if ready was already high, and then lost with the
       reset. Not taken at edges 2 to n + 2, and after that handled as any
       beat after a reset.
   * - ``grid_out_ready`` low during the unload
     - the unload waits, the solve stays busy, no timeout (the unload has no
       link copy)

.. list-table:: AHB accesses and resets
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Access while ``core_rst_n`` is low, or in flight when it falls
     - ERROR. A write may have acted before the reset (the reset then returns
       the register to its reset value) but never acts after it.
   * - Access in the first cycles after ``core_rst_n`` rises
     - ERROR until the fabric side has echoed the reset, then normal. A read
       that gets OKAY returns the reset value or a later written value.
   * - Core reset of a single cycle during an access
     - ERROR, as for any core reset
   * - Access while ``fab_rst_n`` is low
     - not taken, ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY
   * - Access in flight when ``fab_rst_n`` falls
     - the response is lost. The core acts on the access once or not at all,
       so a write changes its register at most once and a BIST start runs at
       most once.
   * - Access in the first cycle after ``fab_rst_n`` rises
     - wait states until the cancel handshake is idle, then a normal
       response
   * - Solve, BIST or link traffic during a fabric reset
     - not disturbed

.. list-table:: Tile
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Returned word (``wr1`` in a streaming pass) and a stream read on one
       bank in a cycle
     - the write takes the bank and the read is retried in the next cycle
   * - Two users of one bank in a cycle otherwise (lanes, streaming pass,
       ``wr0``, ``wr1``, ``rd0``, ``rd1``)
     - never issued, because the program gives every bank one user a phase
       and the model checks it
   * - Second pass of the same kind while one runs
     - ignored, a program error that the sequencer never issues
   * - ``cfg`` write during a pass
     - never issued, coefficients are loaded before the first pass
   * - ``cmd_abort`` in the cycle a pass ends
     - order free. The done pulse is seen or not, and the tile is idle
       afterwards.
   * - Station access or pass while BIST runs
     - never issued, the top starts BIST only while every user is idle
