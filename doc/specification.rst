Arkose-MSM grid engine
======================

Arkose-MSM is the multilevel summation grid engine of the molecular-dynamics
chip. Each of the 128 chips of the machine's 8 x 4 x 4 torus carries one engine
beside its pairwise-force pipelines. A node owns a 16 x 16 x 16 brick of the
fine grid. The engine takes the brick's charges from the charge-spreading
pipelines, solves three grid levels and returns the brick's potentials to force
interpolation.

We build the engine in ASAP7 for a 1.125 GHz core clock as one top level
(``msm_engine``) and four instances of one hardened tile (``msm_tile``). Each
tile owns one z-slab of the brick, runs the convolution passes on its slab in
``LANES`` multiply-accumulate lanes and keeps its data in six 256 x 64 SRAM
macros. The top sits in a vertical spine between two mirrored pairs of tiles.
It contains the sequencer, the halo station that moves words between tiles,
chip links and streams, the restriction and prolongation pipes with two staging
macros, six chip links, the AHB-Lite register port and the memory BIST
controller. The engine has 26 ``fakeram_256x64`` macros.

The plan estimated 114,000 cells, about 25,000 in each tile and 14,000 of the
top's own. The first synthesis at four lanes gave 53,079 cells a tile and
74,468 for the top's own logic (run record r01). No lane count in the allowed
range comes near the estimate, so we build the smallest, three lanes. At three
lanes the tile synthesized to 42,836 cells (6,738 flops) before its area pass,
and the top to 48,355 cells (8,156 flops) after its area pass at commit
04f05a0. The top is still over its limit of 42,000 cells (1.5 times the
planned 28,000), which remains open.

Solve
-----

Every operation of a solve is a one-dimensional pass along x, y or z over one
level's grid, so separable work needs only face neighbours. Before each pass
the station fills the ghost region that the pass reads. Ghosts come from the
neighbouring tile in z inside the node, and from the chip link of that face at
the edge of the brick.

.. list-table:: Grid levels
   :header-rows: 1

   * - Level
     - Node grid
     - Tile slab
     - Words in a tile
   * - 1 (fine)
     - 16 x 16 x 16
     - 16 x 16 x 4
     - 512
   * - 2
     - 8 x 8 x 8
     - 8 x 8 x 2
     - 64
   * - 3
     - 4 x 4 x 4
     - 4 x 4 x 1
     - 8

Tile ``t`` holds fine planes ``4t`` to ``4t+3``, level-2 planes ``2t`` and
``2t+1`` and level-3 plane ``t``. With L the level count held in the ``LEVELS``
register and q1 the charges, the engine computes::

    q2 = R(q1)                      (8 x 8 x 8)
    q3 = R(q2)                      (4 x 4 x 4)
    L = 1:  phi = C1(q1)
    L = 2:  phi = C1acc(q1, P(C2(q2)))
    L = 3:  phi = C1acc(q1, P(C2acc(q2, P(C3(q3)))))

Cn is an x pass, a y pass and a z pass with level n's coefficients.
Cnacc(q, t) is the same, except that its z pass accumulates onto t. R and P
are restriction and prolongation, applied along x, then y, then z. On a single
chip whose links are looped back (xp to xm and so on) the grid is periodic with
period 16. In the machine it is periodic over the torus.

Each level waits only on its neighbours in the restriction and prolongation
chain. C3 needs q3, the z pass of C2acc needs P(C3), and the z pass of C1acc
needs P(C2acc). The x and y passes of C1 need only the charges, so they run
beside the coarse chain.

Ghost depths are given in points of the level that the pass reads. A
convolution needs 2 on each side and a restriction 3 fine points on each
side. A prolongation needs 1 coarse point below and 2 above.

Every level has halos on all six faces. At level 3 a tile's slab is a single
plane, so its z ghosts come from tiles up to two away and from the z links.
A plane from a tile two away is relayed through a staging bank, as described
under Staging banks. This is why every station transfer is a general copy
rather than a fixed neighbour exchange.

Every pass reads true neighbour values from its ghosts and rounds once per
axis. The result therefore does not depend on where tile or brick boundaries
fall, and no partial sums are ever exchanged.

Number formats
--------------

A point is a signed 32-bit two's-complement integer. A bank word holds two
points adjacent in x, with the even x in bits 31:0 and the odd x in bits 63:32.
The grid streams use the same words, ordered x fastest, then y, then z.

Coefficients are signed 16-bit Q1.15 values, five per level, shared by the x,
y and z passes of that level. Tap ``k`` (0 to 4) multiplies the point at offset
``k - 2``. Software keeps the sum of a level's absolute coefficients at or
below 1.0 (32768).

Every level holds its points at the scale of the fine grid. The restriction
and prolongation weights sum to one along an axis, so a constant field keeps
its value from level to level. Software folds any factor that a level needs
into that level's coefficients, within the bound above.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

In the formulas below ``sat32(v)`` clamps v to the range -2^31 to 2^31 - 1 and
``>>>`` is an arithmetic shift, which rounds toward minus infinity. Every axis
is rounded and saturated before the next axis starts, and axes are always taken
in the order x, y, z.

A convolution pass computes every output point ``i`` of a line as::

    acc    = (accumulate ? old << 15 : 0) + 2^14 + sum over k of c[k] * in[i+k-2]
    out[i] = sat32(acc >>> 15)

Here ``old`` is the point already stored at the output address, and ``acc``
is a 48-bit two's-complement accumulator. The result equals
``sat32(old + floor((sum + 2^14) / 2^15))``, so the product sum is rounded half
up. With the coefficient bound the magnitude of ``acc`` stays below 2^47 and
the accumulator never wraps. If software breaks the bound, ``acc`` wraps
modulo 2^48 before the shift, and the result is still defined by the formula.

Restriction keeps the even fine points. Along one axis, coarse point ``j``
is::

    s    = -f[2j-3] + 9 f[2j-1] + 16 f[2j] + 9 f[2j+1] - f[2j+3]
    c[j] = sat32((s + 16) >>> 5)

Prolongation along one axis is::

    f[2j]   = c[j]
    f[2j+1] = sat32((-c[j-1] + 9 c[j] + 9 c[j+1] - c[j+2] + 8) >>> 4)

The restriction sum needs 38 bits and the prolongation sum 37, and the pipes
carry at least 40.

Tile
----

A tile has six banks, B0 to B5, each a ``fakeram_256x64`` macro behind the
``msm_bank`` wrapper. The tile's word space has an 11-bit address ``A``, with
the bank in ``A[10:8]`` and the word in ``A[7:0]``. Address arithmetic is
modulo 2048, so an array may run across a bank boundary. The program never
addresses banks 6 and 7.

Arrays
~~~~~~

An array of ``nxw`` words per row, ``ny`` rows and ``nz`` planes at base ``b``
keeps word ``(xw, y, z)`` at address ``b + (z * ny + y) * nxw + xw``. Its rows
are numbered ``r = z * ny + y``. A y pass works on word-lines
``l = z * nxw + xw`` that run along y, and a z pass on word-lines
``l = y * nxw + xw`` that run along z. A word-line carries two independent
point lines, one of even x and one of odd x. An x pass works on rows, and a
row is one point line.

Ghosts
~~~~~~

Each pass names two ghost areas (``ghost_lo`` and ``ghost_hi``) and a ghost
stride GS of 1 to 3 words. For line ``l`` (a row in an x pass, a word-line in a
y or z pass):

- On the low side, the ghost word nearest the interior is at
  ``ghost_lo + GS * l + GS - 1``, and each word further out is one address
  lower.
- On the high side, the ghost word nearest the interior is at
  ``ghost_hi + GS * l``, and each word further out is one address higher.

.. list-table:: Ghost depth in words on each side
   :header-rows: 1

   * - Pass
     - x, low
     - x, high
     - y or z, low
     - y or z, high
   * - Convolution
     - 1 (x = -2, -1)
     - 1 (x = n, n+1)
     - 2 (-2, -1)
     - 2 (n, n+1)
   * - Restriction
     - 2 (x = -4 to -1)
     - 2 (x = n to n+3)
     - 3 (-3 to -1)
     - 3 (n to n+2)
   * - Prolongation
     - 1 (x = -2, -1, only -1 used)
     - 1 (x = n, n+1)
     - 1 (-1)
     - 2 (n, n+1)

GS must be at least the depth that the pass uses, so one exchanged layout can
serve several pass kinds.

Passes
~~~~~~

A pass is started by a one-cycle ``cmd_valid`` with the fields listed in the
interface document. Its kind is convolution, restriction or prolongation, and
its dimensions are those of the input array.

- A convolution pass computes every output point with the level's
  coefficients and writes it at ``dst`` in the same layout as the input. The
  output may overwrite the input (``dst`` equal to ``src``), because within a
  line every word is read before it is overwritten. In accumulate mode the old
  output word is read and added as above.
- A restriction or prolongation pass streams the input words of each line out
  on the tile's second read port, in line order. Low ghosts come first,
  outermost first, then the interior, then the high ghosts, innermost first.
  The top's pipe for that tile returns the output words on the tile's second
  write port, and the tile writes them in arrival order into the output array
  at ``dst``. The output array has the input's dimensions with the pass axis
  halved (restriction) or doubled (prolongation).
- A restriction streams one input word a cycle, and a prolongation one word
  every two cycles, because it returns two output words for each input word.
  One idle cycle separates two lines.
- Lines are taken in order ``l = 0, 1, ...``, rows for x and word-lines for y
  and z.
- A streaming pass may write a bank that it also reads. When a returned word
  and a stream read meet on that bank in one cycle, the write takes the bank
  and the read is retried in the next cycle.
- One convolution pass and one streaming pass may run at the same time, on
  disjoint banks. ``cmd_done_conv`` and ``cmd_done_stream`` pulse for one
  cycle when the last write of the pass is in its bank. A command that
  arrives while a pass of the same kind runs is ignored, which is a program
  error.

Each lane does one 16 x 32 multiply a cycle into a 48-bit accumulator, with a
five-point operand window. A convolution pass of ``p`` output points should
take no more than ``1.15 * 5 * p / LANES + 40`` cycles. ``LANES`` is a package
parameter of 3 to 6, set to 3 for the cell count given above. Five and six
lanes miss the solve budget (see Cycle budget).

