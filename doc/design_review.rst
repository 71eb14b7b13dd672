Design review
=============

The plan was reviewed before any design work, with only the requirements and
the plan itself to go on. Every finding below came with a concrete failing case, and the
plan was fixed before the RTL was written. A second review of the fixed plan
found four more faults (SR-1 to SR-4), and one of their fixes changed the
restriction schedule (SR-5). Five more items came up while the design was
built and integrated (IR-1 to IR-7). IR-5 was closed by a corrected plan, not by a change of
the design. The plan of release 1.1 was reviewed on its own (G-1 to G-10, at the end).

Bench runs are named by their ``+test`` argument of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One chip's core is reset in the middle of an exchange. The reset drops
       the words arriving at that moment, later words land with no
       reservation, the sender's credits are lost and its other neighbours
       stall at their next exchange until the whole torus stops. A neighbour
       that never gives credits hangs the machine in the same way.
     - serious
     - A phase watchdog (``WATCHDOG``) and an unexpected-word check abort the
       solve, send no potentials for the frame and set ``ERRORS``. Link
       words are dropped while in reset. Software resets the engines of the
       whole machine together.
     - ``reset_exchange`` (core reset with words in flight, then a neighbour
       that withholds credits, then a clean frame after a machine reset), and
       the errors bench (``tests/bench/msm_errors_tb.sv``: a timeout with
       silent neighbours sets ``ERRORS`` bit 0 alone, one word with no receive
       copy open bit 1 alone, each with its ``LINK``)
   * - DR-2
     - The register crossing with one domain reset alone. (a) The core acts
       on a write and is reset before its acknowledge reaches the fabric
       side, then sees the request again and repeats it, so a BIST start
       runs twice. (b) A fabric reset drops the request while the
       acknowledge is high, and the first access after the reset completes
       early with stale data. (c) A held register that is reset hands 0 to
       the core. (d) A one-cycle core reset falls between fabric edges and
       the promised ERROR never comes.
     - serious
     - Leaving reset, each side waits until the other side's handshake
       signal is idle. The held registers have no reset. A core reset
       reaches the fabric side as a level held until the fabric side has
       echoed it, so an access in flight ends with ERROR however short the
       reset.
     - ``ahb_resets`` (each reset alone during a write and a read, one-cycle
       core resets, an access in the first cycle after each reset)
   * - DR-3
     - In the level-1 y exchange the ym and yp links both deliver words for
       tile 0 every cycle into one station write port. The backlog grows by
       a word a cycle and overflows a four-entry skid after about 8 cycles.
       The z exchange does the same with zm and tile 1.
     - serious
     - The station has concurrent channels, with two write and two read ports
       a tile and one channel each way a link. The program gives a tile at
       most one source per write port in a phase, so every word is written
       at a fixed latency as it arrives.
     - ``link_stress`` (random word and credit latency and jitter on every
       link direction), overflow assertions on the link receive register and
       the output FIFO, potentials compared with the model
   * - DR-4
     - BIST is started over AHB during a solve. The collars cut off station
       writes, so a neighbour's words are lost, and the station sends March
       patterns as halo data. The solve finishes on checkerboard data on
       this chip and its neighbours.
     - serious
     - A BIST start gets ERROR unless the sequencer, the streams and every
       link are idle. While BIST runs, ``grid_in_ready`` is low and no credit
       is given.
     - ``bist_during_solve`` (start refused during a solve with the
       potentials still correct, and no beat taken from a frame offered
       during BIST)
   * - DR-5
     - A station with one input and one output register moves one word a
       cycle, but four halo and restriction streams in C1 need about five.
       The exchanges then take 3,584 cycles, and the solve about 9,900 cycles
       at four lanes and 8,500 at six, against 10,000 and 6,667.
     - serious
     - Concurrent station channels as in DR-3. The budget is tabled with its
       fixed and lane-scaled parts for three to six lanes.
     - ``workload`` prints ``solve_cycles``, and sign-off holds
       ``solve_cycles * lanes`` at or below 40,000 (runs r08 and r09: 11,273
       x 3 = 33,819, goals pass at both levels)
   * - DR-6
     - In C1, B2 and B3 were to hold the x and y ghosts and the prolonged
       level-2 array, 640 words against 512, while the lanes own those banks
       in every C1 pass. The prolongation cannot write them.
     - serious
     - The fine x and y passes use B0 to B3, and the prolongation to level 1
       runs in B4 and B5, in place along z into the final array that the fine
       z pass accumulates onto. Every bank has one user for a whole phase.
     - the model's check of every phase's bank map (owner, capacity, no read
       of an overwritten word), and potentials compared with the model in
       every bench run
   * - DR-7
     - At about 0.14 um2 a cell, 25,000 cells and six macros in a 105 x
       158 um tile give 45 to 48% starting utilization, not 56%.
     - serious
     - The tile is sized from the first scan netlist at 56%, near 97 x
       146 um.
     - ``scripts/check_floorplan.py`` in CI, which holds the placed tile's
       utilization to 56% (runs r06, r08 and r09: 56.0% from the scan
       netlist, in a fixed box of 15,206 um2 since run r09)
   * - DR-8
     - 792 link pins spread along a 250 um north edge put about 340 of them
       over the west tiles, where the top has only M7 (vertical), so all
       must turn in a narrow band with about 210 usable horizontal tracks.
     - serious
     - Link pins only over the spine, on every second track of M3, M5 and M7
       (about 1,090 places in 34 um). The link registers stay in the spine's
       north end.
     - the pin-side checks of ``scripts/check_floorplan.py`` in CI, and
       global-route overflow of the top (runs r05, r07 and r08: none; run r09
       stopped on two overflowed edges after an incremental route, which a
       full route clears; run r10: none, and detailed route ended with no
       violation; the router writes its congestion report only when it
       stops, so before run r11 an overflow after an incremental route with
       congestion allowed went unseen; run r11's shift hold stage caught 20
       overflowed edges and a full route cleared them, and detailed route
       ended with no violation; run r13: no overflow after any route, two
       full routes after detours, detailed route with no violation; run r14,
       the release run, repeats r13 exactly)
   * - DR-9
     - With 1.0% of IR drop in the tile and 1.5% at the top, six macros at
       3 mW in two columns draw 2.7 W/mm2 locally. Scaling a drop of 1.3% at
       1.6 W/mm2 with 50 um bumps gives about 2.2% at the top and 3.2% in
       all.
     - serious
     - 0.5% in the tile and 2.0% at the top, with wider M8 and M9 straps over
       the macro columns. Bank clocks are not gated, so every macro draws its
       Liberty 3.03 mW. A drop estimate on the floorplan comes before the
       outline is frozen.
     - static IR drop at sign-off at both levels, and a check that every
       macro's power in the power report is at least 3 mW (run r06: tile
       0.37% and 3.17 mW or more). Run r08 fails at the top: with the tiles'
       power counted the drop is 3.44% on VDD and 5.77% on VSS, worst over
       the tiles, against 2.0%; every macro draws 3.16 mW or more. Run r09's
       tile read 0.234% on VDD and 0.50029% on VSS against 0.5% (failed, at
       a rail end 2.4 um from its strap beside a bank column); with M5 straps
       every 2.16 um run r10's tile reads 0.164% and 0.213%, and run r11's
       0.152% on each rail (passes);
       the top's rebuilt grid reads 1.05% on VDD and 0.88% on VSS at
       sign-off in run r10 (passes), and the drop sum of both levels against
       2.5% is checked by ``make ir-sum`` (run r10: 1.21% and 1.10%); every
       macro draws 3.16 mW or more. Run r13 at 6908003: tile 0.15% on each
       rail, top 1.04% on VDD and 0.88% on VSS, sums 1.20% and 1.03%, every
       macro 3.159 mW or more (all pass); run r14, the release run at
       b33e17b, gives the same figures
   * - DR-10
     - The collar select came from a register held by case analysis in both
       func and bist, so its path to the 444 mux selects of a tile was timed
       only at 10 ns. A late select makes a macro miss the first write of
       the March test.
     - minor
     - func leaves the BIST-active register free, so the select is timed at
       speed. The engines wait two cycles after the select changes.
     - sign-off timing in func and bist, and ``bist`` (runs r06 and r08:
       the tile meets both; the top of run r08 misses setup in both modes by
       12.4 ps on the same link input paths, none of them a BIST path; run
       r13 misses by 1.6 ps on one link input in both modes, and run r13b,
       its ECO at ca2ef86, meets both with +9.0 ps; run r14, the release run
       at b33e17b built by ``make signoff`` from a clean checkout, meets both
       with +9.0 ps at sign-off and in flat timing)
   * - DR-11
     - The flow's shift constraints held ``scan_en`` at 1, and a clock gate
       with its test enable at 1 passes no edge in the timer. Registers
       behind clock gates then got no shift hold repair, and the sign-off
       and hand-off shift constraints, which held ``scan_en`` at 1 as well,
       left them untimed.
     - minor
     - The flow's constraints leave ``scan_en`` free. The sign-off and
       hand-off shift constraints hold the SE pin of every scan flop at 1,
       and at the top each tile's ``scan_en`` pin, but never the port, so
       the gates' test enables stay free and every gated register keeps its
       clock in shift (G-3).
     - ``make mode-clocks`` at both levels, which fails on any register
       that a mode's sign-off constraints leave without a clock, with its
       bad case ``mode-clocks-bad`` (``scan_en`` held at the port: 3,309 of
       the tile's 4,442 registers unclocked); sign-off hold in shift at
       the fast corner
   * - DR-12
     - The streams had no frame marker. A core reset after 1,000 beats
       leaves the producer at beat 1,001, which the engine takes as beat 0,
       and every later frame is misaligned.
     - minor
     - Frame markers on both streams. After a reset the input resynchronises
       on a frame marker (changed by SR-1), and a misplaced marker is a
       framing error.
     - ``framing`` (core reset during the load, misplaced last)
   * - DR-13
     - A level count or coefficient written during a solve changes the
       program halfway. Neighbours with different level counts wait for
       exchanges that never come.
     - minor
     - Both are latched at the solve start, and writes to them get ERROR
       while a solve runs, also in the cycle it starts. The level count must
       be equal on every chip, and the watchdog catches a mismatch.
     - ``busy_unload`` (writes during the load, the solve and a held unload)
   * - DR-14
     - R2 and C2 exchange on the same links at once, and a credit carried no
       exchange tag. Chip A can spend B's R2 credits on C2 words, which B
       files into R2's staging area.
     - minor
     - Each link direction has one open exchange at a time, in one program
       order that every chip shares.
     - ``link_stress`` (a different random latency on each link direction)
   * - DR-15
     - During the load the x-ghost words and the stream shared one tile write
       port, 11 writes in 8 cycles, so either the load slowed to 2,816 cycles
       or tile 3's ghosts landed inside the solve.
     - minor
     - Two write ports a tile. The load has a port to itself, and the x
       ghosts of a tile are exchanged once its part of the load has ended
       (changed by IR-2).
     - ``workload``, which fails if ``grid_in_ready`` drops during a
       full-rate load
   * - DR-16
     - The plan said six lanes would need R1 to overlap C1. That contradicts
       its own figures, and C1's in-place x pass overwrites the charges that
       R1 still reads.
     - minor
     - R1 does not overlap C1's in-place x pass, and the budget is tabled
       per lane count. The first fix, R1's x step on the load stream, was
       withdrawn (SR-5).
     - as DR-5, and the model's bank-map check
   * - SR-1
     - After a core reset the input discarded beats up to the next last. The
       good first frame after power-up is then thrown away, and a chip reset
       during a load ends up a frame apart from its neighbours.
     - serious
     - A ``grid_in_first`` marker. After a reset or an error the input
       discards only up to the next beat with ``grid_in_first``, which
       starts a frame.
     - ``framing`` (first frame after power-up, and a core reset during the
       load)
   * - SR-2
     - Chips leave reset at different times. A chip out of reset starts its
       solve and gives credits to a neighbour that is still in reset, which
       drops them, and the exchange never completes.
     - serious
     - ``CTRL.RUN``. The input takes no frame until software sets it, which
       software does only once every engine of the machine is out of reset,
       and credits are only given inside a solve.
     - ``late_neighbour`` (``RUN`` set late, and one direction's credits held
       back for 2 us)
   * - SR-3
     - A short fabric reset leaves an old acknowledge in the synchroniser,
       and it completes a new AHB access with the data of the old one.
     - serious
     - A cancel handshake. Leaving reset, the fabric side raises a cancel,
       the core drops a request it has not acted on and returns its
       acknowledge to idle, and the fabric side starts no core access until
       the cancel handshake is idle.
     - ``ahb_resets``, and the AHB unit testbench
       (``tests/unit/msm_ahb_unit_tb.sv``)
   * - SR-4
     - Restriction with partial sums exchanged across brick edges rounds a
       boundary coarse point twice and an inner point once, so the result
       depends on where brick and tile boundaries fall.
     - serious
     - Every pass reads ghosts only (3 fine points for restriction) and
       rounds once per axis. No partial sums are exchanged, so the result
       does not depend on the split.
     - the model's check that the tile-split schedule equals the whole-grid
       reference, and the bench comparison with the model
   * - SR-5
     - The plan ran R1's x step on the load stream in transpose form, which
       only works with partial sums at the brick edge (SR-4).
     - change
     - R1's x step is an ordinary restriction pass after the load, reading
       the charges and their x ghosts from the banks. Its cost is in the
       fixed part of the budget.
     - as SR-4, and ``workload`` for the budget
   * - IR-1
     - The fine z pass reads the slab (B0, B1), its ghosts (B2, B3) and the
       accumulation target (B4, B5), so no static pair of banks behind one
       2:1 select after the macro can feed the lanes.
     - change
     - A registered one-hot AND-OR select over the six banks, about three
       gate levels. The read still reaches the lane operand register in the
       same cycle, about 313 ps of the 889 ps cycle with the macro's 218 ps.
     - the tile unit testbench (``tests/unit/msm_tile_unit_tb.sv``), and
       sign-off timing of ``msm_tile``
   * - IR-2
     - With the load split into copies of half a tile, a phase could not
       end before its load copy, and the input paused between copies (329
       cycles after tile 3's first half in the previous schedule). So
       ``grid_in_ready`` dropped during a full-rate load and DR-15 was not
       met.
     - minor
     - The whole load is one background copy that runs across phase
       boundaries. Every END_PHASE carries the number of load words that the
       next phase needs, and the sequencer preloads phase 0 while idle, so
       ready stays high from beat 0 to beat 2,047. The solve is 1 to 2%
       longer in the model, because all of tile 3's fine work follows the
       last charge beat.
     - ``workload`` (the DR-15 check), and the model's check that the
       program is refused with any raised threshold lowered by one word
   * - IR-3
     - The crossbar had paths between tiles two apart (tile t-2 read port 1
       to write port 0, tile t+2 read port 0 to write port 1) that only a
       few coarse z ghost planes at levels 2 and 3 used, in a top already
       over its cell limit (IR-5).
     - change
     - The paths are removed. Such a plane is written into a staging bank in
       one phase and read into the target tile in a later phase, so both
       staging banks serve every three-level solve.
     - the model's label check of every word in the tile and staging banks,
       and potentials compared with the model in ``workload`` and ``levels``
   * - IR-4
     - A framing error aborts one chip's frame while the chip keeps a credit
       granted for the aborted exchange. It opens the next frame and sends a
       word on that credit, and the receiver, still in the old frame, writes
       the word into it. A receiving chip reset on its own fails in the same
       way. The Murphi link model found both (shortest trace eight steps).
     - serious
     - After any abort or core reset, software resets every engine of the
       machine together and sets ``RUN`` only once every engine is out of
       reset. Words of an exchange in flight at an abort are flagged as
       unexpected words.
     - ``model/link_check.py`` (the model passes with the rule and must fail
       without it), ``framing`` and ``reset_exchange``
   * - IR-5
     - The top's own logic synthesized to 74,468 cells (run record r01),
       against a limit of 42,000 (1.5 times the planned 28,000). After its
       area pass it is 48,355 cells at commit 04f05a0, still over the limit.
     - serious
     - corrected plan. The area pass gave the station address walkers, leaner
       filter pipes and a single receive register a link. The plan's figure for
       the top's own logic was an estimate: at three lanes, the fewest allowed,
       with every function kept, the top synthesizes to about 49,000 cells, so
       the planned size is now 100,000 cells, twice the corrected estimate, as
       for the tile. The design is unchanged.
     - the size check at the top
   * - IR-6
     - The units reset on the engine's registered copy of ``core_rst_n``, a
       cycle after the pins sample it, and ``grid_in_ready``,
       ``grid_out_valid``, ``tx_valid`` and ``rx_credit`` are registers that
       kept their values through that cycle. A one-cycle reset during a load
       took beat 0 of the next frame into an input in reset, the input then
       dropped beats 1 to 2,047, and the frame was never solved. Release 1.0
       has this fault.
     - serious
     - Each of the four outputs is held low while the registered reset is
       low. The interface gives the edges of each port.
     - ``reset_ports`` (resets of one to five cycles during a load, an
       exchange and an unload, every handshake output judged at every edge)
   * - IR-7
     - ``STATUS.BUSY`` cleared when the unload had written its last word into
       the seven-entry output FIFO. With up to seven potential beats waiting,
       a ``LEVELS`` write was taken and changed the level count, and a next
       frame could start its solve. Release 1.0 has this fault.
     - serious
     - Busy lasts until the last potential beat is taken, and the input is
       not armed for the next frame before that.
     - ``busy_unload`` (1 to 10 beats held back, around the FIFO's depth)

Release 1.1
-----------

Release 1.1 keeps the function, modes, clocks and targets of release 1.0 and
adds clock gates, spare cells and outlines re-derived from the gated
netlists. Its plan was reviewed in the same way before the flow was changed,
and the fixes of the first five findings below are in the flow. G-6 to G-10
were found in its development runs. The results of the
covering runs for release 1.1 are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - Every reset is synchronous. A gate built from a register's enable
       alone stops the clock of a register whose reset wins over its enable
       (a link's armed and open state, for example) while ``core_rst_n`` is
       low, so the register keeps a random or old value through the reset.
     - serious
     - Before gating, synthesis takes the reset of such a register into its
       enable, so that it resets only when enabled and its gate opens for the
       reset. A register whose enable cannot take its reset stays ungated.
       None has been found so far.
     - four-state reset simulation, sign-off ``gatesim`` (the bench on the
       netlists from random starts), and ``equiv`` (each register's reset)
   * - G-2
     - A spare flop with a tied clock is an unclocked register, and a spare
       flop off the chains breaks "every flop on a chain" and the floorplan
       and scan check.
     - serious
     - Spare flops are scan flops on the ungated core clock root with only D
       tied low, stitched into the chains and counted in their balance (22
       on the tile, whose chains hold 443 to 444 flops).
     - the floorplan and scan check (every spare flop on a chain and on an
       ungated branch) with its bad case, and the scan shift simulation
   * - G-3
     - The timer passes no rising edge through a gate whose enable or test
       enable is held at 1. With ``scan_en`` at 1 in shift every gated
       register is untimed, in the flow and in flat timing, which still
       reads PASS.
     - serious
     - The flow's constraints leave ``scan_en`` free, and the sign-off and
       hand-off shift constraints hold the scan flops' own SE pins (DR-11),
       the tiles' included where the tiles are read flat. Flat timing reads
       the hand-off's constraints as they are and fails on any register
       that no clock reaches, in every mode.
     - flat timing's count of unclocked registers, which must be 0, and
       ``flat-timing-unclocked-bad``, whose two cases hold ``scan_en`` at the
       port again, or each tile's ``scan_en`` pin as the hand-off's shift
       constraints did until run r22 (13,236 unclocked registers on r21)
   * - G-4
     - A link receive register on a tap near the mean arrival keeps its hold
       need, about 0.1 x latency + 8 ps with no common-path credit (54 ps at
       the release 1.0 top's 460 ps), and a gate stage would lengthen the
       tree.
     - serious
     - The registers within three cells of a link receive or credit input
       are clocked one tree level early, about 25 ps at SS, which takes
       about 26 ps off the need within the port skew limit of 44.4 ps. A gate
       copy takes the place of a leaf buffer, so the gates add no level.
     - hold buffers on the port paths, before and after, in the run record
   * - G-5
     - The tree script fed each bank from the nearest leaf driver. With gated
       registers beside the banks, that driver is a gate or a buffer below
       one, so a bank's clock stops while a lane group is idle and station
       ghost writes are lost. DR-9 also needs ungated bank clocks for the
       macro power.
     - serious
     - Each bank gets a buffer of its own on the net that feeds the nearest
       ungated leaf buffer, and the stage reports give every bank's latency
       (tile 252 to 264 ps at SS against the registers' mean of about
       229 ps).
     - bank-pin probes on the final netlists, and the macro power check
       (every macro at least 3 mW)
   * - G-6
     - At the top a gate copy hung above its nearest ungated leaf lands
       where the gated logic is dense. One branch net took 89 gates and came
       90 ps late, and the leaf balance delayed most other leaves to match
       (919 buffers, 263 port registers outside the port skew limit).
     - serious
     - A gate takes the least loaded branch net within 25 um once its
       nearest has more than 32 loads, and the port balance moves the leaf
       drivers of port registers into 38 ps of the mean.
     - ``make clock-spread`` on the top after the clock tree (run r16: every
       port register within 44.4 ps at both corners)
   * - G-7
     - Spares went only to regions with cells after global placement.
       Legalisation moved netlist cells into two regions of the tile with the
       unit enables that had none, which were left without a spare.
     - moderate
     - Every region with a free row gets its share of spares.
     - the floorplan and scan check on the placed tile in CI, and its bad
       case, which clears the region with the most spares
   * - G-8
     - The top's receive registers sat only 8 ps before the mean, since the
       BUFx2 tap took 36 ps, so the link inputs took 1,600 hold buffers at
       global route. They crowded the spine's north end, and the full route
       round them left setup 1.6 ns short (run r16).
     - serious
     - The receive taps are SLVT ``BUFx4f``, which puts the receive
       registers 16 ps early on the same placement (run r16b). Hold repair
       then put in 807 buffers with no overflow, and global route ended at
       setup -9.6 ps.
     - the top's global route, and ``make port-hold-buffers`` on the routed
       top
   * - G-9
     - With the unit enables the tile's gates split into 362 copies, each
       hung one level above a leaf. They crowded the tile's 16 branch nets,
       and the leaf balance took 1,286 delay buffers without converging
       (run r17).
     - serious
     - The gate copies stay on the root net as sinks of the tree builder,
       which builds no tree below them (``GATE_SINKS``, both levels). Only
       the gates of the top's receive registers are hung one level early.
     - the clock tree stage and ``make clock-spread`` (run r18)
   * - G-10
     - A gate copy took its gate's ``scan_en`` net, so the lanes' gate copies
       left nets of 67 loads over 120 um of the tile, at 439 ps of slew
       against 320 once extracted. The routed repair could not reroute them
       clean (run r18).
     - serious
     - Each copy takes the scan enable net of a flop in its own cluster.
     - extraction before the ECO, and sign-off's slew check (run r18)