A bank read is captured in a lane operand register one cycle after the macro
samples the address. The macro outputs pass a one-hot AND-OR select over all
six banks, about three gate levels deep, whose select bits are registered. A
static pair of banks with one 2:1 select is not enough, because the fine z
pass reads the slab (B0, B1), its ghosts (B2, B3) and the accumulation target
(B4, B5). The path still fits in the cycle, as shown under Bank pins.

The 15 coefficients sit in registers inside each tile and are loaded over the
``cfg`` port at the start of every solve.

Halo station
------------

The station moves words between endpoints by copies. The tile ports, the link
directions, the grid streams and the staging banks are its endpoints, and each
has a 5-bit id.

.. list-table:: Station endpoints
   :header-rows: 1

   * - Id
     - Source
     - Destination
   * - 0 to 3
     - tile t, read port 0
     - tile t, write port 0
   * - 4 to 7
     - tile t, read port 1
     - tile t, write port 1
   * - 8 to 13
     - link receive (xm, xp, ym, yp, zm, zp)
     - link transmit (same order)
   * - 14
     - grid in
     - grid out
   * - 15, 16
     - staging bank s, read
     - staging bank s, write

The crossbar is sparse. Only the connections below exist, and the program uses
no other. There is no path between tiles two apart.

.. list-table:: Station connections
   :header-rows: 1

   * - Destination
     - Sources
   * - tile t, write port 0
     - grid in, link xm, link ym, link zm (tiles 0 and 1 only), tile t-1 read
       port 1, either staging bank, tile t read port 1
   * - tile t, write port 1
     - link xp, link yp, link zp (tiles 2 and 3 only), tile t+1 read port 0,
       either staging bank, tile t read port 0
   * - link xm, ym, zm transmit
     - read port 0 of any tile
   * - link xp, yp, zp transmit
     - read port 1 of any tile
   * - grid out
     - read port 0 of any tile
   * - staging bank write
     - read port 0 or 1 of any tile

A copy moves words from one source to one destination. Its descriptor has the
destination and source ids, a repeat count of 1 to 4, a source and destination
tile step (0, +1 or -1, added to the endpoint's tile number after each
repeat), three counts ``n0``, ``n1``, ``n2`` of 1 to 256, and a base and three
strides for each side. Within a repeat, word ``k = i0 + n0 * (i1 + n1 * i2)``
(``i0`` fastest) is read at ``src_base + i0 * src_s0 + i1 * src_s1 + i2 *
src_s2`` and written at the same expression on the destination side, modulo
2048. Links and streams ignore addresses, and the staging banks use the low 8
bits.

Within one phase every endpoint is used by at most one copy, counting the
endpoint of every repeat, and never by a tile pass. A phase has at most 12
copies. A copy is done when its last word is written. Each of the 18
addressed ports (the four ports of every tile and the two staging banks) has
its own address walker, which steps through the strides of the copy that
owns the port.

The station issues a source read only when the destination is sure to take
the word. Tile and staging writes always take it. A link transmit needs a
credit, which is reserved when the read is issued, and grid out needs space in
its seven-entry output FIFO, which is also reserved at issue. Every word then
moves at a fixed latency and is written as soon as it arrives, with its bank
address.
A tile has two write ports, and the program gives it at most one source per
port in a phase, so no word ever waits for a port.

Tile to tile, a word takes six edges from read to write:

.. list-table:: Halo path
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - source macro samples the read
   * - 1
     - source tile output register
   * - 2
     - station input register
   * - 3
     - station output register
   * - 4
     - destination tile input register
   * - 5
     - destination macro samples the write

Staging banks
~~~~~~~~~~~~~

The two staging banks at the top are ``fakeram_256x64`` macros behind the same
wrapper as the tile banks, with their own BIST engine. They relay planes
between tiles two apart. Such a transfer is a staging write in one phase (a
tile read port into a staging bank) and a staging read into the target tile's
write port in a later phase. Low ghosts are read from read port 0 and high
ghosts from read port 1, and of the two target tiles of a pair the first is
served by S0 and the second by S1.

- In the present program the relayed planes are the coarse z ghosts of r2xy,
  c3xy and p3xy at levels 2 and 3, so both banks serve every three-level
  solve.
- A staging bank has one reader or one writer in a phase.
- A far plane that crosses the z link goes straight over the link, not
  through a staging bank.

The relay lets the crossbar drop its paths between tiles two apart, which
served only these few coarse planes.

Chip links
----------

Each of the six links (``xm``, ``xp``, ``ym``, ``yp``, ``zm``, ``zp``) has a
64-bit channel each way with a valid and a reverse credit. A link direction
carries one word a core cycle.

- Receiving. When a copy whose source is a link starts, the link gives one
  credit for every word of the copy, as one-cycle ``rx_credit`` pulses at most
  one a cycle, and accepts that many words. Every accepted word is held in
  one receive register and written by the station in the next cycle. A
  credit therefore stands for a bank address that the receiver has already
  reserved.
- Sending. ``tx_credit`` pulses increment a credit counter at any time, also
  before this chip has opened the matching exchange. A copy to a link issues a
  read only while the counter is above zero, and decrements it.
- Order. Each link direction has one open exchange at a time, and exchanges
  open in program order. Every chip runs the same program with the same level
  count, so the words of different exchanges never mix and no tag is needed.
- A neighbour that has not opened its receive copy gives no credits and holds
  the exchange. This is how chips wait on each other.

Credits are given only inside a solve. After a reset the input takes no frame
until software sets ``CTRL.RUN``, which it does only once every engine of the
machine is out of reset. No chip can therefore give a credit that a neighbour
still in reset would lose.

Restriction and prolongation pipes
----------------------------------

There is one pipe for each tile at the top. When the sequencer issues a
restriction or prolongation pass to tile t, pipe t gets the same command. It
takes the words that the tile streams out of read port 1 and returns its
results into the tile's write port 1, at a fixed latency. An x pass works on
the points within the words of a row. A y or z pass treats each word as two
independent point lines. The pipe learns that its pass has ended from the
tile's ``cmd_done_stream`` pulse (``pipe_done``).

.. list-table:: Words per line
   :header-rows: 1

   * - Pass
     - Input words
     - Output words
   * - Restriction along x
     - nxw + 4
     - nxw / 2
   * - Restriction along y or z
     - n + 6
     - n / 2
   * - Prolongation along x
     - nxw + 2
     - 2 nxw
   * - Prolongation along y or z
     - n + 3
     - 2 n

Here ``n`` is the number of points along the pass axis.

Sequencer and program
---------------------

The solve is a program of phases held in a ROM (``rtl/msm_program.sv``),
generated by ``model/program.py`` and committed with its generator. An entry is
a copy, a pass command with a tile mask, the end of a phase or the end of the
program. Each entry has a minimum level count, and entries above the solve's
level count are skipped. A pass entry's accumulate mode is never, always, with
two or more levels, or with three levels, and the sequencer resolves it into
``cmd_acc``.

The sequencer reads the ROM one entry a cycle. For each phase it loads the
copies into the station and holds the pass commands, then starts the copies
together (``phase_go``) and issues the pass commands one a cycle. A phase ends
when every copy and every pass in it is done, the background load aside. The
copies of the next phase are loaded once those of the current phase are done
and the load threshold of the next phase is met. The sequencer changes the
user of a bank only between phases, so two users never contend for a bank
port. The one exception is a streaming pass that writes a bank it reads.

A solve starts when a beat with ``grid_in_first`` is at the head of the input
while the engine is idle, ``CTRL.RUN`` is set and BIST is not running. The
sequencer then latches the level count and the 15 coefficients, sends the
coefficients to every tile, and runs the program. The first phase holds the
load and the last is the unload.

Background load
~~~~~~~~~~~~~~~

The load of a frame is one copy, from grid in to write port 0 of tiles 0 to 3
(words 0 to 511 of each tile, four repeats, tile 0 first). It is the first
entry of the program and the only entry of phase 0. A grid-in copy that moves
a whole frame (2,048 words) is a background copy, and at most one exists. It
starts with its phase like any copy, but it never holds up the end of that
phase or of a later one. It keeps its copy slot and its endpoints (grid in
and the write port 0 it is writing) until its last word is written, and it
writes one word a cycle as the beats arrive.

Every END_PHASE entry carries a load threshold (``load_words``, payload bits
11:0). The next phase starts only when the load has written at least that
many words of the frame, and 0 means no wait. The station reports the count
as ``load_words_done``, which is 2,048 once the load has finished.

- The thresholds rise in steps of 256 words up to 2,048 and never fall. The
  END_PHASE before the unload asks for 2,048.
- A phase skipped at a lower level count takes its END_PHASE with it, so each
  END_PHASE carries the largest need of the phases that can follow it at any
  level count. Phase 4 holds only an R1x pass, which runs from two levels, so
  the END_PHASE of phase 3 carries 768 for phase 5.

While the engine is idle, the sequencer preloads phase 0, so ``phase_go``
comes in the same cycle as the frame start and the two-entry input skid never
fills. ``grid_in_ready`` therefore stays high from beat 0 to beat 2,047 of a
full-rate load, and the last charge beat arrives 2,047 cycles after the first.
If ``LEVELS`` changes while the engine waits, the preloaded copy is unloaded
(``copy_unload``) and phase 0 is loaded again with the new level count.

The program obeys two rules while the load runs, and the model checks both:

- While the load may still write tile t, no other item of the phase uses that
  tile's write port 0 or a bank the load has still to write (B0 for words 0 to
  255 of the tile, B1 for words 256 to 511).
- No item reads a loaded word before the phase's threshold guarantees that it
  has been written.

The load keeps one of the 12 copy slots until it finishes, and the present
program runs at most 10 copies beside it.

Phases and bank maps
~~~~~~~~~~~~~~~~~~~~

The program has 76 phases in 403 ROM entries (326 copy and pass entries, one
END_PHASE a phase and one END_PROGRAM). A phase has at most 10 entries, 10
copies and 8 pass entries. ``model/program.py`` builds it from the data
dependencies of the solve. It lists every copy and pass with the words it
reads and writes, and packs operations that are ready into one phase when
their banks, station endpoints and tile pass slots are disjoint. A phase opens
with the most critical operation whose words are already loaded, or with the
one that needs the fewest load words if none is, and shorter ones join it.
The convolutions of tile 3 get priority, because its lanes set the pace once
the load has ended.

Every tile uses the same address map (bank = address >> 8).

.. list-table:: Tile address map
   :header-rows: 1
   :widths: 20 26 14 40

   * - Region
     - Addresses
     - Banks
     - Contents
   * - fine slab
     - 0 to 511
     - B0 (planes 0, 1), B1 (planes 2, 3)
     - charges q1 from the load, then the x pass and the y pass in place
       (c1x, c1xy), then the source of the fine z pass
   * - fine x ghosts
     - 512 to 639 (planes 0, 1), 768 to 895 (planes 2, 3)
     - B2, B3
     - x ghosts of q1 at stride 2, where the restriction reads both words
       and the convolution the inner one
   * - fine y ghosts
     - 640 to 703, 896 to 959
     - B2, B3
     - y ghosts of c1x at stride 2
   * - level-2 convolution
     - 512 to 575 (c2x, c2xy), 768 to 799 (y ghosts), 768 to 895 (z ghosts)
     - B2, B3
     - once every fine x pass is done
   * - level-2 prolongation
     - 512 to 639 (p2x), 768 to 831 (p2x y ghosts), 832 to 863 (c2 x ghosts)
     - B2, B3
     - after C2z
   * - z ghosts of p2xy, then of c1xy
     - 512 to 767 (low), 768 to 1023 (high)
     - B2, B3
     - ghost stride 2, once every fine y pass is done
   * - r1x, r1x y ghosts
     - 1280 to 1535, 1024 to 1119
     - B5, B4
     - ghost stride 3
   * - r1xy, r1xy z ghosts
     - 1152 to 1279, 1280 to 1471
     - B4, B5
     - ghost stride 3
   * - level 2 and 3 arrays
     - q2 1024, r2x 1088, r2xy 1120, q3 and c3 1136, c3x and c3xy 1144,
       p3x 1152, p3xy 1024, p3 and c2 1056
     - B4
     -
   * - level 2 and 3 ghosts
     - q2 x 1280, r2x y 1344, r2xy z 1368, q3 x 1416, c3x y 1424, c3xy z
       1432, c3 x 1464, p3x y 1472, p3xy z 1280
     - B5
     -
   * - p2xy
     - 1152 to 1407
     - B4 (plane 0), B5 (plane 1)
     - prolonged in place along z into the final array
   * - final potentials
     - 1024 to 1535
     - B4, B5
     - result of the prolongation to level 1, accumulated by the fine z pass
       and unloaded tile 0 first
   * - staging
     - 0 to 63
     - S0, S1
     - far z ghost planes, r2xy at 0 to 15, c3xy at 16 to 31, p3xy at 32
       to 63

The operations in the phase table are named as follows.

- ``load`` is the background load.
- ``A D low`` and ``A D high`` exchange the low or high ghosts of array A
  along axis D. ``tT hH`` limits an exchange to tile T and plane pair H,
  ``tT-U`` to tiles T to U and ``zP`` to plane P. ``far link`` is the part of
  a far z exchange that crosses the z link, and ``far tT stage`` and ``far tT
  unstage`` are the staging write and the staging read for target tile T. An
  exchange named without low or high moves both sides, and the p2xy z
  exchange is split into two parts (0 and 1).
- ``CnD``, ``RnD`` and ``PnD`` are the convolution, restriction and
  prolongation passes of level n along axis D, on every tile unless ``tT``
  names one. ``zP`` limits a pass to plane P and ``rR`` to the eight rows from
  row R.
- The arrays are named after the work done on them. q1, q2 and q3 are the
  charges of each level, c is a convolution result, r a restriction result
  and p a prolongation result, with the axes done so far as a suffix (c1xy is
  q1 after the level-1 x and y passes).

In the bank column, L is the lanes, S a streaming pass, r0 and r1 the station
read ports, w0 and w1 the station write ports, and S0 and S1 the staging banks
(r or w). A "load holds" line lists what the load may still write during the
phase. Cycles are the model's estimate of each phase at four lanes, and phase
0 ends at once. Load words is the threshold that the phase waits for, carried
by the END_PHASE before it. The table is produced by ``model/program.py``.

.. list-table:: Phases of the program
   :header-rows: 1
   :widths: 6 40 8 8 38

   * - Phase
     - Work
     - Cycles
     - Load words
     - Bank users
   * - 0
     - ``load``
     - 0
     - 0
     - load holds every tile B0, B1, w0
   * - 1
     - ``q1 x high t0 h0``
     - 76
     - 256
     - | tile 0 B0 r0, B2 w1
       | load holds tile 0 B1, w0
       | load holds tiles 1 to 3 B0, B1, w0
   * - 2
     - ``q1 x low t0 h0``, ``q1 x high t0 h1``
     - 76
     - 512
     - | tile 0 B0 r1, B1 r0, B2 w0, B3 w1
       | load holds tiles 1 to 3 B0, B1, w0
   * - 3
     - ``q1 x low t0 h1``
     - 76
     - 512
     - | tile 0 B1 r1, B3 w0
       | load holds tiles 1 to 3 B0, B1, w0
   * - 4
     - ``R1x t0 z0``
     - 204
     - 768
     - | tile 0 B0 S, B2 S, B5 S
       | load holds tile 1 B1, w0
       | load holds tiles 2 and 3 B0, B1, w0
   * - 5
     - ``q1 x high t1 h0``
     - 76
     - 768
     - | tile 1 B0 r0, B2 w1
       | load holds tile 1 B1, w0
       | load holds tiles 2 and 3 B0, B1, w0
   * - 6
     - ``q1 x low t1 h0``, ``q1 x high t1 h1``
     - 76
     - 1,024
     - | tile 1 B0 r1, B1 r0, B2 w0, B3 w1
       | load holds tiles 2 and 3 B0, B1, w0
   * - 7
     - ``C1x t0 r0``, ``R1x t1 z0``, ``R1x t0 z3``
     - 216
     - 1,024
     - | tile 0 B0 L, B1 S, B2 L, B3 S, B5 S
       | tile 1 B0 S, B2 S, B5 S
       | load holds tiles 2 and 3 B0, B1, w0
   * - 8
     - ``R1x t1 z1``, ``q1 x high t2 h0``, ``R1x t0 z2``, ``C1x t0 r8``
     - 216
     - 1,280
     - | tile 0 B0 L, B1 S, B2 L, B3 S, B5 S
       | tile 1 B0 S, B2 S, B5 S
       | tile 2 B0 r0, B2 w1
       | load holds tile 2 B1, w0
       | load holds tile 3 B0, B1, w0
   * - 9
     - ``q1 x low t2 h0``, ``q1 x high t2 h1``
     - 76
     - 1,536
     - | tile 2 B0 r1, B1 r0, B2 w0, B3 w1
       | load holds tile 3 B0, B1, w0
   * - 10
     - ``R1x t2 z0``, ``R1x t0 z1``, ``q1 x low t1 h1``
     - 204
     - 1,536
     - | tiles 0 and 2 B0 S, B2 S, B5 S
       | tile 1 B1 r1, B3 w0
       | load holds tile 3 B0, B1, w0
   * - 11
     - ``q1 x high t3 h0``, ``q1 x low t2 h1``
     - 76
     - 1,792
     - | tile 2 B1 r1, B3 w0
       | tile 3 B0 r0, B2 w1
       | load holds tile 3 B1, w0
   * - 12
     - ``q1 x low t3 h0``, ``q1 x high t3 h1``
     - 76
     - 2,048
     - tile 3 B0 r1, B1 r0, B2 w0, B3 w1
   * - 13
     - ``R1x t3 z0``, ``C1x t1 r0``, ``R1x t2 z2``, ``C1x t2 r0``, ``R1x t1 z2``, ``C1x t0 r16``
     - 216
     - 2,048
     - | tile 0 B0 L, B2 L
       | tiles 1 and 2 B0 L, B1 S, B2 L, B3 S, B5 S
       | tile 3 B0 S, B2 S, B5 S
   * - 14
     - ``C1x t3 r0``, ``q1 x low t3 h1``, ``R1x t2 z1``, ``C1x t1 r8``, ``R1x t1 z3``, ``C1x t0 r24``
     - 216
     - 2,048
     - | tile 0 B0 L, B2 L
       | tile 1 B0 L, B1 S, B2 L, B3 S, B5 S
       | tile 2 B0 S, B2 S, B5 S
       | tile 3 B0 L, B1 r1, B2 L, B3 w0
   * - 15
     - ``C1x t3 r8``, ``R1x t3 z2``, ``R1x t2 z3``, ``r1x y high t0-1``, ``C1x t2 r8``, ``C1x t1 r24``, ``C1x t0 r32``
     - 216
     - 2,048
     - | tile 0 B1 L, B3 L, B4 w1, B5 r0
       | tile 1 B0 L, B2 L, B4 w1, B5 r0
       | tiles 2 and 3 B0 L, B1 S, B2 L, B3 S, B5 S
   * - 16
     - ``R1x t3 z1``, ``r1x y low t0-1``, ``r1x y high t2``, ``C1x t3 r32``, ``C1x t2 r16``, ``C1x t1 r16``, ``C1x t0 r40``
     - 216
     - 2,048
     - | tile 0 B1 L, B3 L, B4 w0, B5 r1
       | tile 1 B0 L, B2 L, B4 w0, B5 r1
       | tile 2 B0 L, B2 L, B4 w1, B5 r0
       | tile 3 B0 S, B1 L, B2 S, B3 L, B5 S
   * - 17
     - ``C1x t3 r16``, ``R1x t3 z3``, ``r1x y low t2``, ``C1x t2 r24``, ``C1x t1 r32``, ``C1x t0 r48``
     - 216
     - 2,048
     - | tiles 0 and 1 B1 L, B3 L
       | tile 2 B0 L, B2 L, B4 w0, B5 r1
       | tile 3 B0 L, B1 S, B2 L, B3 S, B5 S
   * - 18
     - ``r1x y low t3``, ``c1x y high z0``
     - 76
     - 2,048
     - | tiles 0, 1 and 2 B0 r0, B2 w1
       | tile 3 B0 r0, B2 w1, B4 w0, B5 r1
   * - 19
     - ``c1x y low z0``, ``r1x y high t3``
     - 76
     - 2,048
     - | tiles 0, 1 and 2 B0 r1, B2 w0
       | tile 3 B0 r1, B2 w0, B4 w1, B5 r0
   * - 20
     - ``C1y t3 z0``, ``R1y t2``, ``R1y t0-1``, ``R1y t3``, ``C1y t2 z0``, ``C1y t0 z0``, ``C1y t1 z0``
     - 399
     - 2,048
     - every tile B0 L, B2 L, B4 S, B5 S
   * - 21
     - ``C1x t3 r24``, ``r1xy z high t2``, ``r1xy z high t3``, ``r1xy z high t1``, ``r1xy z high t0``, ``C1x t2 r32``, ``C1x t1 r40``, ``C1x t0 r56``
     - 216
     - 2,048
     - | tiles 0, 1 and 2 B1 L, B3 L, B4 r0, B5 w1
       | tile 3 B0 L, B2 L, B4 r0, B5 w1
   * - 22
     - ``C1x t3 r40``, ``c1x y high z1``, ``r1xy z low t3``, ``r1xy z low t1``, ``r1xy z low t2``, ``r1xy z low t0``, ``C1x t1 r48``, ``C1x t2 r40``
     - 216
     - 2,048
     - | tile 0 B0 r0, B2 w1, B4 r1, B5 w0
       | tiles 1, 2 and 3 B0 r0, B1 L, B2 w1, B3 L, B4 r1, B5 w0
   * - 23
     - ``c1x y low z1``, ``c1x y high z2``
     - 76
     - 2,048
     - every tile B0 r1, B1 r0, B2 w0, B3 w1
   * - 24
     - ``C1y t3 z1``, ``R1z t3``, ``C1y t1 z1``, ``C1y t0 z1``, ``R1z t0``, ``R1z t1``, ``R1z t2``, ``C1y t2 z1``
     - 392
     - 2,048
     - every tile B0 L, B2 L, B4 S, B5 S
   * - 25
     - ``q2 x high t2-3``, ``q2 x low t0-1``
     - 76
     - 2,048
     - | tiles 0 and 1 B4 r1, B5 w0
       | tiles 2 and 3 B4 r0, B5 w1
   * - 26
     - ``C1x t3 r48``, ``q2 x high t0-1``, ``C1x t1 r56``, ``C1x t2 r48``, ``q2 x low t2-3``
     - 216
     - 2,048
     - | tile 0 B4 r0, B5 w1
       | tile 1 B1 L, B3 L, B4 r0, B5 w1
       | tiles 2 and 3 B1 L, B3 L, B4 r1, B5 w0
   * - 27
     - ``R2x``, ``C1x t3 r56``, ``C1x t2 r56``
     - 216
     - 2,048
     - | tiles 0 and 1 B4 S, B5 S
       | tiles 2 and 3 B1 L, B3 L, B4 S, B5 S
   * - 28
     - ``r2x y high t2-3``, ``r2x y low t0-1``
     - 36
     - 2,048
     - | tiles 0 and 1 B4 r1, B5 w0
       | tiles 2 and 3 B4 r0, B5 w1
   * - 29
     - ``r2x y high t0-1``, ``r2x y low t2-3``
     - 36
     - 2,048
     - | tiles 0 and 1 B4 r0, B5 w1
       | tiles 2 and 3 B4 r1, B5 w0
   * - 30
     - ``C2x``, ``c1x y low z2``
     - 216
     - 2,048
     - every tile B1 r1, B2 L, B3 w0, B4 L, B5 L
   * - 31
     - ``C1y t3 z2``, ``R2y``, ``C1y t2 z2``, ``C1y t0 z2``, ``C1y t1 z2``
     - 392
     - 2,048
     - every tile B1 L, B3 L, B4 S, B5 S
   * - 32
     - ``r2xy z low far link``, ``r2xy z low far t3 stage``, ``r2xy z low far t2 stage``
     - 28
     - 2,048
     - | tiles 0 and 1 B4 r0, B5 w0
       | tiles 2 and 3 B4 r1
       | staging S0 w, S1 w
   * - 33
     - ``r2xy z high far link``, ``r2xy z high far t0 stage``, ``r2xy z high far t1 stage``
     - 28
     - 2,048
     - | tiles 0 and 1 B4 r0
       | tiles 2 and 3 B4 r1, B5 w1
       | staging S0 w, S1 w
   * - 34
     - ``r2xy z low far t3 unstage``, ``r2xy z high far t0 unstage``
     - 14
     - 2,048
     - | tile 0 B5 w1
       | tile 3 B5 w0
       | staging S0 r, S1 r
   * - 35
     - ``r2xy z low``
     - 28
     - 2,048
     - every tile B4 r1, B5 w0
   * - 36
     - ``r2xy z high``
     - 28
     - 2,048
     - every tile B4 r0, B5 w1
   * - 37
     - ``r2xy z high far t1 unstage``, ``r2xy z low far t2 unstage``
     - 14
     - 2,048
     - | tile 1 B5 w1
       | tile 2 B5 w0
       | staging S0 r, S1 r
   * - 38
     - ``R2z``
     - 78
     - 2,048
     - every tile B4 S, B5 S
   * - 39
     - ``q3 x high t2-3``, ``q3 x low t0-1``
     - 20
     - 2,048
     - | tiles 0 and 1 B4 r1, B5 w0
       | tiles 2 and 3 B4 r0, B5 w1
   * - 40
     - ``q3 x low t2-3``, ``q3 x high t0-1``
     - 20
     - 2,048
     - | tiles 0 and 1 B4 r0, B5 w1
       | tiles 2 and 3 B4 r1, B5 w0
   * - 41
     - ``C3x``, ``c2x y high t0-1``, ``c2x y low t2-3``
     - 62
     - 2,048
     - | tiles 0 and 1 B2 r0, B3 w1, B4 L, B5 L
       | tiles 2 and 3 B2 r1, B3 w0, B4 L, B5 L
   * - 42
     - ``c3x y high t2-3``, ``c3x y low t0-1``
     - 20
     - 2,048
     - | tiles 0 and 1 B4 r1, B5 w0
       | tiles 2 and 3 B4 r0, B5 w1
   * - 43
     - ``c3x y low t2-3``, ``c3x y high t0-1``
     - 20
     - 2,048
     - | tiles 0 and 1 B4 r0, B5 w1
       | tiles 2 and 3 B4 r1, B5 w0
   * - 44
     - ``C3y``, ``c1x y high z3``
     - 76
     - 2,048
     - every tile B1 r0, B3 w1, B4 L, B5 L
   * - 45
     - ``c3xy z high``
     - 20
     - 2,048
     - every tile B4 r0, B5 w1
   * - 46
     - ``c3xy z low``
     - 20
     - 2,048
     - every tile B4 r1, B5 w0
   * - 47
     - ``c3xy z low far link``, ``c3xy z low far t3 stage``, ``c3xy z low far t2 stage``
     - 28
     - 2,048
     - | tiles 0 and 1 B4 r0, B5 w0
       | tiles 2 and 3 B4 r1
       | staging S0 w, S1 w
   * - 48
     - ``c3xy z high far link``, ``c3xy z high far t1 stage``, ``c3xy z high far t0 stage``
     - 28
     - 2,048
     - | tiles 0 and 1 B4 r0
       | tiles 2 and 3 B4 r1, B5 w1
       | staging S0 w, S1 w
   * - 49
     - ``c3xy z high far t1 unstage``, ``c3xy z low far t2 unstage``
     - 14
     - 2,048
     - | tile 1 B5 w1
       | tile 2 B5 w0
       | staging S0 r, S1 r
   * - 50
     - ``c3xy z high far t0 unstage``, ``c3xy z low far t3 unstage``
     - 14
     - 2,048
     - | tile 0 B5 w1
       | tile 3 B5 w0
       | staging S0 r, S1 r
   * - 51
     - ``C3z``, ``c2x y high t2-3``, ``c2x y low t0-1``
     - 62
     - 2,048
     - | tiles 0 and 1 B2 r1, B3 w0, B4 L, B5 L
       | tiles 2 and 3 B2 r0, B3 w1, B4 L, B5 L
   * - 52
     - ``c3 x high t2-3``, ``c3 x low t0-1``
     - 20
     - 2,048
     - | tiles 0 and 1 B4 r1, B5 w0
       | tiles 2 and 3 B4 r0, B5 w1
   * - 53
     - ``c3 x high t0-1``, ``c3 x low t2-3``
     - 20
     - 2,048
     - | tiles 0 and 1 B4 r0, B5 w1
       | tiles 2 and 3 B4 r1, B5 w0
   * - 54
     - ``P3x``
     - 36
     - 2,048
     - every tile B4 S, B5 S
   * - 55
     - ``p3x y low t0-1``, ``p3x y high t2-3``
     - 28
     - 2,048
     - | tiles 0 and 1 B4 r1, B5 w0
       | tiles 2 and 3 B4 r0, B5 w1
   * - 56
     - ``p3x y high t0-1``, ``p3x y low t2-3``
     - 28
     - 2,048
     - | tiles 0 and 1 B4 r0, B5 w1
       | tiles 2 and 3 B4 r1, B5 w0
   * - 57
     - ``C2y``, ``P3y``
     - 216
     - 2,048
     - every tile B2 L, B3 L, B4 S, B5 S
   * - 58
     - ``p3xy z high far t1 stage``, ``p3xy z high far t0 stage``
     - 38
     - 2,048
     - | tiles 2 and 3 B4 r1
       | staging S0 w, S1 w
   * - 59
     - ``p3xy z high far link``, ``p3xy z high far t0 unstage``, ``p3xy z high far t1 unstage``, ``c2xy z low``
     - 76
     - 2,048
     - | tiles 0 and 1 B2 r1, B3 w0, B4 r0, B5 w1
       | tiles 2 and 3 B2 r1, B3 w0, B5 w1
       | staging S0 r, S1 r
   * - 60
     - ``c2xy z high``, ``p3xy z low``
     - 76
     - 2,048
     - every tile B2 r0, B3 w1, B4 r1, B5 w0
   * - 61
     - ``c1x y low z3``, ``p3xy z high``
     - 76
     - 2,048
     - every tile B1 r1, B3 w0, B4 r0, B5 w1
   * - 62
     - ``C1y t3 z3``, ``P3z``, ``C1y t1 z3``, ``C1y t2 z3``, ``C1y t0 z3``
     - 392
     - 2,048
     - every tile B1 L, B3 L, B4 S, B5 S
   * - 63
     - ``C2z``
     - 216
     - 2,048
     - every tile B2 L, B3 L, B4 L
   * - 64
     - ``c2 x low t0-1``, ``c2 x high t2-3``
     - 44
     - 2,048
     - | tiles 0 and 1 B3 w0, B4 r1
       | tiles 2 and 3 B3 w1, B4 r0
   * - 65
     - ``c2 x low t2-3``, ``c2 x high t0-1``
     - 44
     - 2,048
     - | tiles 0 and 1 B3 w1, B4 r0
       | tiles 2 and 3 B3 w0, B4 r1
   * - 66
     - ``P2x``
     - 108
     - 2,048
     - every tile B2 S, B3 S, B4 S
   * - 67
     - ``p2x y low t2-3``, ``p2x y high t0-1``
     - 76
     - 2,048
     - | tiles 0 and 1 B2 r0, B3 w1
       | tiles 2 and 3 B2 r1, B3 w0
   * - 68
     - ``p2x y high t2-3``, ``p2x y low t0-1``
     - 76
     - 2,048
     - | tiles 0 and 1 B2 r1, B3 w0
       | tiles 2 and 3 B2 r0, B3 w1
   * - 69
     - ``P2y``
     - 188
     - 2,048
     - every tile B2 S, B3 S, B4 S, B5 S
   * - 70
     - ``p2xy z low and high 0``
     - 140
     - 2,048
     - every tile B2 w0, B3 w1, B4 r0, B5 r1
   * - 71
     - ``p2xy z high 1``
     - 140
     - 2,048
     - every tile B3 w1, B5 r0
   * - 72
     - ``P2z``
     - 754
     - 2,048
     - every tile B2 S, B3 S, B4 S, B5 S
   * - 73
     - ``c1xy z``
     - 268
     - 2,048
     - every tile B0 r0, B1 r1, B2 w0, B3 w1
   * - 74
     - ``C1z``
     - 1,448
     - 2,048
     - every tile B0 L, B1 L, B2 L, B3 L, B4 L, B5 L
   * - 75
     - ``unload``
     - 2,054
     - 2,048
     - every tile B4 r0, B5 r0


The program relies on these rules, which the model checks:

- A link exchange is a pair of copies in one phase, a sending copy from a tile
  read port to a transmit link and a receiving copy from the opposite receive
  link to a tile write port, with the same word count and order. No exchange
  spans two phases. Low ghosts always arrive on an m link into write port 0,
  and high ghosts on a p link into write port 1.
- A far ghost plane is a staging write followed in a later phase by a staging
  read, as described under Staging banks.
- Every pass entry has ``cmd_acc`` at 0, and its accumulate mode alone decides
  accumulation. The level-2 z pass accumulates with three levels and the fine
  z pass with two or more.
- The end-of-phase entry carries the smallest level count of its phase, so a
  phase whose entries are all skipped disappears. The fine level runs at every
  level count, R1, level 2 and P2 from two levels, and R2, level 3 and P3 only
  with three. The load entry has a minimum level count of 1.
- A phase can hold up to 8 pass entries with disjoint tile masks, and one pass
  entry may cover several tiles. A tile runs at most one convolution and one
  streaming pass in a phase.
- The restrictions y1, z1, x2, y2 and z2 and the prolongations along x, y and z
  at level 3 and along z at level 2 write a bank that they also read, as
  allowed under Passes. P2z runs in place, turning p2xy at 1152 into planes 1
  and 2 of the final array at 1024, and every output word lands on an address
  that only its own line reads, earlier in that line.
- A convolution pass reads up to six banks. The fine z pass reads the slab in
  B0 and B1, its ghosts in B2 and B3 and the accumulation target in B4 and
  B5. C2z reads c2xy and its ghosts in B2 and B3 and accumulates onto p3 in
  B4.

Every word in the model, in the tile banks and in the staging banks, carries
the identity of the grid point that it holds, and every pass checks each word
it reads (interior, ghosts and accumulation target) against the point it
expects. Stale, unwritten and overwritten data is therefore caught whatever
its value. The model's load writes exactly the words guaranteed before each
phase, so a read ahead of the threshold finds an unwritten word. The
potentials are compared bit for bit with the whole-grid reference
(``model/msm_math.py``) on tori of 1 x 1 x 1, 2 x 1 x 1 and 1 x 2 x 2 nodes,
for every level count, back to back and with saturating data.

Grid streams
------------

The charges come in and the potentials go out on 64-bit valid/ready streams.
A frame is 2,048 beats, with ``first`` on beat 0 and ``last`` on beat 2,047,
and a solve takes one frame in and gives one frame out.

- The input has a two-entry skid and a registered ready. Ready is high while
  a load runs, while the input discards beats, and when the engine is idle
  with ``RUN`` set and waiting for a first beat. It is low while BIST runs.
- Because phase 0 is preloaded, the load starts with the first beat, and
  ready stays high through a full-rate load.
- After a core reset, a framing error or an aborted solve, the input discards
  beats up to the next beat with ``grid_in_first``, which starts the next
  frame. A good first frame after power-up is therefore kept, and all chips
  stay on the same frame.
- During a load, a ``first`` on any beat but 0, or a ``last`` on any beat but
  2,047 or missing there, is a framing error, and so is a beat without
  ``first`` where a frame should begin. The solve is aborted as described
  under Errors. A beat with a misplaced ``first`` is kept and begins the next
  frame.
- The output sends the potentials from B4 and B5 of tile 0 first, with
  ``grid_out_first`` on beat 0 and ``grid_out_last`` on beat 2,047, through a
  seven-entry FIFO. A consumer that is not ready holds the unload, and the
  engine stays busy until the last beat is taken.

Load and unload are paced by the streams at 2,048 beats each and do not depend
on ``LANES``.

Cycle budget
------------

The solve must take no more than 40,000 / ``LANES`` core cycles, which is
13,333 cycles with three lanes. The solve time is counted from the cycle after
the last charge beat is taken to the cycle in which the first potential beat
is valid, so the unload is outside it. The load overlaps the first phases,
but only the work after its last beat counts. The figures below are for one
chip with ``LEVELS`` 3 and a consumer that is always ready. Its links are
looped back at one cycle each way, so that a word or a credit reaches the
other end's pins one cycle after it leaves, unless a latency is given.

Lane work per tile is three passes at each level over 1,024, 128 and 16
points, with 5 taps each, which is 17,520 multiply-accumulates. The rest of the
solve is exchanges, restriction and prolongation passes, and phase overhead.
At level 1 the y exchange is bound by a link (256 words a face) and the z
exchange by a tile's two write ports (512 words).

The model (``model/machine.py``) costs every operation of the committed
program and adds the phase overhead, with these rules:

- A copy takes its word count over all repeats plus 12 cycles over a link, or
  plus 6 between tile or staging ports.
- A convolution pass of ``p`` points takes ``1.1 * 5 * p / LANES + 40``
  cycles.
- A streaming pass takes its input words with ghosts, plus 12, plus the
  cycles that its reads wait for pipe writes.
- A phase takes its longest operation plus its overhead, which is one cycle
  for each entry plus 10, and phase 0 is preloaded.
- The load writes word k at cycle k + 6 after the first beat. A phase starts
  at the later of the previous phase's end and its threshold plus 6 cycles.
- The solve time is the cycle of the first potential beat less 2,048, with
  the first charge beat at cycle 0.

The dependency bound puts every operation in a phase of its own, with its own
overhead, and ignores banks, ports, links, staging and the serial use of a
tile's pipe. The last column gives the model's estimate for a sequencer that
prefetches the next phase in 3 cycles, which we have not built.

.. list-table:: Solve time in core cycles
   :header-rows: 1

   * - Lanes
     - Budget
     - Measured
     - Measured x lanes
     - Budget met
     - Dependency bound
     - With 3-cycle phase fetch
   * - 3
     - 13,333
     - 11,273
     - 33,819
     - yes
     - 6,512
     - 10,782
   * - 4
     - 10,000
     - 9,816
     - 39,264
     - yes
     - 5,962
     - 9,126
   * - 5
     - 8,000
     - 9,484
     - 47,420
     - no
     - 5,632
     - 8,354
   * - 6
     - 6,666
     - 9,358
     - 56,148
     - no
     - 5,412
     - 7,903

The measured column is the longest solve of bench run ``workload`` on the RTL
of commit 6b2f41b, with ``LANES`` changed only in a copy of the package for
four to six lanes and the first frame started at eight successive cycles. A
frame takes this figure or one cycle less, depending on the cycle at which it
starts. Three lanes meet the budget with 15% to spare and four lanes with
1.8%. Five and six lanes miss it by 19% and 40%, and in the model they would
miss it even with the faster phase fetch. At three lanes the whole frame takes
at most 15,368 cycles. Tile 3 sets the pace:

- Tile 3's low x ghosts arrive on its write port 0, which the load holds until
  its last word. All of tile 3's fine work (x exchanges, four R1x planes on
  its pipe, the x pass and the y pass) therefore comes after the last charge
  beat. Tiles 0 to 2 overlap the load but were never on the critical path.
- At four lanes every tile still has 5,578 cycles of lane work after the last
  beat, and the lanes of tiles 0 to 2 run in the same phases as tile 3's.
- About 2,500 cycles at the end are fixed (P2z, the fine z ghosts and C1z).
- The level-2 prolongation chain (C2z to the p2xy z exchange, about 1,050
  cycles at four lanes) shares B2 and B3 with tile 3's fine ghosts, so it
  cannot overlap tile 3's y passes.
- A bank has one reader in a phase, so the low and high ghosts of one array
  need two phases, and each of the 76 phases pays its entry fetch and
  barrier.

Every exchange waits for its words and credits to cross the link, so the
solve grows with the link latency. The table gives the solve at three lanes
with every link direction at one fixed latency, from the same run with the
testbench's word and credit latencies set alike on all links. Three lanes
meet the budget up to 26 cycles each way.

.. list-table:: Solve time at three lanes against link latency
   :header-rows: 1

   * - Latency each way (cycles)
     - Solve (cycles)
   * - 1
     - 11,273
   * - 16
     - 12,463
   * - 24
     - 13,103
   * - 26
     - 13,271
   * - 27
     - 13,355
   * - 32
     - 13,775

Errors and recovery
-------------------

The engine stops a solve on three kinds of error, and sets a sticky bit in the
``ERRORS`` register for each:

- A link timeout, when the cycle count of a phase with a link copy reaches
  ``WATCHDOG``.
- An unexpected link word, which arrives when no receive copy is open on that
  link or beyond the credits given.
- A framing error on the input.

An abort stops every copy and pass (``cmd_abort`` to the tiles), stops the
credits, and sends no further potentials for the frame. The input then
discards up to the next ``grid_in_first``, and ``BUSY`` clears. Words of an
exchange that were already on a link still arrive after the abort. No receive
copy is open for them, so each is dropped and flagged as an unexpected word,
and a framing error during an exchange can also set ``ERRORS`` bit 1.

A link error leaves the neighbours in the middle of exchanges that will never
finish, and a chip that is reset alone drops words in flight to it. Software
therefore recovers from any abort or core reset by resetting the engines of
the whole machine together, and sets ``CTRL.RUN`` again on every chip only once
all of them are out of reset. The integration notes give the sequence. The
watchdog also catches a machine whose chips disagree on the level count, since
their programs then wait for exchanges that never come.

Link model
~~~~~~~~~~

We check the recovery rule with a Murphi model of the link protocol,
``model/link_credit.m``. ``model/link_check.py`` runs it through rumur
(deadlock detection on, compiled with ``cc -O2 -mcx16``), outside CI.

The model has one direction of one link between a sending chip and a
receiving chip, with frames, exchanges, credits and words in flight, one open
exchange at a time, and the watchdog, which aborts a chip whose exchange can no
longer move. Up to three faults of one chip (a core reset, or a framing error
that aborts its frame) may happen at any time. A core reset clears the credit
counter, and an abort does not. After a fault no chip starts another frame.
Software then puts both chips into reset in one step, holds them there until
nothing is left on the wires, and sets ``RUN`` on both once both are out of
reset.

.. list-table:: Link model runs
   :header-rows: 1
   :widths: 28 14 58

   * - Configuration
     - ``GUARDED``
     - Result
   * - machine reset together (default)
     - true
     - no word written outside its reservation, no credit counter overflow,
       no timeout and no unexpected word outside a fault, no deadlock.
       34,683 states in well under a second, with ``FRAMES`` 4,
       ``EXCHANGES`` 3, ``WORDS`` 3 and ``FAULTS`` 3.
   * - a chip carries on alone after a fault
     - false
     - fails as expected with "word written without its reservation"

``link_check.py`` fails if either result differs. The unguarded run uses one
thread, so the breadth-first search returns a shortest counterexample of eight
steps:

1. Both chips open frame 0, and the receiver grants a credit, which reaches
   the sender.
2. A framing error aborts the sender's frame 0. The sender keeps the credit.
3. The sender opens frame 1 and sends a frame-1 word on the frame-0 credit.
4. The receiver, still in frame 0, writes that word into frame 0.

A receiving chip reset on its own gives a trace of the same length. It comes
back counting frame 0 as lost, opens frame 1 and grants a credit, and the
sender, still in frame 0, sends a frame-0 word on it. This counterexample is
the reason for the machine-wide reset after any abort. Each part of the
procedure is needed. If a chip may leave the machine reset while a credit or
word is still on the wire, a stale word arrives after recovery. If ``RUN`` is
set while the other chip is still in reset, its credits are lost and the
exchange times out.

The model leaves out data values, the pin registers, exact timing, the other
link direction, and a second reset of a chip that is still in reset.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty, setup and hold
     - Modes
   * - core_clk
     - core_clk
     - 0.8889 ns (1.125 GHz)
     - 27 ps, 8 ps
     - func, bist
   * - fab_clk
     - fab_clk
     - 1.3333 ns (750 MHz)
     - 40 ps, 8 ps
     - func, bist
   * - test_clk
     - test_clk (on the tile, core_clk)
     - 10 ns (100 MHz)
     - 300 ps, 8 ps
     - shift

The core clock is one eighth of the 9 Gb/s inter-chip lane rate, so a 64-bit
link word each core cycle matches eight lanes. The fabric clock is
asynchronous to the core. A clock mux wrapper (``msm_clock_mux``) on each root
selects ``test_clk`` when ``test_mode`` is 1. The tiles get the muxed core
clock. Groups of core registers are behind clock gates, and the bank clocks
run in every cycle.

Clock gates
~~~~~~~~~~~

Synthesis merges registers with identical enables and puts an integrated
clock gate (``ICGx1_ASAP7_75t_L``) on every group of at least four registers
that share one enable (``CLOCK_GATE_MIN_FLOPS``). On the tile 62 gates clock
3,309 of its 4,414 registers.

Every reset is synchronous, and in many registers the reset wins over the
enable (a link's armed and open state, for example). A gate built from such an
enable alone would stop the clock while ``core_rst_n`` is low, and the register
would keep its old value through the reset. Such a register therefore takes
its reset into its enable before gating, which makes it a register that resets
only when enabled. A register whose enable cannot take its reset would stay
ungated, and none has been found so far.

The minimum group of four comes from the TT Liberty. A gate's clock pin costs
about 0.6 of a flop's clock-pin energy in every cycle, and its 0.262 um2 is
about the area of two hold multiplexers. From four registers on, a group saves
area, and it saves clock power whenever it is idle in more than about one
cycle in six.

.. list-table:: Synthesis with clock gates
   :header-rows: 1

   * - Level
     - Clock gates
     - Gated registers
     - Cells
     - Cells in release 1.0
   * - ``msm_tile``
     - 62
     - 3,309 of 4,414
     - 23,298
     - 26,123
   * - ``msm_engine`` (own logic)
     - 252
     - 6,267 of 8,210
     - 40,357
     - 49,143

After synthesis the test enable (``SE``) of every gate is joined to
``scan_en``, so every gate passes the clock in shift, and each gate is named
after its registers (``<prefix><signal>_clock_gate``). The timer passes no
clock edge through a gate whose enable or test enable is held at 1 by case
analysis. The flow's own constraints therefore leave ``scan_en`` free, and
the sign-off and hand-off shift constraints hold the scan flops' own SE pins
instead (see Modes). Flat timing reads the hand-off's constraints and fails
on any register that no clock reaches, in every mode and at both corners.

Units that the schedule leaves idle for long stretches also have an enable in
the RTL. Every register of such a unit that has no enable of its own loads only
while the unit's enable is high, so synthesis puts those registers behind one
gate. A unit's enable is decoded from registers, never from a pin, and never
from a BIST-active register, since the bist mode holds those at 1 by case
analysis. It includes the reset and the abort or clear of the unit, so that a
reset reaches every register behind the gate. The idle shares are those of the
power profile of the workload in run r15, before the unit enables.

.. list-table:: Unit enables
   :header-rows: 1

   * - Unit
     - Enable
     - High while
     - Registers behind it
     - Idle in run r15
   * - Chip link (``msm_link``), six
     - ``link_enable``
     - a receive copy is armed or open, a word goes to the transmit register or
       went in the cycle before (``tx_sent``), reset, abort
     - 143 of 191 (receive word, copy state and credit count, credit pin,
       transmit word and valid)
     - 92% (20% of its registers gated)
   * - Filter pipe (``msm_filter_pipe``), four
     - ``pipe_enable``
     - a pass runs (``active``) or stage 1 holds a result (``s1_valid``),
       reset, abort
     - 108 of 478 (both stages and their valid bits)
     - 67% for the 109 registers without a gate
   * - BIST engine (``msm_bist_engine``), one a tile and one for the staging
       banks, with the tile's six collar selects
     - ``engine_enable``
     - the state is not IDLE or a start arrives, reset
     - 117 of 165 in a tile and 93 of 139 for the staging banks (operation
       outputs, read check, capture and result registers, collar selects)
     - 86% in the tile
   * - BIST controller (``msm_bist_ctrl``)
     - ``ctrl_enable``
     - a start arrives or a run is busy, reset
     - 28 of 76 (start pulses, run counters and fail flags)
     - 100%, with 73 of 76 registers already gated
   * - Lane (``msm_lane``), three a tile
     - ``lane_enable``
     - a line is taken (``next_valid``), runs (``line_active``) or has a result
       to write (``good``), reset, clear
     - 524 of 927 (history, slot map, staging counts, period state,
       multiplier and results)
     - 0%, since the history turned in every cycle (the lane's other gates
       were closed in 95% of cycles)

Stopping a lane's history between lines leaves its results unchanged. A line
starts with no known words, so every word of its first period comes from the
staging registers, and the history only repeats or advances words loaded
during the same line. The first tap of every point starts from the rounding
constant, and ``good`` keeps the lane running until the last result is written
two slots into the next period. The slot and coefficient chain and ``armed``
stay ungated, because the lanes behind and the next pass start depend on them.

A few registers of these units stay ungated. A link samples its receive valid
and credit pins in every cycle, because a word or a credit may arrive at any
time, and its unexpected-word and timeout flags follow them. The link's
``armed`` and the lane's ``next_valid`` and ``read_active`` are set by the
sequencer or the pass controller while the unit is idle. The link's transmit
word register loads once more after every word, so its pins return to zero as
before when an abort has taken the word's valid away.

On the synthesised netlists with the workload, the unit enables are low in 79%
to 87% of cycles on the links, 72% on the pipes and 57% to 66% on the lanes,
and in every cycle of the workload on the engines. In this estimate, without
wires or clock tree, the tile falls from 28.38 mW to 25.38 mW (the three lanes
from 7.29 mW to 4.48 mW), and the top's own logic from 14.02 mW to 12.55 mW
(the six links from 1.34 mW to 0.42 mW, the four pipes from 2.03 mW to
1.63 mW).

Clock tree
~~~~~~~~~~

On the tile a tree built through the gates by the tree builder clocked the
gated registers up to 30 ps late and took 613 clock buffers. The clock tree
script therefore splits the registers of each gate by place into clusters of
at most ten (``GATE_CLUSTER_SIZE``), the load of a leaf buffer. Every cluster
gets its own copy of the gate at its centre, which drives the cluster directly
(``ICGx2`` up to six registers, ``ICGx4`` above) and takes its test enable from
the scan enable net of a flop in the cluster. The copies stay on the root net,
and the tree builder takes them as sinks beside the ungated registers and
builds no tree below them (``GATE_SINKS``). It gathers the copies into a tree
of their own, in groups of up to four, and balances its ends against the
register tree's leaves. On the tile the 62 gates become 362 copies.

Hung one level above the nearest ungated leaf instead, in place of a leaf
buffer, the 362 copies crowded the tile's 16 branch nets, and the leaf balance
took 1,286 delay buffers without converging (run r17). A copy that kept its
gate's own test enable net left nets of 67 loads across the tile, over the
slew limit once extracted (run r18).

A leaf (a buffer or a gate copy) whose registers lie more than
``BALANCE_TOLERANCE`` before the registers' mean at SS gets a ``BUFx2`` at its
input, in rounds. The tolerance is 12 ps on the tile, which took 77 buffers in
run r18, after which every register lay within -12.3 to +41.1 ps of a mean of
220.8 ps at SS on placement estimates. At the top it is 20 ps, because 12 ps
took 997 buffers on a trial placement.

The bank clocks are never gated. Each bank gets a buffer of its own on the net
that feeds the nearest ungated leaf buffer, so its clock runs while the lanes
beside it are idle. The stage reports give every bank's latency against the
registers' mean. On the tile of run r18 the banks are at 225 to 275 ps at SS,
against a mean of 221 ps.

At the top the registers within three cells of a link receive or credit input
(``TAP_PORTS``) are clocked one level of the tree early. The ungated ones of
each leaf are fed through a tap buffer of their own (``RECEIVE_TAP_CELL``, an
SLVT ``BUFx4f``) from the net above their leaf, and a gated one through a gate
copy of its own that is hung one level higher. With no common-path credit and 5% OCV each way,
a register that captures from a port needs this much hold::

    1.05 L_capture - 0.95 L_reference + t_hold + 8 ps

L_reference is the registers' mean, where the port budgets start. With both
latencies equal to L, the need beyond the flop's own hold time is about
0.1 L + 8 ps, or 54 ps at the 460 ps of the release 1.0 top. A level of the
tree is about 25 ps at SS, so the early tap takes about 1.05 x 25 = 26 ps off
the need and stays within the port skew limit of 44.4 ps. A trial placement of
the top had 389 such registers.

In practice the branch net above a leaf lies about 48 ps before the mean at
SS, and a ``BUFx2`` tap took 36 ps of that back, so the receive registers sat
only 8 ps early and the link inputs took 1,600 hold buffers at global route
(run r16). Through the SLVT ``BUFx4f`` they sit 16 ps early, and global route
needed 807 (run r16b).

The gate copies of receive registers are the only ones hung. Each takes the
branch net above its nearest ungated leaf, or the least loaded such net within
25 um once that one has more than 32 loads (``GATE_NET_LOADS``). The tiles'
clock nets are never candidates. With every copy hung this way the nearest
leaf put 89 gates on one branch net of the top, which came 90 ps late (run
r15).

At the top the tree builder put the tiles' clock pins into one tree with the
692 gate copies and clocked them with the gates, about 200 ps late for the
tiles' registers (run r18). The tiles' clock pins are therefore set aside
before the tree and fed afterwards from one trunk buffer beside the clock
mux, each through a buffer of its own. The tiles' pins must come the tile
view's longest clock path (``max_clock_tree_path``, 221.7 ps at SS) before the
registers' mean. Where they come later, the rest of the core tree is delayed
at its root by a ``BUFx2`` a round, and a tile that comes early gets delay
buffers at its own input, until each is within ``TILE_BALANCE`` (10 ps). In
run r18 the root took four buffers. Legalisation then moved the new clock
buffers, and at the end of the stage the tiles' pins were at 285 to 287 ps
against a registers' mean of 534.3 ps at SS, so the tiles' registers sit
about 30 to 40 ps before the spine's, as in run r16.

Sign-off holds every register on a port path within 5% of the period of the
registers' mean arrival. After the leaf balance the top moves each leaf driver
of port registers that lies more than 38 ps from the mean at SS
(``PORT_BALANCE``). A late one is swapped to its SLVT twin and then passes
the delay buffer in front of it, and an early one gets a delay buffer. In run
r18 the top's tree took 2 leaf balance buffers and 2 port balance buffers.
Every port register lay within -30.8 to +24.3 ps of the mean at SS, and 164
ungated registers away from any port came 45 to 82 ps late.

Resets
~~~~~~

Both resets are synchronous and active low, one for each domain, because
ASAP7 has no scan flop with an asynchronous reset. No port takes a transfer
while the logic behind it is in reset.

The tiles take ``core_rst_n`` from a register of the spine (``tile_rst_n``)
that follows the spine's own reset register (``rst_n``) and drives only the
four tile pins, and each tile registers its pin once more. The tiles'
registers therefore enter and leave reset two cycles after the spine's. In
release 1.0 the spine's reset tree reached the tile pins 629 ps after their
clock, against the 400 ps that a tile gives an input.

Core reset alone
~~~~~~~~~~~~~~~~

While ``core_rst_n`` is low:

- The sequencer, station, links, pipes, streams, BIST controller and tiles are
  held idle, and every core register returns to its reset value, as listed in
  the register map.
- ``grid_in_ready`` and ``grid_out_valid`` are low, and a frame being unloaded
  is cut off without its last beat.
- Link credits are cleared, received words are dropped, no credit is given and
  no word is sent.
- An AHB access that is in flight or that starts is ended with ERROR.

The engine registers ``core_rst_n`` once, so all of this begins at the second
edge that samples it low. The interface gives the edges of each port. The bank
contents are not cleared. After the reset the input discards beats up to the
next ``grid_in_first``, and it starts no frame until software sets ``RUN``
again. A core reset of one chip breaks the exchanges of its
neighbours, which then time out, so it is only used as part of a reset of the
whole machine.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

While ``fab_rst_n`` is low the AHB port takes no transfer, ``ahb_hreadyout``
is high and ``ahb_hresp`` is OKAY. The core domain carries on, so a solve, a
BIST run, the streams and the links are not disturbed and the registers keep
their values. A core access that the fabric side had requested is either
completed once by the core or dropped, never done twice. After the reset the
port holds new accesses in wait states until the crossing is idle again.

Register crossing
~~~~~~~~~~~~~~~~~

Every register is in the core domain. An AHB access to a register crosses from
``fab_clk`` with a four-phase request and acknowledge, with held write,
address and data registers and two-flop synchronisers (``msm_sync``). The port
holds ``ahb_hreadyout`` low until the acknowledge returns, so an access takes
a number of wait states that depends on the clock phase.

Each side must not misread the other after a reset of its own:

- Core reset. The core raises a reset-seen level, however short its reset,
  and holds it until the fabric side has echoed it. An access in flight or
  started while the level is up ends with ERROR. Leaving reset, the core waits
  for the request to be low before it takes a new one, so a request it may
  have served before the reset is never served again.
- Fabric reset. Leaving reset, the fabric side raises a cancel level. The core
  drops a pending request on which it has not yet acted, returns its
  acknowledge to idle and echoes the cancel. The fabric side starts no core
  access until the cancel handshake is idle again, so an old acknowledge can
  never complete a new access.
- The held registers have no reset. Each is written only while its handshake
  is idle and read only while the handshake holds it.

Modes
~~~~~

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
     - Notes
   * - func
     - 0
     - 0
     - core_clk, fab_clk
     - BIST-active register left free, so both sides of every collar mux are
       timed at speed
   * - bist
     - 0
     - 0
     - core_clk, fab_clk
     - BIST-active register held at 1 by case analysis, AHB port live
   * - shift
     - 1
     - 1
     - test_clk on every flop
     - scan shift only

The sign-off and hand-off shift constraints hold the SE pin of every scan flop
at 1 rather than the ``scan_en`` port. The timer passes no clock edge through
a gate whose test enable is held at 1, so a case on the port would leave every
register behind a gate untimed. The gates' test enables therefore stay free.
Where the top reads a tile as a block, as sign-off does, the top's constraints
hold the tile's ``scan_en`` pin in place of the tile's scan flops. Read flat,
as the hand-off's SDC is written and read, they hold the SE pins of the tiles'
scan flops and leave the tiles' ``scan_en`` pins free, since that pin's net
reaches the tile's gates. In bist the BIST-active register of every engine is
held in the same way: the top's own, and each tile's where the tiles are read
flat. The flow's own shift
constraints leave every scan enable free, so that shift paths get hold repair. Setup is checked
at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and fast corners.

Memory BIST
-----------

The BIST controller runs March C- on all 26 macros at once, each through a
local engine (``msm_bist_engine``). There is one engine in each tile for its
six banks, and one at the top for the two staging banks. An engine runs a solid background
(all 0, all 1) and then a checkerboard background (``0x5555...`` and
``0xAAAA...``, alternating with address parity), with 10 operations on each of
256 words per background, one a cycle.

A BIST-active register drives the 2:1 collar muxes on every macro input
(``ce``, ``we``, address and write data). The engine waits two cycles after
the register changes before its first operation and before it releases the
banks, because the select fans out to several hundred muxes in a tile. The
collar observes ``rd_out`` through a capture register one cycle after the read
edge and never sits between the macro and the lanes, so BIST changes neither
bank pin latency.

The five engines run in lockstep. The controller sends the start to the
tiles, whose start pin is registered once, and to the staging engine one
cycle later, so every engine begins in the same cycle. From then on all 26
macros see the same operation (enable, write enable, address and write word)
in every cycle of the run, and every engine raises its fail flag from result
registers at the same depth. A fault at the same word and bit of every macro
therefore fails in all 26 in one cycle, and the tie rule of
``BIST_FIRST_FAIL`` (lowest macro number) reports it as macro 0, bank 0 of
tile 0.

Every engine reports a fail bit for each bank and the first failure (bank,
address and lowest failing bit). The controller gathers them into a pass flag,
a bitmap of the 26 macros, the first failing macro, address and bit, and the
cycle count of the run. March C- is 10 operations a word, so two backgrounds
on 256 words take 2 x 10 x 256 = 5,120 cycles. With the select waits and the
controller's handshakes a run stays below 5,200 cycles, which leaves 800 of
the 6,000 allowed. Bench run ``workload`` at commit a78dc40 measures 5,129
cycles.

Software starts BIST over AHB. The start is refused with ERROR unless the
sequencer, the streams and every link are idle. The preloaded phase 0 holds
only the load and does not count. While BIST runs, ``grid_in_ready`` is low
and no credit is given, and a link word that arrives is dropped and counted as
unexpected. BIST overwrites the banks, which hold no state between frames.

Scan
----

Every flop is on a scan chain, no chain is longer than 600 flops, and chain
lengths are within 10% of each other. Tile chains are stitched inside their
tile between the tile's scan ports, and the top's chain ports pass them
straight to the tile. The package sets ``TILE_SCAN_CHAINS`` = 10 and
``TOP_SCAN_CHAINS`` = 16, which give 56 chains. The final counts are fixed after
synthesis and reported in ``runs/``. No chain ends on the first stage of a
synchroniser. In RTL the scan outputs are tied low, and scan is inserted by the
flow. We balance the chains because the longest one sets the test time
("Full chip design flow from RTL to GDSII and seal ring", section 2.3).

The test enable of every clock gate is ``scan_en``, so a gated flop shifts
whatever its functional enable. The spare flops are on the chains and count in
their balance. The tile's ten chains hold 443 to 444 flops each, with 22
spare flops among them.

Spare cells
-----------

About 1% of the cells of each level are spares, so that a later functional fix
can be made in metal only. They are added after global placement. The core is
cut into regions of at most 20 um a side, and every region that holds logic
gets spares in proportion to its cells, at least one. The tile has 221 spares
for 22,085 placed cells, and a trial placement of the top had 400.

.. list-table:: Spare cells in every ten
   :header-rows: 1

   * - Cell (LVT)
     - Count
   * - ``INVx2``
     - 2
   * - ``NAND2x1``
     - 2
   * - ``BUFx2``
     - 1
   * - ``NOR2x1``
     - 1
   * - ``AO21x1``
     - 1
   * - ``OA21x2``
     - 1
   * - ``AO22x1``
     - 1
   * - ``SDFHx1``
     - 1

The kit has no 2:1 mux, so ``AO22x1`` stands in for one. The inputs of the
spare logic are tied low by one ``TIELOx1`` in each region, and the spare
logic cells and their tie nets are dont_touch. To use a spare in a metal-only
fix, the dont_touch of the spare and of its tie net must be cleared first.

The spare flops are scan flops on the ungated core clock root with D tied low,
stitched into the chains like every other flop. ``build/<level>/spares.txt``
lists every spare with its place.

The floorplan check counts the spares in the utilisation (55.9% on the tile)
and fails unless:

- the spares are 0.8 to 1.5% of the cells of the scan netlist,
- every kind above is present,
- every region with logic holds a spare,
- every spare flop is on a chain and on an ungated branch of the core clock.

Floorplan
---------

The four tiles form two mirrored pairs on either side of a vertical spine that
holds the top's logic and staging banks.

- Tiles are 3:2 rectangles with every pin on the long east edge. Tile 0 (SW)
  and tile 1 (NW) are placed R0 west of the spine, and tile 2 (NE) and tile 3
  (SE) are placed MY east of it, so every pin edge faces the spine. MY keeps
  the pin order along the edge, so one pin order serves both sides.
- The z order runs from 0 to 1 up the west side, from 1 to 2 across the
  spine's north end and from 2 to 3 down the east side, so every tile-to-tile
  halo path crosses only the spine.
- Inside a tile the six macros stand in two columns of three against the west
  edge, face to face (MY in the outer column, R0 in the inner), with a bank
  channel of about 20 um between them. The channel holds the bank muxes,
  operand registers, collars and hold buffers. The lanes and the pass
  controller fill the rest of the tile up to the pin edge and reach the channel
  over the inner column on M5 and M6.
- The spine is 56 um wide. It has 50 um of rows and, along each tile's pin
  edge, a routing channel of 3 um that holds no cells. The staging banks sit in its middle beside
  the pipes and the BIST controller. The links and their registers take the
  north end, and the streams, AHB and test logic the south end.
- The chip link pins sit on the north edge over the spine, and the stream,
  AHB, clock, reset and test pins on the south edge over the spine. No top pin
  is placed over a tile, because the top can cross a tile only on M7.
- Tiles route on M1 to M6 and the top on M1 to M7, with M8 and M9 for power.
  Tile supply pins are M6 straps. The top joins them from an M7, M8 and M9
  mesh, with wider M8 and M9 straps over the macro columns.
- ``core_clk`` enters at the south, passes the clock mux in the spine's
  centre and branches to the spine's registers and to the four tile clock
  pins, each in the middle of its tile's pin edge. The top's tree allows for
  the tile's insertion delay as given in the tile's views.
- The die outline is fixed at RTL freeze and never grows.

Sizes and margins
-----------------

Tile
~~~~

A tile holds six macros of 16.72 x 42.0 um, 4,213 um2 in all. At about
0.14 um2 a cell, the planned 25,000 cells take 3,500 um2. At the starting utilization of
56% (cells and macros over the core area) that is 13,770 um2, or 96 x 144 um
as a 3:2 rectangle, and about 97 x 146 um with the row margins. The flow
applies the same formula to the cell area of the first scan netlist, and the
outline it gives is recorded in ``runs/``. The synthesized tile has far more
cells than planned, so the netlist's figure sets the outline. A column of three macros is 126 um
tall, and the two columns with their channel are 53 um wide, which leaves
about 43 um for the lanes and the pass controller.

Release 1.1 re-derives the outline from the gated scan netlist with its spare
cells, at the same 56%. The netlist has 3,716 um2 of cells, the spares about
30 um2 and the banks 4,213 um2, which need a core of 14,227 um2, 543 rows
high. With three rows high for every two wide and 1.08 um between core and
die, the tile is 99.198 x 148.77 um (14,757.7 um2). The release 1.0 tile was
100.926 x 150.66 um (15,205.5 um2).

A tile has 445 signal pins on its 149 um edge, on the horizontal layers M4
and M6. Every second track of the two layers gives about 2,660 places, so the
pins take about 17% of them and can follow the order of the spine's logic.

Die
~~~

The plan gave the spine 34 um for 14,000 cells of the top's own logic, and
the rows are now sized from the top's synthesized logic instead. In release 1.0
the top's cells and repair buffers filled 83% of the free rows of a 44 um
spine and left no room for the clock tree and routing, so the spine got 50 um
of rows, which held 6,440 um2 of synthesized logic and were 68 to 71% full
after placement (runs r03, r05 and r07). With the rows reaching to 1 um from
the tiles, the global router put 8,400 of its 10,800 overflowing edges over
the east tiles' pin edges, where the top has only M7 (run r05). A channel of
3 um without cells therefore lies between each pin edge and the rows. With
tiles of 100.9 x 150.7 um this gave a 56 um spine and a die of 264 x 314 um
(82,896 um2).

The gated top has 5,635 um2 of synthesized logic. At release 1.0's share of
logic to rows it needs only 45 um of rows, a 51 um spine. On that spine the
first global route of run r15 did not converge: a probe showed 1,440
overflowing edges on the vertical layers, nearly all in a band at y = 180 to
200 um where the north tiles' read-data pins enter the spine beside the upper
staging bank. Routing, not cell area, sets the spine, so it keeps 56 um. The
die is two tiles and the spine wide, 2 x 99.198 + 56 = 254.4 um, and
260.55 um with the margins to the die edge. It is two tiles and the 4 um
channel between them tall (10 um at most), 2 x 148.77 + 4 = 301.5 um, and
310.23 um with the margins. The die is therefore 260.55 x 310.23 um
(80,830 um2).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit d58cd1b. That commit made the last change that a
run called for: sign-off's rtl check could not pair the bits of unpacked
register arrays in the top with the RTL, so those arrays are packed, with no
change of function. From this commit on, release 1.0 held the die outline at
264 x 314 um (82,896 um2), with two tiles of 100.9 x 150.7 um each way and the
56 um spine between them. A later change to the RTL needs a reason from a
report, a review or a failing test.

Release 1.1 re-derives both outlines from the gated netlists, as above. The
tile is 99.198 x 148.77 um, the spine 56 um and the die 260.55 x 310.23 um
(80,830 um2). Both are fixed boxes in the flow's settings, they are held from
here on, and neither grows.

Pins
~~~~

The six links have 132 pins each (64 data, valid and credit each way), 792 in
all. Even over the plan's 34 um of spine, every second track of the vertical layers
M3 (72 nm), M5 (96 nm) and M7 (128 nm) gives 472 + 354 + 265 = 1,091 places,
so the link pins use about 73% of them. Spreading them over the whole north
edge would put about 340 pins over the west tiles, where the top has only M7.
The south edge carries 348 signal pins (streams, AHB, clocks, resets, test
and 56 scan chains each way) in the same 1,091 places.

Bank pins
~~~~~~~~~

The two latencies that the convolution schedule fixes at the bank pins are the
main timing risk, because BIST collars, test muxes and hold buffers compete
for the same slack and area.

- Read. The macro samples the address at edge 0. ``rd_out`` arrives 218 ps
  later in the Liberty view, passes the registered one-hot bank select (about
  three gate levels) and is captured in the lane operand register at edge 1.
  That is about 313 ps of the 889 ps cycle, which leaves room for the 10%
  derate we apply because the view is typical only. The collar only observes
  ``rd_out``, so it adds neither a cycle nor a gate to this path.
- Halo. The halo path above takes five cycles from read to write, against the
  six allowed, so one cycle is spare.
- Every tile port apart from the clock, the reset and the scan ports is a
  register with nothing between it and the pin. Each side of every boundary
  path gets 45% of the period (400 ps). The scan inputs are the exception:
  scan data is taken only in shift, and the top's scan pins already carry
  their own 355 ps, so the tile gives them 700 ps outside.
- The macro inputs need 50 ps of hold, and all macro pins lie on one edge on
  M4. Hold buffers therefore go in the bank channel, next to the macro pins
  ("Memory Compiler parameter configuration and SRAM generation optimisation",
  section 5.2).

Power
~~~~~

The bank clocks are never gated, so every macro draws its Liberty clock energy
of 2 x 1.345 pJ a cycle, or 3.03 mW at 1.125 GHz. Six macros in a 53 x 126 um
block draw 18 mW, about 2.7 W/mm2. That current comes down through the top's
mesh, so the top takes the larger share of the drop. The static IR drop limit
of 2.5% a rail is shared as 0.5% inside a tile and 2.0% at the top, because
the drops of the two levels add. The top is fed
from the chip's bump pads, VDD and VSS each on a 50 um grid of 16 um pads.

Names for sign-off
------------------

The levels are ``msm_tile`` and ``msm_engine``, and the modes are func, shift
and bist, with func first. The testbench prints ``FIGURE solve_cycles N``,
``FIGURE lanes N`` and ``FIGURE bist_cycles N``, and the goal is
``solve_cycles * lanes`` at or below 40,000.
