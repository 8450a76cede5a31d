=====================================
rmd_top: intra rough mode decision
=====================================

``rmd_top`` ranks the intra luma prediction modes of every 8x8 block of a
picture. Source luma comes in as 64x64 tiles on a 128-bit stream. For each
8x8 block the block forms 33 original neighbours, predicts all 65 modes,
takes the 4x4 Hadamard SATD of each prediction, adds a rate estimate and
keeps the eight cheapest modes. One 256-bit record per block leaves on a
64-bit stream in four beats. A 544-bit bus for the motion search passes
through with exactly two register stages.

The target is ASAP7 at 1.0 GHz (slow corner, 0.63 V, 100 C), one flat block
of about 50,000 placed cells and four SRAM macros. Each encoder core of the
transcoder carries one, and it must keep up with a 4K60 stream. Release 2.0
is the same block closed at 1.1 GHz ("The 1.1 GHz grade (release 2.0)").
Release 2.1 adds spare cells and a revision number that a metal change can
move, and release 2.2 is the first change made on it in metal alone
("Spares and the metal revision (releases 2.1 and 2.2)"). Release 3.0 is a
new set of base layers with release 2.2's function, built to draw less
power ("Release 3.0 and the power recovery"). Release 4.0 is release 3.0
with four lanes, for 4K120 streams, in an outline of its own ("The
four-lane part (release 4.0)").

This document is the specification. The reference model in ``model/``
follows it bit for bit, and the testbench checks the RTL against that
model. Ports, registers and the outcome of colliding requests are in the
interface description, "rmd_top interface".

Throughput
==========

A 3840x2160 picture holds 480 x 270 = 129,600 blocks, so 60 pictures a
second are 7.776 M blocks/s. At 1.0 GHz that leaves 128.6 cycles per block.

The prediction lanes evaluate one mode each per round of four cycles, one
4x4 sub-block per cycle. With ``LANES`` lanes a block takes
ceil(65 / LANES) rounds:

====== ====== ============ ================
LANES  rounds cycles/block margin to 128.6
====== ====== ============ ================
3      22     88           31%
4      17     68           47%
====== ====== ============ ================

The specification's limit is 88 cycles per block sustained, so every other
task (ingest, fetch, gradient, record output) overlaps the lanes, and the
lanes start the next block in the cycle after they finish the last.
Releases 1.0 to 3.0 are built with ``LANES`` = 3, chosen at the first
synthesis (runs/). The margin at 1.1 GHz is given in "The 1.1 GHz grade
(release 2.0)". Release 4.0 is built with ``LANES`` = 4 for 4K120 streams,
and its limit is 68 cycles per block ("The four-lane part (release
4.0)").

Picture format
==============

Samples are 8-bit luma. Picture width W and height H are multiples of 8
between 8 and 4096 samples, set in blocks minus one (``WIDTH_M1``,
``HEIGHT_M1``). A picture is cut into 64x64 tiles in raster order, and a
tile into 8x8 blocks in raster order. Every tile is sent whole, as 256
beats: beat w holds tile row w/4, columns 16(w mod 4) to 16(w mod 4)+15,
with column c in bits [8c+7:8c] of the beat. Where a tile reaches past the
right or bottom edge of the picture, the beats still come, and the samples
outside the picture are ignored. Blocks outside the picture are skipped and
give no record. Pad samples may carry any value. A 3840x2160 picture therefore has 60 x 34 tiles and gives
129,600 records; its last tile row has 48 picture rows.

Blocks are named by their position in the picture in block units,
(bx, by), with 0 <= bx <= WIDTH_M1 and 0 <= by <= HEIGHT_M1. Their
position inside the tile is (bx mod 8, by mod 8). Sample p(x, y) of a block
is the picture sample at (8 bx + x, 8 by + y).

Modes
=====

==================== =========== ===========================================
Mode                 Number      Rule
==================== =========== ===========================================
DC                   0           mean of the eight left and eight above
Plane                1           linear surface fitted to the neighbours
Bilinear             2           weighted mean of left, above and two corners
Horizontal family    3 to 33     angle A = 30 - 2 (m - 3), from the left
Vertical family      34 to 64    angle A = 2 (m - 34) - 30, from above
==================== =========== ===========================================

A is the displacement in 1/32 sample per row (vertical family) or per
column (horizontal family). The angles run in 1/16-sample steps from
-30/32 to +30/32 in each family, so the 62 directions sweep from bottom-left
(mode 3) through horizontal (mode 18), the top-left diagonal (modes 33 and
34) and vertical (mode 49) to top-right (mode 64). The full table is:

======== ===== ======== ===== ======== ===== ======== =====
mode     A     mode     A     mode     A     mode     A
======== ===== ======== ===== ======== ===== ======== =====
3        30    19       -2    34       -30   50       2
4        28    20       -4    35       -28   51       4
5        26    21       -6    36       -26   52       6
6        24    22       -8    37       -24   53       8
7        22    23       -10   38       -22   54       10
8        20    24       -12   39       -20   55       12
9        18    25       -14   40       -18   56       14
10       16    26       -16   41       -16   57       16
11       14    27       -18   42       -14   58       18
12       12    28       -20   43       -12   59       20
13       10    29       -22   44       -10   60       22
14       8     30       -24   45       -8    61       24
15       6     31       -26   46       -6    62       26
16       4     32       -28   47       -4    63       28
17       2     33       -30   48       -2    64       30
18       0                    49       0
======== ===== ======== ===== ======== ===== ======== =====

Reference samples
=================

Each block uses 33 neighbours, held as one line R[0..32] that runs up the
left side and along the top:

======== ======================= ==================
Index    Samples                 Group
======== ======================= ==================
0 to 7   p(-1, 15) .. p(-1, 8)   below-left (BL)
8 to 15  p(-1, 7) .. p(-1, 0)    left (L)
16       p(-1, -1)               corner (C)
17 to 24 p(0, -1) .. p(7, -1)    above (T)
25 to 32 p(8, -1) .. p(15, -1)   above-right (TR)
======== ======================= ==================

So R[15 - y] = p(-1, y) and R[17 + x] = p(x, -1).

Availability
------------

A group is available or not as a whole. With (tx, ty) = (bx mod 8, by mod 8)
the block's position in its tile:

===== ===============================================================
Group Available when
===== ===============================================================
L     bx > 0
BL    bx > 0, ty < 7 and by < HEIGHT_M1
C     bx > 0 and by > 0
T     by > 0
TR    by > 0, bx < WIDTH_M1, and ty = 0 or tx < 7
===== ===============================================================

Samples below row 63 of the tile belong to the next tile row, which arrives
a whole tile row later, so BL is unavailable in the bottom block row of
every tile. For ty = 1 to 7 the samples right of tile column 63 belong to a
tile that may not have arrived, so TR is unavailable at tx = 7. In the top
block row of a tile (ty = 0) the row above comes from the line buffer,
which covers the whole picture width, so TR is available there up to the
right edge of the picture. Everything in the current tile is available,
since it holds original samples, not reconstructed ones.

Substitution
------------

If no group is available, every R[k] is 128. Otherwise, if R[0] is
unavailable it takes the first available sample above it (the lowest k
with R[k] available), and then each unavailable R[k], k = 1 to 32 in turn,
takes R[k-1].

Smoothing
---------

The smoothed line F is

* F[0] = R[0] and F[32] = R[32],
* F[k] = (R[k-1] + 2 R[k] + R[k+1] + 2) >> 2 for k = 1 to 31,

taken after substitution. Bit m of the 65-bit filter table (registers
FILTER0 to FILTER2) selects F for mode m, and R when clear. In the rules
below, Q is the line that mode uses, with q(-1, y) = Q[15 - y] and
q(x, -1) = Q[17 + x].

Prediction
==========

Every prediction is an 8x8 block pred(x, y) of 8-bit values. ">>" is an
arithmetic shift, which rounds towards minus infinity.

DC
--

``dc = (sum of q(x, -1) for x = 0..7 + sum of q(-1, y) for y = 0..7 + 8) >> 4``,
and pred(x, y) = dc.

Plane
-----

The plane fit of the H.264 8x8 chroma predictor, with q(-1, -1) = Q[16]::

  H = sum over i = 0..3 of (i + 1) * (q(4 + i, -1) - q(2 - i, -1))
  V = sum over i = 0..3 of (i + 1) * (q(-1, 4 + i) - q(-1, 2 - i))
  a = 16 * (q(-1, 7) + q(7, -1))
  b = (34 * H + 32) >> 6
  c = (34 * V + 32) >> 6
  pred(x, y) = clip((a + b * (x - 3) + c * (y - 3) + 16) >> 5, 0, 255)

H and V lie in -2550..2550, b and c in -1355..1355, and a in 0..8160.

Bilinear
--------

::

  pred(x, y) = ((7 - x) * q(-1, y) + (x + 1) * q(8, -1)
              + (7 - y) * q(x, -1) + (y + 1) * q(-1, 8) + 8) >> 4

q(8, -1) is Q[25] and q(-1, 8) is Q[7].

Angular
-------

Both families use two-tap interpolation at 1/32 sample.

Vertical family (modes 34 to 64)::

  pos = (y + 1) * A
  k   = 17 + x + (pos >> 5)
  f   = pos & 31
  pred(x, y) = ((32 - f) * Q[k] + f * Q[k + 1] + 16) >> 5

Horizontal family (modes 3 to 33) is the same on the reversed line
Q'[j] = Q[32 - j], with the roles of x and y exchanged::

  pos = (x + 1) * A
  k   = 17 + y + (pos >> 5)
  f   = pos & 31
  pred(x, y) = ((32 - f) * Q'[k] + f * Q'[k + 1] + 16) >> 5

With ``|A| <= 30``, k runs from 9 to 31, so k + 1 never leaves the line. Mode
49 copies the row above and mode 18 the left column. Note that modes whose
direction points above-left of the corner read the other side of the line
as if it continued straight past the corner (R[9] to R[15] for the vertical
family, the above row for the horizontal one), not the projected samples of
the standard. That keeps each lane to one shifter over the 33-sample line,
and the rough decision only ranks modes for the encoder's full search.

Example: mode 40 (A = -18), pixel (2, 1): pos = -36, pos >> 5 = -2, f = 28,
k = 17, so pred = (4 Q[17] + 28 Q[18] + 16) >> 5.

Distortion
==========

The residual of a 4x4 sub-block is D = org - pred (9-bit signed). With the
4x4 Hadamard matrix::

  Hd = [[1,  1,  1,  1],
        [1, -1,  1, -1],
        [1,  1, -1, -1],
        [1, -1, -1,  1]]

the transform is T = Hd D Hd^T, and the sub-block's distortion is
``satd4 = (sum of |T(i, j)| + 1) >> 1``. A mode's distortion SATD is the
sum of satd4 over the four sub-blocks with corners (0, 0), (4, 0), (0, 4)
and (4, 4). Because Hd Hd^T = 4I, the sum of ``|T(i, j)|`` is at most
16 times the root of the sum of D(i, j)^2, which is 16,320 for residuals
of +-255, so satd4 lies in 0..8,160 and SATD in 0..32,640 (15 bits). The order of the rows of Hd
and of the sub-blocks does not change the result, and neither does
transposing D, which the lanes use for the horizontal family. The sum of
``|T(i, j)|`` is always even, since every coefficient has the parity of the
sum of D, so the rounding term never acts.

Gradient directions
===================

The gradient unit runs a Sobel operator over the 64 samples of the block,
two samples per cycle. The 3x3 window is clamped to the block: a sample
outside 0..7 in x or y is replaced by the nearest one inside, so no
neighbour of the block enters the histogram, and the border is replicated
at picture and tile edges alike::

  gx = p(x+1, y-1) + 2 p(x+1, y) + p(x+1, y+1) - p(x-1, y-1) - 2 p(x-1, y) - p(x-1, y+1)
  gy = p(x-1, y+1) + 2 p(x, y+1) + p(x+1, y+1) - p(x-1, y-1) - 2 p(x, y-1) - p(x+1, y-1)

gx and gy lie in -1020..1020. A sample with gx = gy = 0 casts no vote.
Otherwise it votes for one angular mode with the weight ``w = |gx| + |gy|``:

* If ``|gx| >= |gy|`` (vertical family): ``n = 32 gy sign(gx)``, ``d = |gx|``, and
  k is the number of j in 0..29 with n > (2j - 29) d. The mode is 34 + k.
* If ``|gy| > |gx|`` (horizontal family): ``n = 32 gx sign(gy)``, ``d = |gy|``, k as
  above, and the mode is 33 - k.

This picks the angle nearest to the edge direction, which is perpendicular
to the gradient, with ties towards the lower k. A vertical edge (gy = 0)
votes for mode 49 and a horizontal edge for mode 18.

The histogram has 62 bins, one per angular mode, each 16 bits. Every vote
adds its weight, and a bin saturates at 65,535. The largest bin found for
8-bit content in one block is 65,280 (columns 0, 255, 255, 0, 0, 255, 255,
0, in bin 49), so saturation may not be reachable, but it is kept as the
bound of the bin. The three strongest
directions, dir0 to dir2, are the modes of the three largest nonzero bins,
largest first, with equal bins in order of the lower mode. If fewer than
three bins are nonzero, the remaining positions hold 127 (none). A flat
block therefore has no direction, and no mode gets the discount.

Cost
====

Most probable modes
-------------------

The winner of a block is the first mode of its ranked list. For a block
(bx, by):

* The left winner is that of block (bx - 1, by) if bx > 0, else 0 (DC).
* The above winner is that of block (bx, by - 1) if by > 0, else 0 (DC).
* The two most probable modes are the left and above winners if they
  differ. If both are the same mode M, they are M and 2 when M = 0, and M
  and 0 otherwise.

Winners come from the same picture only.

Rate and cost
-------------

The bit estimate is 2 for either most probable mode and 7 for any other
(the flag and a 6-bit index). With lambda (LAMBDA, 20 bits) and the
discount (DISCOUNT, 20 bits)::

  cost = SATD + lambda * bits - (discount if m is dir0, dir1 or dir2)

computed signed, then clamped to 0..1,048,575 (20 bits). A discounted
mode that predicts the block exactly costs 0 when the discount is at
least lambda times its bits. With lambda of at least 149,797, every
non-MPM mode without the discount clamps at 1,048,575, whatever its SATD.

Ranking
-------

The list holds the eight modes with the lowest key ``cost * 128 + mode``,
in ascending order. Keys are unique, so the list does not depend on the
order in which the modes are evaluated. Equal costs rank the lower mode
first.

Record
======

Each block in the picture gives one 256-bit record, in processing order
(tiles in raster order, blocks in raster order in the tile):

============= ======= =============================================
Bits          Field   Meaning
============= ======= =============================================
27i+19:27i    cost i  cost of list entry i, i = 0..7
27i+26:27i+20 mode i  mode of list entry i
222:216       dir0    strongest direction, 127 if none
229:223       dir1    second direction, 127 if none
236:230       dir2    third direction, 127 if none
245:237       bx      block column in the picture
254:246       by      block row in the picture
255           last    1 on the last record of the picture
============= ======= =============================================

The record leaves as four 64-bit beats, bits 63:0 first, with ``rec_last``
on the fourth.

Configuration
=============

The configuration is lambda, the discount, the filter table and the picture
size, 123 bits in all. Software writes the registers and then writes
CTRL.COMMIT, which takes one snapshot of all of them and sends it to the
core clock domain, where it becomes the pending configuration. A commit
made while a transfer is under way is remembered and sent, with the
registers as they are then, as soon as the first completes. STATUS.BUSY is
set from the commit until the snapshot has reached the core.

A picture uses the pending configuration as it is when its ``src_sof`` beat
is accepted. That snapshot travels with the picture's tiles to fetch and
with its blocks to the ranker, so every stage processes the picture with
the same settings even when a later commit has already replaced the
pending copy. To apply new settings to a picture, commit and wait for
STATUS.BUSY to clear before sending its first beat.

Status and its clear
--------------------

STATUS carries BUSY and CONFIGURED of the configuration crossing, and
SOF_ERROR and PICTURES from the core domain, which return to the APB side
as a held snapshot under the status handshake. SOF_ERROR is set in ingest
by a discarded beat or an ignored ``src_sof`` (interface, "Source
stream"), and the core reset clears it.

Release 1.1 (release 1.0 with ECO 1) makes SOF_ERROR write-1-to-clear, so
that software can clear it between pictures without a core reset:

* A write to STATUS with bit 2 set sends a clear to the core. A write with
  bit 2 clear sends nothing. Every write to STATUS completes with
  ``pslverr`` low and changes no other bit, and its read data are zero, as
  before.
* The clear crosses on its own path, apart from the configuration: a pclk
  register ``clear_request`` is high for exactly the one pclk cycle after
  the write's access phase, a two-flop synchronizer (``sync_cell``) takes
  it into clk, and a clk register ``clear_request_seen`` finds its rising
  edge. In the cycle of that edge ingest clears SOF_ERROR.
  ``clear_request`` is reset by the APB reset and clocked by pclk without
  a gate, and the synchronizer and ``clear_request_seen`` are reset by the
  core reset and clocked by clk without a gate. The four flops are scan
  flops like every other: ``clear_request`` joins the pclk flops ahead of
  the lockup latch, and the three clk flops join three of the chains that
  had one flop fewer, so the 16 chains stay within one flop of each other
  (Scan). Nothing of the
  configuration registers, committed or not, moves with it, and no other
  register of ingest or of a picture in progress changes.
* Latency. Counting clk edges from the pclk edge of the write's access
  phase, the synchronizer's first stage takes the request at the first clk
  edge (the second, if that edge falls within the flop's setup window or
  the stage resolves late), its second stage at the next edge, and the
  flag is cleared at the edge after that: the clear takes effect at the
  third clk edge after the access phase, or at the fourth. That is less
  than one pclk cycle (a late phase can add one more clk edge, still well
  inside it). The STATUS fields from the core domain are at most 10 pclk
  cycles old, so a STATUS read whose access phase comes 11 pclk cycles or
  more after the write's returns SOF_ERROR as cleared, unless a new
  discard has set it again. A read before that may still return the flag
  from before the clear. If an APB reset falls between, the first status
  transfer after it can carry a snapshot taken before the reset, so the
  11 pclk cycles then count from edge 2 of the reset's release. A STATUS
  read whose setup phase ends at the third pclk edge after the core's
  synchronized reset falls, or later, returns SOF_ERROR and PICTURES as
  zero, until the first status transfer after the release.
* Software reads STATUS, handles what it finds, and then clears. A beat
  discarded between that read and the clear's effect is cleared with the
  rest without having been seen, which is the usual hazard of a
  write-1-to-clear flag, so software that must see every discard clears
  only between pictures, when no beats are sent.
* A beat discarded, or a ``src_sof`` ignored, at the clk edge at which
  the clear takes effect or later sets SOF_ERROR again; one transferred at
  an earlier edge is cleared. Ingest takes the beat at the same edge as the
  port transfer, so at the ports a beat transferred at the third clk edge
  after the write's access phase or later sets the flag, and one
  transferred before it is cleared (with a late synchronizer, the fourth
  edge decides). At a shared edge setting wins.
* The pulse lasts one pclk cycle, ten clk cycles (eleven at 909 ps), and
  two writes are at least two pclk cycles apart, so the synchronizer sees
  every pulse and its low gap apart, and each write acts once. This holds
  while two pclk cycles span at least four clk cycles. The latency figures
  above need more, one pclk cycle of at least five clk cycles, and the
  block's clocks give ten, or eleven at 909 ps. In scan shift both clocks
  run at 10 ns and the clear has no defined function.
* Paths from ``clear_request`` to the synchronizer are crossing paths
  between the clocks, bounded to one clk period like the others.

In release 1.1 the RTL, model and testbench of release 1.0 stayed
unchanged in ``rtl/``, ``model/`` and ``tb/``. ECO 1 was a patch in ``eco/``
that the build applied to a copy of them, and the layout of release 1.1 is
the release 1.0 layout changed by a scripted ECO (verification, "ECO 1").
Release 2.0 has the patch folded into ``rtl/`` and ``tb/``.

Block pipeline
==============

Three blocks are in flight, each stage lasting one block period:

1. Fetch, block n+1: the block, its neighbours and the Sobel window are
   read from the tile buffer, the line buffer and the left column store,
   the reference line is substituted and smoothed, the DC, plane and
   bilinear parameters are formed, and the gradient unit fills its
   histogram and picks the three directions. This stage takes at most 60
   cycles, so it fits the 68-cycle period of four lanes too.
2. Evaluate, block n: lane i takes mode m = i + LANES r in round r, and
   starts round r at cycle 4r + i of the block, so at most one SATD reaches
   the ranker per cycle. The ranker's cost stage forms the cost, and its
   insert stage compares the key with all eight entries and shifts the list
   in the same cycle.
3. Record, block n-1: the list, position and directions are packed and
   written to the record buffer.

The scheduler starts a block when its fetch stage is complete and a record
slot is reserved for it, so nothing stalls inside a block. The final list
passes to the record stage as soon as the last cost of the block is
inserted, so the last block of a picture is recorded at once. The left
winner of a block is usually the previous block's, whose last cost reaches
the ranker three cycles before the next block's first at three lanes (mode
64 starts at cycle 85 of the block, and mode 0 of the next block at 88)
and four at four lanes. The ranker needs three: the winner is known in the
cycle of the last insert, and the next block's rate stage reads it then.

Memories
========

================== ================= ================================ =========
Instance           Macro             Holds                            Size (um)
================== ================= ================================ =========
u_tile_buffer0     fakeram_256x128   one tile, ping-pong with buffer1 16.72 x 84.0
u_tile_buffer1     fakeram_256x128   one tile                         16.72 x 84.0
u_line_buffer      fakeram_256x128   picture row above the tile row   16.72 x 84.0
u_record_buffer    fakeram7_64x256   64 records                       33.25 x 46.8
================== ================= ================================ =========

Word w of a tile buffer holds the beat of the same number, so a block row
is half a word and a block is read at a stride of four words. This is the
row-stride fetch of two-dimensional blocks that the ICMCS 99 paper on
hardware pre-fetching for image caches describes in section 4, "2D block
pre-fetching". Word w of the line buffer holds picture columns 16w to
16w+15 of the row above the current tile row, 4,096 samples in all. The
line buffer takes a tile's row 63 only after the tile's top block row has
read its old contents.

The left column store holds column 63 of the previous tile (64 samples) in
flops. Block (7, ty) of the current tile overwrites rows 8ty to 8ty+7 for
the next tile, and block (0, ty+1) still reads row 8ty+7 as its corner, so
that sample is kept in a second copy. The corner of block (0, 0) lies in
line buffer words that the previous tile has already replaced, so it is
captured when the previous tile's block (7, 0) reads it.

The winners of the bottom block row of each tile are kept in the MPM store
for the tile row below (512 x 7 bits). It is written and read in the same
tile order, so it is built as a queue of 64 groups of eight winners, one
group per tile column. A tile pushes its bottom row's winners at the tail
when it ends, and the tile below pops the head after its top block row has
read it. A group moves up whenever the slot ahead is empty. The store thus
needs no 512-way read mux, and it lines up at any picture width, 60 tile
columns at 3,840 samples as 64 at 4,096. Each group has its own clock
gate.

Each macro has one read-write port with a one-cycle read. The kit's
``fakeram_256x128`` model ORs a write into the old word and
``fakeram7_64x256`` has none, so the project has its own behavioural
models of both (rtl/macros/). Their Liberty is typical only: they carry
the 10% typical-view derate, and their timing and power figures are
estimates.

Clocks and resets
=================

======= ==================== ================= ============================
Clock   Period               Source            Domain
======= ==================== ================= ============================
clk     909 ps (func),       port ``clk``      everything but the APB side
        10 ns (shift)
pclk    10 ns                port ``pclk``     ``apb_regs`` and the pclk
                                               side of ``config_sync``
======= ==================== ================= ============================

The clocks are asynchronous. The configuration crosses as a held snapshot
qualified by a request and acknowledge, each through a two-flop
synchronizer, and the status returns the same way. From release 1.1 a
clear of STATUS.SOF_ERROR crosses as a one-pclk-cycle pulse through a
two-flop synchronizer (Status and its clear). The snapshot registers
are loaded on the edge on which the request rises and hold still until
after the acknowledge falls, and the receiver takes them at least two of
its own cycles later, so it always captures a whole snapshot. Crossing paths are
bounded to one clk period. Releases 1.0 and 1.1 ran ``clk`` at 1.0 ns in
func, and release 2.0 runs it at 909 ps ("The 1.1 GHz grade (release 2.0)").

Both resets are synchronous inside the block: ``rst_n`` and ``presetn``
each pass through a two-flop synchronizer of plain flops, so every flop
can be scanned. Clock gates sit on each lane, the histogram bins, the MPM
store's groups, the left column store, the APB register banks, and the
large hold registers of the fetch stage and the scheduler's context. Each
gate's enable includes its domain's synchronized reset, because a
synchronous reset acts only on a clock edge. Registers that hold no reset
state (the scheduler's context, the MPM store's data) are gated without it.

Clock trees
-----------

Each clock has a buffered tree from its port to every register and SRAM
clock pin. Up to release 2.2 the SRAMs hang on the register tree's leaf
buffers. In release 3.0 each SRAM clock pin is driven by its own clock gate
(Release 3.0 and the power recovery), and the tree is built through the
four gates. The pclk
tree's root is delayed to the clk tree's mean arrival, so that the scan
chain that passes from pclk to clk flops shifts with the lockup latch's
half cycle to spare. Measured on the final layout with its extracted
parasitics, at the rising edge and without the OCV derates:

========================== ============== ==============
Figure, each clock         SS corner      FF corner
========================== ============== ==============
Insertion delay, latest    at most 350 ps at most 250 ps
Skew, latest less earliest at most 80 ps  at most 80 ps
========================== ============== ==============

The insertion limit keeps the chip's clock balancing within one buffer
stage of what it gives its own registers; the skew limit holds the SRAM
clock pins, which sit on single leaf buffers, within reach of the
registers around them. Port budgets count from the mean arrival at the
registers (integration notes, Clocks), so the chip balances its
own registers against that mean latency.

The clk tree is planned from its sink map. Of its 14,626 sinks, 11,100
sit behind 154 clock gates: one for each lane (1,063 to 1,225 flops in a
column the lane's height), one for the scheduler's context (1,139), 64 for
the MPM store's groups (56 each), 64 in the gradient unit (62 histogram
bins of 16 flops and two row stores), and 22 in fetch and the reference
builder (64 flops or fewer each, one of 264 and two of about 130). The tree is built as
follows, and the reasons go with each choice.

* Clock gates stand at the centre of their sinks. Before the tree is
  built, each gate moves to the mean position of the registers it clocks
  (legalized next to it). Placement leaves a gate by its enable logic,
  up to 46 um from its registers (the gradient unit's row gates). The
  move helps the small gates. A gate of a lane or of the scheduler's
  context drives 45 to 52 leaves through two or three levels of its own,
  so the clock reaches it early (155.7 ps at lane 0's gate in run 007,
  against 260 to 299 ps at lane 2's registers) wherever it stands.
* The root buffer is a BUFx16f, and the tree and leaf buffers are the
  SLVT BUFx4, BUFx8 and BUFx12. The port lies at the centre of the north
  edge, and the builder buffers the way from the pin to the root, which it
  places at the sinks' centre of gravity. SLVT buffers cut the insertion
  delay, and with it the share of the 5% OCV derate that falls on the
  branches below the common path. About 1,000 buffers add about 1.5
  points to the SLVT share, against a limit of 32%.
* Leaf clusters hold at most 24 sinks within 20 um. Run 007 let leaves
  drive up to 64 pins (most drove 27 to 29). Smaller and tighter clusters
  keep the leaf slew and the skew inside a leaf low, and the scan chains
  are ordered along the leaves after the tree (Scan), so a tight leaf also
  shortens the hold paths between consecutive scan flops.
* Clock nets are routed on M4 to M7. The upper half of the tree's levels
  gets the builder's non-default rule (double spacing), and the leaves
  none, since their nets are short.
* The skew bound given to the builder is 20 ps. Routing widened the spread
  of the built tree by 45 ps in run 007 (286.6 to 301.5 ps as built, 267
  to 327 ps at sign-off), and the limit after routing is 80 ps. Each run
  record gives the spread as built and at sign-off.
* The pclk tree (311 sinks) is built the same way and delayed at its root
  to the mean arrival of clk, as above.

Reset lengths
-------------

``rst_n`` must be held low for at least 32 clk cycles and ``presetn`` for
at least 4 pclk cycles, with both clocks running. Inside its own domain a
reset needs the two synchronizer stages, the gate's latch and one edge
with the reset applied, which is 3 edges. The longer figure for ``rst_n``
serves the pclk side. It must see the core's reset through its own two-flop
synchronizer, and it must no longer be able to take the old status snapshot
when the core loads a new one. At 1.0 ns the reset lasts 32 ns and spans at least
three pclk edges. At 909 ps it lasts 29.1 ns, and the reset together with
the status holdoff covers the pclk side, as counted in "The 1.1 GHz grade
(release 2.0)". A ``presetn`` of 4 pclk cycles lasts 40 ns, which is 40 clk
cycles at 1.0 ns and 44 at 909 ps, and covers the clk side in the same way.

Edges are counted from the first edge of the reset's own clock that
samples the reset port low (edge 0). The synchronizer output falls after
edge 1, every register takes its reset value at edge 2, and registered
outputs show it after edge 2. On release, counting from the first edge
that samples the port high, registers leave reset at edge 2.

A reset of one domain alone
---------------------------

``rst_n`` alone:

* Every tile, block and record in flight is lost. ``src_ready`` and
  ``rec_valid`` are low after edge 2, even inside a record, so source
  beats accepted at edges 0 to 2 are lost and record beats taken at edges
  0 to 2 have left. The receiver drops a record without its ``rec_last``
  beat.
* The core's configuration is marked invalid. When the reset ends, the
  core asks for the last committed snapshot again, and ``src_ready`` stays
  low until it has arrived (STATUS.CONFIGURED). A commit made during the
  core's reset may arrive after that older snapshot, and BUSY stays set
  until it has.
* The status fields of the core domain (SOF_ERROR and PICTURES) restart
  from zero. The core's side of the status crossing waits 31 clk cycles
  after its reset before it sends. The APB side may still take the
  previous snapshot up to three pclk edges (30 ns) after the core's request
  falls at edge 2, and the rest of the reset and the holdoff together keep
  that snapshot still for longer.
* After that, ingest accepts and discards beats until one with
  ``src_sof``, which starts a picture. Discarded beats set STATUS.SOF_ERROR.
* A clear of SOF_ERROR (release 1.1) whose pulse falls wholly inside the
  reset is lost, which changes nothing, since the reset clears the flag.
  One that is still high at edge 2 of the release, the first edge at
  which the synchronizer takes data again, acts at edge 4 or 5. The
  configuration must arrive again before any beat is accepted, which
  takes a round trip through the configuration handshake, many edges
  later, and at a shared edge setting would win, so no discard after the
  reset is lost.
* The APB registers keep their values, and a commit made during the core's
  reset is delivered when it ends.
* The bus sideband ranks clear to zero at edge 2, and the data ranks go on
  shifting. After release, ``bus_out_side`` reads zero until the value
  sampled at the release's edge 2 arrives at edge 4.

``presetn`` alone:

* The registers take their reset values, and ``pready`` is low while the
  APB side is in reset.
* A snapshot of the reset values is committed automatically once any
  transfer under way has finished, so the pending configuration again
  matches the registers. STATUS.BUSY reads 1 from the end of the reset
  until that snapshot has been delivered. Pictures already started keep
  their own snapshot.
* No APB access completes during the reset (``pready`` is low), so no
  clear of SOF_ERROR starts in it. A clear pulse already under way lasts
  its one pclk cycle all the same and acts in the core. The reset itself
  never clears the core's SOF_ERROR, which STATUS reads again from the
  first status transfer after the reset.
* Source, records and bus go on undisturbed.

Scan
====

Every flop is replaced by a scan flop after the floorplan and stitched by
location into 16 chains whose lengths differ by at most one. Once the clock
tree is built, and before hold is repaired, each chain is ordered again so
that consecutive flops share a leaf buffer of the tree wherever its flops
allow. A chain keeps its
flops, ports and length, and only its order changes. The pclk flops
sit at the head of one chain behind a lockup latch, and no chain ends on
the first stage of a synchronizer. In shift mode ``scan_en`` is 1 and both
clocks carry the 100 MHz tester clock. Each clock gate has its test enable
on ``scan_en``. The RTL has the scan ports, with ``scan_out`` tied low,
because the chains exist only after placement. Equivalence and the
netlist simulations therefore hold ``scan_en`` at 0 and do not compare
``scan_out``, and the chains are tested by a shift simulation of the
final netlist of their own.

Floorplan
=========

The core area is derived from the synthesized cells and the macros at 47%
utilization:

================================= ==============
Item                              Area (um2)
================================= ==============
Standard cells, first synthesis   9,836
Macros (3 x 1,404.5 + 1,556.1)    5,770
Total                             15,606
Core at 47% and 2:1               257.3 x 129.1 um (33,208)
================================= ==============

The plan's estimate of 9,800 um2 of cells held. Its estimate of the cell
count did not: the first synthesis gives 56,462 cells at three lanes, and
placement with scan flops, lockup latches, port buffers and repair gives
about 62,000. Every lane carries about 1,100 pipeline registers, and the
MPM store's 3,584 bits cost two cells each, because an ASAP7 flop has only
an inverted output. The planned size of the block is therefore about
62,000 placed cells before hold buffers and fill, not 50,000 (first
synthesis record in runs/). With the clock tree and about 2,500 hold
buffers the signed-off layout has about 66,400 placed cells (run 010). The specification's limit on cells is a
separate figure: a ceiling of 100,000 cells on the synthesized netlist,
twice the estimate of 50,000, which stops runaway logic and is not a
planned size. The outline fixed at RTL freeze is also a goal of the
sign-off: a die area between 34,250 and 34,270 um2.

The RTL was frozen at commit af8dc21, and with it the outline: a die of
260.01 x 131.76 um (34,259 um2) and a core of 257.31 x 129.06 um. Every
RTL change from there needs its reason from a report, a review or a failing
test. One change followed, at commit d52eb7d, the last before ECO 1: a
review of the signed-off layout found that the gradient unit's bin read and
the prediction lane's window read could index past the end of their arrays
when their index registers hold a value that no path from reset gives
(after power-up or a scan load). Simulation gives x there, and equivalence
took that x as don't-care, so the netlist's value was unproven. Both arrays
are now padded with zeros, and every defined result is unchanged (bench,
coverage and mutants as before; 56,390 cells at synthesis against 56,462).
The outline stays as frozen.

The three 256x128 macros sit flush with the north and west core
edges: the two tile buffers face each other across a channel of about 12 um
that holds ingest and the read mux under the source pins, and the line
buffer stands back to back with tile buffer 1, facing fetch. The MPM store
lies under the macro row. The record buffer sits on the south edge east of
the macro row, with the ranker and record queue above it and the record
pins below. Macros are placed by script in R0 or MY on the placement grid
with 2 um halos.

The line buffer and tile buffer 1 stand back to back, but not abutted.
Both abstracts obstruct M1 to M4 up to their edges, and the technology
spaces an obstruction by its own width (``USEMINSPACING OBS OFF``), so the
two M4 obstructions count as wide metal and must be 72 nm apart. The macro
width of 16.72 um is not a whole number of 54 nm sites either, so the two
cannot abut on the placement grid, and the nearest site left a 20 nm gap,
which the router marked. From release 2.1 the line buffer stands one site
further east, 74 nm from tile buffer 1 (x = 46.872 um), which is the first
site that clears 72 nm. The record buffer keeps its place.

The bus crosses west to east on M6 in a north band of about 42 um, with its
544 pins a side on M6 tracks in that band (34.8 um at one pin a track).
Rank 1 sits in a fenced column east of the line buffer and rank 2 in a
fenced column at the east edge, which keeps the bus flops and tracks out of
the lanes and the ranker. Signal routing uses M1 to M7. The power grid has
M1 and M2 rails and its mesh on M8 and M9 (Power).

Regions
-------

Each unit is placed in a region of its own, and the regions follow the data
flow. Block fetch reads the line buffer's read pins, which face east below
the band (y 46 to 83 um), and the tile buffers through the channel, and
hands the block and its context to the lane scheduler (about 650 nets).
The scheduler's context registers feed every lane directly: about 680 nets
go to lane 0, and each lane takes about 800 more through the logic between
the units. The lanes send one cost each to the ranker (12 nets a lane), and
the ranker sends its list to the record queue, which writes the record
buffer, and its winners to the MPM store. The regions, west to east:

===================== ================================= =========================
Region                Units                             Place
===================== ================================= =========================
rank1, rank2          bus ranks (fences)                band, by the line buffer
                                                        and at the east edge
fetch                 block fetch, reference builder    band, east of rank 1, and
                                                        a 10 um strip in front of
                                                        the line buffer's read
                                                        pins
apb                   APB registers, configuration      band, east of fetch
                      synchronizer
gradient              gradient unit                     band, east of apb
ingest                tile ingest                       channel between the tile
                                                        buffers
mpm                   MPM store                         under the macro row
ranker                mode ranker, record queue         over the record buffer
lane0, lane1, lane2   prediction lanes                  full height, side by side
                                                        to the east edge
scheduler             lane scheduler                    full height, between
                                                        lane 0 and lane 1
===================== ================================= =========================

The scheduler stands between lane 0 and lane 1, so that no lane is more
than one lane's width from the context registers. Its paths into lane 2
run through 15 adder stages of the interpolation, and had +36 ps in run
007 with the scheduler west of all three lanes.

The regions cover the whole core outside the macros and the fences. The
band regions share the band between the fences, and the ranker, scheduler
and lanes share the width below the band, each in proportion to its cells'
area at the floorplan. All of them therefore have about the same fill, 35
to 36% of their area at the floorplan, which is about the core's own cell
density outside the macros (37.5%). The MPM store and ingest keep the room
that the macros leave them (61.5% and 12%). The fences are sized at 40%,
which leaves room for the port and hold buffers that their flops take
(rank 1 ended at 82% in run 007 when sized at 58%). A region only bounds its
unit: the placer's target density (0.52) spreads the cells evenly over the
core instead of packing them at 62% and leaving room empty. The floorplan
check holds the regions to this: together with the macros they cover at
least 95% of the core, and no region holds more than 65% of its area in
cells.

The plan first kept the east end of the core free for a fourth lane, which
left about 18% of the core holding only filler and packed the regions at
about 58% (runs/002). A derivative with four lanes gets a floorplan of its
own.

Pins
----

The bus pins lie on M6 in the band, west and east. The source pins lie on
the north edge over the tile buffers, clk and rst_n at the centre of the
north edge, and the APB pins on the north edge over the apb region. The
record pins lie on the south edge under the ranker's column, beside the
record buffer, and the scan pins on the south edge on either side of them.
Every pin position is found from the regions by query, so the pins follow
the regions.

Utilization is the area of the standard cells, without tap, fill and
decap cells, plus the four macros' area, over the core's area. The
floorplan starts at 47% (within half a point, since the outline rounds to
whole rows and sites). Scan, the clock trees and every repair may take the
final layout to at most 60%, which keeps detailed routing clean on M2 to
M7 (run 005: 51.5%).

Power
=====

The block has one supply, VDD at 0.7 V, and its ground VSS. The static
drop on each rail is at most 3% (21 mV) at the sustained workload's power,
with 5 mW for each 256x128 macro and 4 mW for the 64x256 macro at 1.0 GHz
added to what their views give. These figures scale with the clock ("The
1.1 GHz grade (release 2.0)").

Feed points. As a chip-level assumption, the chip feeds the block from a
flip-chip bump lattice above it. Each rail's bumps stand 50 um apart in x
and y, and the two rails' lattices are offset by 25 um in both directions,
so that in the block's coordinates the VSS bumps sit at (5 + 50i, 3 + 50j)
um and the VDD bumps at (30 + 50i, 28 + 50j) um. Over the die that makes 18
VSS and 15 VDD bumps, those on the edge only in part. Each bump lands on a
16 um square pad, which joins every M9 strap of its rail that passes under
it. Sign-off feeds each rail at points every 2 um along those straps under
each pad; the bump, the pad and the chip's grid above them are the chip's
share of the drop, outside the block's 3%. The points are generated from
the floorplan's straps (``scripts/bump_sources.py``, written to
``signoff/sources.toml``).

Grid. Pitches are those of one rail; the other rail lies half a pitch away.

====== ======================================= ======== =========
Layer  Use                                     Width    Pitch
====== ======================================= ======== =========
M1, M2 rails on every row                      0.018 um row
M5     straps down to the rails, across rows   0.216 um 5.4 um
M5     straps over each SRAM, to its M4 rails  0.504 um 2.7 um
M8     horizontal straps                       0.6 um   10.8 um
M9     vertical straps, the block's pins       1.6 um   10.0 um
====== ======================================= ======== =========

The M9 straps are laid so that each bump column has one strap of its rail
under its centre, and the pad then feeds that strap over 16 um. The M5 to
M8 via stack lands on M6 and M7 pads as tall as the M8 strap is wide, and
the deck limits an M6 shape's vertical width to 640 nm, so the M8 straps
stay at 0.6 um; at 5.4 um their via stacks would leave the bus band 477
free M6 tracks for its 544 bits, so their pitch stays at 10.8 um. An SRAM
draws its whole power through its M4 rails, and three 0.12 um straps over
it dropped 22 mV there, so each SRAM has its own wide M5 straps; the core's
M5 straps are 0.216 um for the rest of the margin (trial grids in runs/,
record 006).

The 1.1 GHz grade (release 2.0)
===============================

Release 2.0 is the same block closed at 1.1 GHz. ``clk`` has a period of
909 ps at the slow corner, with 30 ps of setup and 10 ps of hold
uncertainty as before. The grade is built from the RTL and testbench of
release 1.1, and the testbench is not changed for it. Everything else that
release 1.0 met still holds. The port budgets keep their times in
picoseconds, ``pclk`` stays at 100 MHz, and scan shift runs at 100 MHz on
16 chains within one flop of each other. A block takes 88 cycles and the
bus latency is exactly two cycles. SLVT cells stay within 32% of all
cells, the static drop within 3% per rail, and signal routing on M1 to M7.
The clock trees keep their insertion and skew limits (Clock trees).

The grade takes release 1.1's place in the core's floorplan, so its
outline and its pins' places, layers and order must not move. The locked
die area alone would not hold them. The sign-off's frozen check therefore
compares the layout with a pins view of release 1.1's layout
(``signoff/release-1.1-pins.def``, written by ``scripts/pins_view.py``),
which holds the die, the rows, the pins and the four macros. The check
reads its start as a netlist and cannot run on one without cells, so the
macros go with the pins. The check compares only the outline, the pins and
the pin order, so the line buffer's move by one site in release 2.1
(Floorplan) is no change to it. The flow takes the outline
from its settings and places every signal pin from the same view. Since
the outline stays, any
upsizing and SLVT cells must fit under the final utilization of 60% (Pins).
Release 1.0 ended at 50.1% (run 010).

Budgets at 909 ps
-----------------

The outside share of each port stays as it was, so the inside share loses
the whole 91 ps. The source inputs needed care. Up to release 2.2,
``src_data`` drove the tile buffers' data pins directly and ``src_valid``
their enable, write enable and address mux, so the macro's 50 ps setup came
off as well and 429 ps remained inside. The same nets carried the hold
buffers for the macro's 50 ps hold at FF, since the minimum input delay is
0 ps. Release 3.0 registers the accepted beat in ``tile_ingest`` (Release
3.0 and the power recovery), so the source inputs end at registers with
479 ps inside, as the table gives for release 3.0.

============================================ ======= =================================
Path                                         Outside Inside at 909 ps
============================================ ======= =================================
Source inputs into the beat register (3.0)   400 ps  909 - 400 - 30 = 479 ps
Source inputs into the tile buffers (2.2)    400 ps  909 - 400 - 30 - 50 = 429 ps
Source output (``src_ready``)                400 ps  909 - 400 - 30 = 479 ps
Records, each way                            500 ps  909 - 500 - 30 = 379 ps
Bus, west pin to rank 1 and rank 2 to east   450 ps  909 - 450 - 30 = 429 ps each
``rst_n`` and scan ports (func)              300 ps  909 - 300 - 30 = 579 ps
APB, on ``pclk``                             4 ns    10 - 4 - 0.3 = 5.7 ns
SRAM read to the first register                      909 - 240 - 30 = 639 ps
============================================ ======= =================================

The SRAM row takes the macros' 218 ps of clock-to-output at typical with
the 10% derate of their typical-only views (Memories), about 240 ps.

Every path with less than +91 ps of setup slack at 1,000 ps fails at
909 ps, not only the worst lane paths, because the period loses 91 ps and
the uncertainty stays.

Throughput has room to spare. A 4K60 stream allows 128.6 ns per block
(Throughput), which is 141.5 cycles at 1.1 GHz. The 88 cycles of three
lanes take 80.0 ns, a margin of 48.6 ns or 37.8%, against 31% at 1.0 GHz.

Closing the grade
-----------------

We start from a list of every endpoint under +120 ps in release 1.0's
sign-off reports at SS, grouped by cone, with the step planned for each
cone. The cones are then closed in the order below, and each step is
judged on the placed layout at SS before the next one starts:

1. SLVT cells on the failing cones, within the 32% share.
2. Sizing and buffering.
3. The lanes' regions and the reference broadcast.
4. An RTL change, where a placed report calls for it.

A cone gets its RTL change when its worst placed slack at SS, after the
first three steps, stays below the margin that routing took from the
placed slack in release 1.0, since such a cone would end routed with
negative slack. The change is worked out ahead for the two cones most at
risk:

* Lanes. The failing lane paths end at ``column_row``, which takes the
  residual (``residual_original`` minus ``residual_pred``) and the row
  transform in one cycle. The residual is registered before the row
  transform (16 x 11 bits a lane), after ``residual_original``, so that the
  chain of originals from lane to lane stays as it is. The new stage's
  valid joins the lane's busy signal, which also keeps the lane's clock
  gate open while the stage holds data.
* Source port. The accepted beat is registered in ``tile_ingest`` before
  it reaches the tile buffers. This adds one cycle of write latency, which
  the port does not show.

A stage inside a lane delays every cost of a block by one cycle alike. The
stagger of one cost per cycle into the ranker, the ranker's read of the
left winner (Block pipeline) and the 88 cycles per block stay as they are,
and the testbench's workload run shows it. The ranker's insert loop stays
a true one-cycle path with no exception on it, and is shown so on the
final layout at 909 ps. Any RTL change keeps to the rule of the RTL freeze
(Floorplan), with the placed report as its reason.

Reset lengths at 909 ps
-----------------------

The minimum lengths stay 32 clk cycles of ``rst_n`` and 4 pclk cycles of
``presetn`` (Reset lengths), and the locked testbench applies exactly
these. At 909 ps, 32 clk cycles last 29.1 ns, and a level of 29.1 ns can
span only two pclk edges, so the old reason (32 ns over three pclk edges)
no longer carries the figure by itself. We went through every use of the
figure in the RTL instead. As a worked example, edge 0 of a core reset is
at 0 ns, so clk edge k is at 0.909k ns:

======== ========= ================================================================
clk edge Time (ns) Event
======== ========= ================================================================
0        0         ``rst_n`` first sampled low
1        0.91      synchronized reset falls
2        1.82      clk registers in reset: ``status_request``,
                   ``config_acknowledge`` and ``cfg_valid`` low, holdoff 31
32       29.09     ``rst_n`` first sampled high (edge 0 of the release)
33       30.00     synchronized reset rises
34       30.91     registers leave reset, holdoff 30
36       32.72     core takes a configuration request still held by the APB side
64       58.18     holdoff reaches 0
65       59.09     new status snapshot loaded, ``status_request`` rises
======== ========= ================================================================

The uses of the figure, one by one:

* Status snapshot. After ``status_request`` falls at edge 2, the APB side
  may still take the old snapshot at up to the third pclk edge, which is
  no later than 31.8 ns. The snapshot registers next change at edge 65
  (59.1 ns), so the old snapshot stays still for 63 cycles (57.3 ns). The
  reset gives 29.1 ns of that (edges 2 to 34) and the holdoff 28.2 ns
  (edges 34 to 65). The holdoff alone no longer covers the 30 ns, but the
  two together cover it with 27 ns to spare.
* Status request seen low. The request is low for the same 63 cycles, so
  the APB side drops its acknowledge before the next request rises, and no
  status transfer is skipped.
* Core reset seen by the APB side. The synchronized reset is low from edge
  1 to edge 33, exactly 32 cycles. At least two pclk edges fall inside,
  and at least one of them lies 9 ns or more from either end, so the
  two-flop synchronizer takes the level cleanly. With pclk edges at 1.0,
  11.0 and 21.0 ns the first may resolve either way and the other two take
  the reset. With edges at 0.9, 10.9, 20.9 and 30.9 ns only the middle two
  fall inside, and both take it. STATUS then reads SOF_ERROR and PICTURES
  as zero (Status and its clear). The APB side sees the core running
  again only after the second pclk edge past 30.0 ns, later than 40 ns,
  when the old request has been gone from that side since 31.8 ns at the
  latest. The old snapshot therefore cannot land after the reset.
* Configuration. ``cfg_valid`` stays low after the reset until the core
  has a configuration again, however short the reset. If the APB side still
  holds a request at the release, the core takes that snapshot at edge 36.
  If not, ``cfg_valid`` stays low until the APB side sees it and sends the
  snapshot again. ``config_acknowledge`` rises again only for a request
  that the APB side still holds, so that side never needs to see it fall
  within the reset.
* Inside the core domain a reset needs 3 edges, well under 32.
* ``presetn``. Four pclk cycles last 40 ns, which is 44 clk cycles at
  909 ps. The APB side's configuration request and status acknowledge
  fall at pclk edge 2 of its reset and stay low at least until edge 2 of
  its release, so the clk side's synchronizers take both falls many edges
  before the automatic commit raises the request again.

So 32 cycles of ``rst_n`` still serve every purpose at 909 ps, through the
reset and the status holdoff together, and the holdoff stays at 31 cycles.
The testbench's reset runs (``reset_core``, ``reset_apb``, ``reset_sweep``
and ``sof_clear_resets``) apply these lengths at 909 ps. The simulator has
no metastability, so they check the edge counts above and not the
synchronizer's choice at a close edge.

Changes for the chip
--------------------

For the chip, release 2.0 differs from release 1.1 as follows:

* ``clk`` runs at up to 1.1 GHz (909 ps) in func.
* Power scales with the clock. The macros are taken at 5.5 mW for each
  256x128 and 4.4 mW for the 64x256 in the power and drop analysis, and
  the switching power and the static drop rise by about a tenth. Any SLVT
  cells added on the lanes also add leakage at 100 C.
* The minimum reset lengths are unchanged in cycles, 32 clk cycles of
  ``rst_n`` (29.1 ns at 909 ps) and 4 pclk cycles of ``presetn``, for the
  reasons above.
* The layout is rebuilt, so the scan chains keep their ports and stay
  within one flop of each other, but their order may differ from
  release 1.1. Test patterns must come from release 2.0's netlist.
* The outline, the pins and the pin order are those of release 1.1.

Spares and the metal revision (releases 2.1 and 2.2)
====================================================

Release 2.1 is release 2.0 with spare logic and a metal-programmable
revision number in its base layers. Its routed layout is the base that
ECO 2 was made on: release 2.2 (ECO 2) is the first change made on it in
metal alone. Both are closed at 909 ps on level ``rmd-1100`` under the grade's
locked limits, in release 1.1's outline, pins and pin order, and every
other target of release 2.0 still holds. Both build from commit 8c766ac,
where the sign-off configuration of release 2.1 is
``signoff/rmd-1100.toml`` and that of ECO 2 is
``signoff/rmd-1100-eco2.toml``, and ``make signoff`` builds release 2.1
and then ECO 2 on its routed database. Release 3.0 keeps the spare groups
and the revision ties as they are described here.

Spare groups
------------

A spare group holds 14 cells. Groups in most of the block use LVT cells,
mostly of the weakest drives. Groups beside the ranker and in the lanes
use SLVT cells of x1 and x2 drive (Timing of a spare stage, below). The
flop and the tie are LVT in every group.

======== ============== ============== ===== ===========================================
Type     LVT group      SLVT group     Count Used for
======== ============== ============== ===== ===========================================
nand2    NAND2xp5       NAND2x1        2     general logic
nor2     NOR2xp33       NOR2x1         2     general logic
inv      INVx1          INVx1          2     a complement, or a reset value of 1
buf      BUFx4          BUFx2          1     a long wire or an added load
aoi21    AOI21xp5       AOI21x1        1     a term joined into an and-or
oai21    OAI21xp5       OAI21x1        1     a term joined into an or-and
xor2     XOR2xp5        XOR2x1         1     a compare or a parity
and2     AND2x2         AND2x2         1     a qualifier or a synchronous reset
or2      OR2x2          OR2x2          1     a qualifier or a synchronous reset
flop     SDFHx1         SDFHx1         1     a new state bit
tielo    TIELOx1        TIELOx1        1     ties every input of the group
======== ============== ============== ===== ===========================================

The flop is the scan flop that the flow's scan swap makes. The tie drives
every input of its group, the flop's clock, scan enable and scan input
included, so an unused spare never switches and draws leakage only. The
gates, the tie and the tie net are dont_touch, so no repair sizes, moves,
swaps or buffers them. The flop is left free, because the clock tree
builder stops on a dont_touch flop. Its tied clock keeps it off the tree
and its tied scan enable keeps it off the chains, so the 16 chains still
hold 933 to 934 flops in release 2.1. The target is 16 chains whose lengths
differ by at most one flop, counted from each release's own netlist, so a
flop added in a later release moves the lengths and not the rule.

Groups are added after global placement and the scan stitch, before
detailed placement. The cells of a group stand in two rows of about equal
width round the group's point, inside the row and the unit region or bus
fence that the point lies in, and join that region, so that the legalizer
does not push them out.

Release 2.1 has 110 groups, 67 LVT and 43 SLVT, with 1,540 cells and
150.5 um2, which is 2.25% of its 68,481 standard cells (taps and fill not
counted). Its final utilization is 51.0%, of which the spares take 0.45
points, well under the 60% allowed (Pins). Release 2.0 ended at 50.6%.
The table gives the count of each cell.

============================ ===== ==========
Cell                         Count Area (um2)
============================ ===== ==========
NAND2xp5, NOR2xp33 (LVT)     134   7.81 each
INVx1 (LVT)                  134   5.86
BUFx4 (LVT)                  67    6.84
AOI21xp5, OAI21xp5 (LVT)     67    4.88 each
XOR2xp5 (LVT)                67    8.79
AND2x2, OR2x2 (LVT)          67    5.86 each
NAND2x1, NOR2x1 (SLVT)       86    7.52 each
INVx1 (SLVT)                 86    3.76
BUFx2 (SLVT)                 43    3.13
AOI21x1, OAI21x1 (SLVT)      43    5.02 each
XOR2x1 (SLVT)                43    7.52
AND2x2, OR2x2 (SLVT)         43    3.76 each
SDFHx1 (LVT, every group)    110   40.09
TIELOx1 (LVT, every group)   110   4.81
============================ ===== ==========

Placement by coverage
---------------------

Every standard cell must lie within 15 um, in a straight line, of a spare
group on the final layout, clock-tree and hold buffers included. A group's
place is the bounding box of its cells, and a cell's distance is measured
from its centre to the nearest point of that box.

A plain grid cannot meet this beside the macros. On an open 20 um grid the
farthest point is 14.1 um from a group, so every grid point that falls in a
macro or its halo leaves cells beyond 15 um. With the grid at (10, 10) um,
for example, the columns at x = 10, 30 and 50 um fall in the three north
macros, and a ``tile_ingest`` cell at (19, 129) um in the ingest channel is
52 um from the nearest group. Groups are therefore placed by coverage, in
this order:

1. One group at the mean position of the cells of each of ``apb_regs``,
   ``config_sync``, the mode ranker and the record queue.
2. A column along every macro face, 2.5 um past the halo, with points at
   most 18 um apart. A face that looks across a gap of less than 18 um at
   another macro for most of its length gets its column in the middle of
   the gap, which the facing macro shares. That is the ingest channel
   between the tile buffers.
3. A grid over the core of 15 columns 17.15 um apart and 8 rows 16.13 um
   apart. A point is dropped where it falls off the rows (in a macro or its
   halo) or within 9 um of a group already placed.
4. A group wherever a point of every fourth row, taken at 1 um steps, is
   still more than 14 um from the centre of every group.

The placement aims at 14 um from a group's centre, which leaves room for
the legalizer's moves under the 15 um of the rule. In release 2.1 this
gave 4 groups beside the units, 16 along macro faces, 5 in the ingest
channel, 82 on the grid and 3 in the last step, and the worst distance on
the final layout was 11.78 um (a fill cell), with no cell beyond 15 um.

Naming
------

A spare cell is named ``spare_gNNN_TYPE_N``, with the group's number, its
type from the table above and its number within the type (for example
``spare_g050_nand2_1``). The group's tie net is ``spare_gNNN_tie``. Groups
are numbered in order of x, and of y at equal x. An ECO script finds the
spares by these names, and a spare counts as taken once its output drives a
load.

Using a spare in an ECO
-----------------------

An ECO takes gates from the group nearest to the logic that it changes,
and from an SLVT group in the lanes and beside the ranker. It moves the
used inputs and the output from the tie to the design's nets, and leaves
every unused input on the tie. The cells stay dont_touch, so the ECO lifts
the attribute for each connection and sets it again. No cell is added,
removed, moved or resized, and the fill stays.

A spare flop needs more care, because it must join a clock domain, a reset
and, if wanted, a chain:

* Its clock is the clock and gate of the logic that it joins. A new state
  bit of ``apb_regs``, for example, takes the gated pclk of its APB
  register bank from the group beside ``apb_regs``, never the nearest clk
  leaf. On a clk leaf it would sample pclk data at 909 ps without a
  synchronizer.
* Its synchronous reset is built from spare gates, as the RTL's flops have
  theirs. An AND2 of the next state with ``prst_n`` gives a reset value of
  0, and an OR2 with the complement of ``prst_n`` gives 1. A plain flop
  would be unknown after ``presetn``.
* Its scan enable and scan input stay on the tie, so it captures D in
  every mode, and the ECO reports it as unscanned unless it stitches it
  into a chain.

Note that ``make clocks`` fails on a spare flop whose clock pin has left
its tie, so an ECO that clocks a spare flop must also count that flop as a
sink in the check.

Timing of a spare stage
-----------------------

The ranker's insert loop had +53.4 ps at SS in release 2.0 (run 022). A
metal fix inside it adds a gate stage and up to 30 um of detour, and an
LVT NAND2xp5 or NOR2xp33 at SS and 0.63 V costs on the order of that whole
margin. Once the base layers are fixed, no upsizing or threshold swap can
win it back. The same holds for the lanes' failing cones of the grade. A
group is therefore SLVT when its point lies in a lane's region, when it is
the group placed beside the ranker, or when most cells in the 15 um square
round its point belong to the ranker or a lane. Its 12 gates then count
towards the 32% SLVT share like any other cell.

A metal fix may add a stage to the insert loop only if the loop keeps a
slack of 0 ps or more at SS on the changed layout, as ``make
ranker-loop`` measures it. On release 2.1 the loop keeps +61.8 ps at SS
with sign-off's parasitics (run 025). ``make ranker-spare-stage`` puts the
nearest SLVT spare inverter, 9.4 um away, before the loop's worst endpoint
and times the path on placement parasitics before and after. The stage
costs 44.8 ps, wire and the slower slew at the flop included, which
leaves about +17 ps for a one-stage fix (an estimate). A two-input spare
with both inputs on the same net costs 67.5 ps, because it loads the
driver twice, and would not fit on the worst path. A fix in the loop can
therefore take one SLVT stage of single load, and no more (run 024).

Revision bits
-------------

ID bits 15:8 are REVISION, which is read-only. It reads 0x21 in release
2.1, 0x22 in release 2.2, 0x30 in release 3.0, and zero in release 2.0 and
before (interface, "Registers"). The high four bits count sets of base
layers and the low four bits the metal fixes made on one set, so the first
metal fix on release 3.0 reads 0x31, the next 0x32, and so on up to 0x3f. Each bit comes from its own wrapper ``revision_bit``, which
holds a TIEHIx1 and a TIELOx1. The bit's net sits on the cell that gives
its value, and the other cell's output is left open. The wrapper's cells are dont_touch and
its output stays a net, so synthesis does not fold the constant into the
read mux. The floorplan step marks the 16 tie cells and their nets
dont_touch before it removes dead logic and gives each tie load its own
tie cell, since that would remove the open tie. Before detailed placement
each pair is fixed side by side beside the read-mux gate that its bit
drives.

A metal change moves a bit by moving its net from one tie's output to the
other's. The tie that lets go keeps an open net of its own, so the netlist
still holds both cells.

=============== === === === === === === === ===
Bit             7   6   5   4   3   2   1   0
=============== === === === === === === === ===
Release 2.1     0   0   1   0   0   0   0   1
Release 2.2     0   0   1   0   0   0   1   0
Release 3.0     0   0   1   1   0   0   0   0
=============== === === === === === === === ===

How our checks treat spares
---------------------------

Spares carry no function until an ECO uses them, and every check that
counts cells, scan flops or clock sinks says how it treats them in a line
of its log:

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Check
     - Spares
     - Line printed
   * - ``make spares``
     - Every group complete for its threshold, gates and tie dont_touch,
       every input of an unused spare on its group's tie, every cell within
       15 um. The revision ties present, dont_touch, side by side, one of
       each pair driving the read logic. Spares in use are listed.
     - ``Spare groups: N (L LVT, S SLVT), C cells, A um2, P% of T
       standard cells``, ``Worst distance: ...``, ``Spares in use: N``,
       ``Revision ties: 16, REVISION reads 0x21``
   * - placement repair
     - The SLVT swap skips dont_touch cells, and the step fails if the swap
       or the setup repair changed or removed a spare.
     - ``Spare cells: N, none swapped, resized or removed by the SLVT swap
       and setup repair``
   * - flow check (CI)
     - The spare flops' pins show as unclocked and unconstrained, and are
       left out of those lists.
     - ``Spare flops: N pins with tied clocks left out of the unclocked
       and unconstrained lists``
   * - clock tree preparation, ``make clocks``
     - Spare flops are no sinks. Both fail if a spare flop's clock pin is
       off its tie.
     - ``Spare flops: N, clock pins tied low, no sinks of the tree`` (of
       clk or pclk)
   * - floorplan check (chains), ``make scan-sim``
     - Scan flops whose scan enable is on a tie are on no chain and are
       left out of the flops that the chains must hold.
     - ``Spare flops with scan enable tied: N, on no chain and left out of
       the chain count``
   * - ``make slvt-share``
     - Counted like any other cell, in the SLVT cells and in the total.
     - ``spare cells counted: N, of them SLVT S``
   * - ``make utilization``
     - Counted like any other cell.
     - ``Spare cells: N, A um2, P points of the final utilization, counted
       like any other cell``
   * - ``make hold-buffers``
     - Left out of the classes. The check fails if a hold buffer feeds a
       spare, since a spare times no path.
     - ``Spare cells: N, left out of the classes; spares fed by a hold
       buffer: M``

ECO 2 (release 2.2)
-------------------

ECO 2 is the first use of the spares. A write to ID completes with
``pslverr`` low, its data are ignored, and ID stays read-only. REVISION
reads 0x22, which moves bits 0 and 1. The chip's boot code writes the
block's register table with ID in it, and the chip's interconnect reports
``pslverr`` as a bus error, which is why the change is needed.

The RTL change is a patch in ``eco/`` at commit 8c766ac that the build
applies to a copy of release 2.1's sources, and ``rtl/`` there stays as it
is, so that make rebuilds release 2.1's database. Release 3.0 has the
change in its RTL. The new term is ``pslverr <= error & !status_write
& !id_write``, with ``id_write = pwrite & sel_id``. On the routed database
of release 2.1 the change is made as follows:

* The two inputs come from nets that the layout already has. Every net
  reached from ``pwrite`` and ``paddr[11:2]`` through logic is evaluated
  over all values of those inputs, and the nets that carry ``pwrite``,
  ``sel_id`` or their complements are kept. The layout holds the
  complements (``!pwrite``, and "word address not 0", which is
  ``!sel_id``), so the spare gate is an OR2. With the true values it
  would be a NAND2.
* In the group nearest the ``pslverr`` flop, the OR2x2 forms
  ``!(pwrite & sel_id)``, and the AND2x2 joins it with the flop's old next
  state and drives the flop's D pin.
* Revision bits 0 and 1 move to their other tie cell.

Eight nets are touched: the two nets that the OR2 reads, its output, the
old and the new next state, the group's tie net, and the nets of revision
bits 0 and 1. A net that lost a connection loses its wire and is routed
again, since its old wire still reaches the pin that left it. A net that
only gained one (the two nets that the OR2 reads) keeps its wire and gets
a branch, so that the long ``!pwrite`` net is not routed anew up to M7. ECO 2 uses no spare flop. Its sign-off
holds the base layers, pins, pin order and outline to release 2.1's final
layout with the frozen check, keeps the M8 and M9 wires, and allows no
cell added, removed, moved or resized and at most eight nets rerouted. The
final netlist is compared with the synthesis of the patched RTL.

On release 2.1 the group nearest the flop (g058) stands 3.3 um from it,
no net other than the eight moves, and the changed wires lie on M1 to M4
and V1 to V3. Run 025 records the sign-off of release 2.1 and of ECO 2 on
it.

Release 3.0 and the power recovery
==================================

Release 3.0 is a new set of base layers for the same socket. It keeps
release 2.2's function at 909 ps, release 1.1's outline, pins and pin
order, and release 2.1's spare groups and revision ties, and it draws
less power at the sustained workload. REVISION reads 0x30, and nothing
else that software or the chip sees changes. Release 2.2 stayed the
hand-off until release 3.0 signed off (run 033).

Release 3.0 is built in two steps. The first gives main release 3.0's
sources, with ECO 2 in the RTL and the testbench and REVISION 0x30, and a
power baseline measured on release 2.1's signed-off layout (run 027).
Main builds these sources with release 2.1's flow on level ``rmd-1100``,
where they pass sign-off (run 028: setup +17.7 ps, 65.01 mW, 109 spare
groups, since the groups are placed by coverage on each layout).
The second step is the recovery. Release 3.0's testbench is locked as it
stands after the first step, a goal on ``power_mw`` is set from the
baseline, and the measures below are built and signed off on level
``rmd-1100-lp`` (``signoff/rmd-1100-lp.toml``, which includes the locked
``signoff/rmd-1100-lp.limits.toml``).

Where the power goes
--------------------

Release 2.1 draws 64.47 mW at the typical corner on the workload (run
027). The four SRAMs take 33.3 mW, of which 20.9 mW are the fixed figures
that sign-off adds per macro and 12.4 mW their Liberty power. Registers
take 13.8 mW, logic 11.5 mW, the clock trees 5.8 mW and leakage 0.7 mW.
The fixed macro figures are the specification's and are not recovered.

The SRAM views charge 1.345 pJ at each edge of the clock pin on every
cycle, whatever ``ce`` does, so each macro's clock pin draws 2.96 mW,
11.8 mW for the four. Every SRAM clock pin hangs on a free-running
buffer, and on the workload ``ce`` is high on 15.6% of the cycles for
each tile buffer, 2.3% for the record buffer and 0.2% for the line
buffer. Of the 14,629 registers on ``clk``, 3,529 run free and draw 6.0
mW, 4.9 mW of it at their clock pins, and 1,088 of those are the bus
ranks.

Measures
--------

The measures are listed by their expected saving, estimated from run 027.

1. SRAM clock gates (about 10.5 mW). Each SRAM wrapper gets a
   ``clock_gate`` on its clock, forced on by ``scan_en``, with the
   macro's clock pin as its only sink, placed beside that pin. The gate's
   enable is an early enable from registers that is high in every cycle
   in which ``ce`` is high, and the exact ``ce`` stays on the macro pin,
   so no port path changes. A gated-off macro behaves as with ``ce`` low
   (no write, ``rd_out`` held), so the function does not change. The
   early enables are these:

   ================ =============================================================
   SRAM             Early enable
   ================ =============================================================
   tile buffer k    ``src_ready`` while buffer k is the one being filled, or the
                    read sequence's or the gradient unit's request while buffer
                    k is the one being read (``read_running``,
                    ``grad_row_request``), before their arbitration
   line buffer      the read sequence's line steps (``read_running`` on the
                    above steps of the tile's top block row) and the line write
   record buffer    the queue's own registers: a word being written
                    (``rq_valid``), the last beat of a record leaving with more
                    stored, or a read again while stored
   ================ =============================================================

   No enable of a new gate contains ``src_valid`` or ``rec_ready``, because
   ``src_valid`` arrives 400 ps into the cycle and its path to ``ce``
   closes by a few picoseconds, so a gate that sees its clock one gate
   delay earlier than the macro would fail it (design review, P1). Each
   SRAM wrapper gets an assertion, active in every testbench run, that
   the gate's enable is high in every cycle in which ``ce`` is. On release
   2.1's layout the enables keep 312 ps or more of setup at such a gate.
2. Registers that still run free (about 2.3 mW). Groups of flops that
   share an enable from registers, low for most of the workload, get a
   gate: the record queue's staging, the ingest and fetch registers, the
   reference builder's sums, the gradient unit's pipeline, the scheduler's
   plane and filter registers, the MPM store's current block and queue,
   and the configuration snapshot. The bus ranks stay free, because the
   bus carries no qualifier that the block may read. The ranker's list
   and cost stage stay ungated, because their cost-valid enable is high on
   65 of 88 cycles and the enable that is mostly low comes from the
   insert loop's compare (design review, P3). A group whose enable is made
   from the ranker's insert stage registers (the MPM store's winners) is
   gated only if the ranker loop's own check still finds the loop free of
   the gate.
3. Hold buffers (at most 0.1 mW). The 2,587 hold buffers draw 0.14 mW,
   because the bus data toggle on one cycle in eight and the source data
   on one in fifty. Each class is fixed at its cause (clock arrival at
   the ranks, delay cells in place of buffer chains, the placement of
   launch and capture), and no more is expected of them.
4. Clock tree (about 0.2 mW). The SRAM gates take four leaves away and the
   register gates put about a hundred leaf buffers behind a gate. The
   tree is rebuilt, not patched.
5. Leakage. Standard cells leak 0.19 mW, so threshold voltages are chosen
   for timing, and cells that the repairs moved back to LVT stay there.

Together the estimates come to about 13.1 mW, from 64.47 to about 51.4
mW, and run 027 proposes a goal of at most 54.0 mW. The goal keeps part
of the saving as margin for the gates' own power, the repair buffers of a
new layout and the way a new set of base layers moves every path.

The workload is release 2.1's sustained run, unchanged: two 256x128
pictures, the source stream offered in every cycle, records taken in every
cycle, a quarter of the bus's data words and all of its sideband changing
each cycle, at 909 ps. A saving that comes from a different workload is
no saving. Power and drop remain estimates, because the SRAM views are
typical only.

The recovery as built
---------------------

Source beat register. Ingest registers each accepted beat with its buffer
select and word address, and the tile buffers are written from that
register in the next cycle. ``src_ready`` keeps its definition, so the
write side still counts a buffer as full from the accept of its last
beat. The read side counts it full only from the registered write of word
255, one cycle later, and the tile's configuration reaches fetch from a
copy taken at that write. The copy matters for a picture of one tile
followed at once by the next ``src_sof``. Beat 255 of picture P is
accepted into buffer b at edge k, word 255 is written in cycle k+1 while
the first beat of picture Q is accepted into the other buffer, and both
``picture_cfg`` (Q's snapshot) and the read side's copy load at edge k+1.
Fetch takes buffer b in cycle k+2 and copies P's settings from the read
side's copy, where ``picture_cfg`` already holds Q's. A fetch read and a
write never meet on a macro's single port, because a buffer is written
only while the read side holds it empty, and an assertion in ingest checks
it in every simulation. The data, select and address flops sit behind a
gate opened by ``src_ready`` and load only on an accept, so ``src_valid``
reaches a multiplexer select and no gate enable.

SRAM gates. With the beat register, every term of each macro's ``ce``
comes from registers, so each gate's enable is that macro's ``ce``
itself, which is also the lowest early enable that covers it:

================ ================================================================
SRAM             Gate enable (equal to the macro's ``ce``)
================ ================================================================
tile buffer k    the registered beat's write into buffer k, or ``fetch_read``
                 while buffer k is read, where ``fetch_read`` is
                 ``grad_row_request | read_running & step_tile``, the two
                 requests ahead of their arbitration
line buffer      the read sequence's line steps, or the line write
                 (``return_issued`` at step 17 of the tile's last block row)
record buffer    a record written (``rq_valid``), the last beat of a record
                 leaving with more stored, or a read again while stored
================ ================================================================

``rec_ready`` reaches no record buffer pin and never did: beats leave
through the two-entry skid buffer, and the buffer's read is decided from
``word_ready`` and ``skid_valid``. The gate is the kit's SLVT ICGx5, placed
beside the macro's clock pin, because the ICGx2 of ``clock_gate`` takes 89
ps into the pin at SS and gives it a 160 ps edge, and the ICGx5 takes 47
ps with a 61 ps edge, close to the tree's SLVT leaf buffers. The tree is
built through the four gates and balances each SRAM pin against the
registers around it.

Register groups. The 24 groups of run 027, 1,832 flops in all, sit behind
27 gates with enables from registers, and so do the beat register and the
read side's copy of the configuration (261 flops). 1,701 ``clk`` registers
stay free: the bus ranks (1,088),
the ranker's list, insert and cost stages, the scheduler's sequence and
small control. The MPM winners' enable is a register of its own, loaded
from the ranker's compare stage in the same cycle as the insert stage's
valid and last bits, so no register of the insert loop gains a load. The
gradient unit's vote bits carry no reset and flush through the pipeline
while the core reset holds its gate open, which takes 4 cycles, well
inside the 32-cycle minimum of ``rst_n`` (Reset lengths at 909 ps).

Bus and hold cells. Global placement keeps every cell out of the regions
it does not belong to, and the band is covered by them, so the bus's
inverters and the repair's buffers landed beside the record buffer, up to
80 um off the bus, and the repair then buffered the detours. After the
placement's repair the flow rebuilds every bus bit from its rank flops and
ports: nothing from the input port to rank 1, an inverter in rank 1's
fence and one repeater at mid-span, and an inverter in rank 2's fence
where the polarity asks for one. The ranks and the latency of two stay.
Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), so a path
that needs padding gets one delay cell where it had a chain of buffers.

Release 3.0 draws 49.39 mW on the workload against 64.47 mW for release
2.1 (run 033), within the goal of 54.0 mW.

Every other target of ``rmd-1100`` holds in release 3.0: setup and hold
in both modes at every corner, the ranker's insert loop as a true
one-cycle path, 88 cycles per block, bus latency exactly two, the port
budgets, the SLVT share, the drop, the clock trees' insertion and skew,
the scan chains (16, within one flop of each other, counted from release
3.0's netlist), every cell within 15 um of a spare group, and the frozen
outline, pins and pin order against release 1.1's pins view. The SRAM
clock gates join the clock tree checks as gates, and the SRAM clock pins
stay within the skew limit of the registers around them.

The four-lane part (release 4.0)
================================

Release 4.0 is a derivative for encoder cores that must take a 4K120
stream. It is release 3.0 built with ``LANES`` = 4, with every measure of
the power recovery kept, and it reads REVISION 0x40 and a lanes field of
4 in ID. Nothing else that software sees changes. Clocks, modes, port
budgets, scan, the SLVT share, the drop, the routing layers, the clock
trees' targets, the spare coverage, the two bus ranks and the ranker's
insert loop as a true one-cycle path are those of the 1.1 GHz grade. The
part's sign-off level is ``rmd4-1100`` (``signoff/rmd4-1100.toml``, which
includes the locked ``signoff/rmd4-1100.limits.toml``), and it is not yet
signed off (runs 035 and 036). Release 3.0,
the three-lane part, stays the hand-off for 4K60 cores and builds from
its own commit (README, "Earlier releases").

Throughput at 4K120
-------------------

A 4K120 stream carries 129,600 x 120 = 15.552 M blocks/s. At 909 ps that
leaves 70.7 cycles per block. Four lanes take 17 rounds of four cycles, 68
cycles per block, 4% under the bound. The part's limit is 68 cycles per
block sustained, measured by the workload run as for three lanes.

============================ ============ ============
Figure                       Three lanes  Four lanes
============================ ============ ============
rounds per block             22           17
cycles per block             88           68
stream                       4K60         4K120
bound at 909 ps              141.5        70.7
costs into the ranker        65 of 88     65 of 68
============================ ============ ============

The ranker at four lanes
------------------------

Lane i starts round r at cycle 4r + i of the block, so at most one cost
reaches the ranker in any cycle, as at three lanes. Mode m = 4r + i
starts at cycle m, so its cost arrives in cycle m + L of the block, where L
is the lane's fixed latency. The 65 costs of a block then arrive in 65
consecutive cycles, and the insert loop runs back to back for the whole
block with three free cycles before the next block's first cost. Its logic
is unchanged, and the cost stage selects among four lanes instead of
three.

Mode 64 runs on lane 0 in round 16 and starts at cycle 64 of the block,
and mode 0 of the next block starts at cycle 68, so the last cost of a
block and the first of the next reach the ranker four cycles apart. The
insert stage is three stages behind the rate stage, and the left winner is
read in the cycle of the last insert, so the ranker needs at least three
cycles between the two costs. Four lanes give four, and the next block's
first cost reaches the rate stage one cycle after the last insert, where
three lanes bring it in the same cycle.

The rest of the pipeline
------------------------

Fetch with the reference builder and the gradient unit take at most 60
cycles a block (Block pipeline), inside the 68-cycle period. Each tile
buffer takes 4 source beats per block and at most 34 reads. The record
buffer takes one 256-bit write and one 256-bit read per block, and the
four 64-bit beats of a record leave from the output stage, so 4 of every
68 cycles carry a record beat at the sustained rate. No SRAM port is near
its limit.

Outline and floorplan
---------------------

The outline comes from the 47% rule at the part's first synthesis, with
every flop counted as its scan twin. The cells and macros take 16,841 um2,
so the core needs 35,832 um2. The core keeps release 1.1's 478 rows
(129.06 um), and the width is rounded up to the site:

================== ===================== =====================
Figure             Release 1.1 to 3.0    Release 4.0
================== ===================== =====================
die (um)           260.01 x 131.76       280.368 x 131.76
core (um)          257.31 x 129.06       277.668 x 129.06
core aspect        1.99:1                2.15:1
starting fill      47%                   47.0%
================== ===================== =====================

The core's origin is (1.35, 1.35) in both. With the height fixed, the bus
band, its 544 tracks and the y position of every bus pin are those of
release 1.1, so the motion search's bus lines up as before and only the
neighbours east of the block move by 20.358 um. A larger aspect is the
cost of that. The outline is fixed at the part's RTL freeze and is given
to the flow in ``flow/config.mk``.

The macro row, the ingest channel, the MPM store, the record buffer with
the ranker over it and rank 1's fence keep their places from the core's
west edge, and rank 2's fence moves with the east edge. Below the band the
width is shared by the ranker, two lanes, the scheduler and two more
lanes, in that order from west to east, so the scheduler stands between
lanes 1 and 2 and no lane is more than one lane's width from it. The
shares follow the units' cell area at the floorplan, at one fill of
38.1% (run 035):

=========== ===================== ======== ============
Region      Place (um)            Cells    Fill
=========== ===================== ======== ============
ranker      x 75.6 to 113.3       2,884    38.1%
lane0       x 113.3 to 148.7      7,408    38.1%
lane1       x 148.7 to 187.0      8,156    38.1%
scheduler   x 187.0 to 202.9      2,231    38.1%
lane2       x 202.9 to 245.2      8,904    38.1%
lane3       x 245.2 to 279.0      7,073    38.2%
=========== ===================== ======== ============

The band's regions keep their order (fetch, apb, gradient) at about 32.5%
fill, and the MPM store and ingest keep the room that the macros leave
them. Lane 3 stands 130 to 170 um from the ranker. Its cost reaches the
ranker's input register through wire and the four-way AND-OR select
alone, since the ranker forms the rate and the cost after that register.

Each interface keeps its edge and its pin order from release 1.1. The
source pins stay over the tile buffers, clock and reset move to the new
centre of the north edge, the APB pins stand over the apb region, the
record pins under the ranker and the scan pins on either side of them.
West bus pins are where they were, and east bus pins are on the new east
edge at the same heights. The floorplan check holds the rows, the pin
order of every edge, the layers and the bus heights to release 1.1's pins
view. The part's own pins view, ``signoff/release-4.0-pins.def``, is made
from its final layout (run 038), for its later releases.

The power grid keeps its straps and pitches. The bumps of the chip's
lattice that lie over the core are the same 15 VDD and 18 VSS bumps as in
release 1.1, because the VDD column at x 280 um stands over the die's east
margin and the next block. The straps east of x 255 um are fed from the
bumps to their west.

Size and power
--------------

The part synthesizes to 64,171 cells (release 3.0: 56,838), and the first
full pass placed 76,410 cells besides the macros, at a final utilization
of 50.5% (run 035). The planned size is therefore about 64,000 synthesized
and 76,400 placed cells.

Power on release 3.0's sustained workload, which four lanes finish in 68
cycles a block, is estimated part by part from release 3.0's run 033. The
fixed macro figures stay at 20.9 mW. The lanes, busy in every round at
three lanes and at four, go from 14.2 to about 18.9 mW. The clock tree
gains the fourth lane's 1,100 sinks, from 4.95 to about 5.3 mW, and the
bus keeps its 3.7 mW because its traffic does not change. The remaining
5.7 mW scale with the block rate, 88/68, to about 7.4 mW. With 0.5 mW for
a new layout that is about 56.7 mW. The goal is at most 60.0 mW, 3.71 nJ
per block at 68 cycles against release 3.0's 3.95 nJ. The first full pass
drew 56.17 mW (estimate, SRAM views typical only), with the clock tree 1.0
mW over its share and the remaining units 1.6 mW under theirs. The static
drop at that power is 2.50% on VDD, at the east end of the lane row, which
the bumps at x 230 um feed (run 035). The grid keeps release 3.0's straps,
and a drop that grows with the power would reach about 2.7% at the goal's
60 mW, inside the 3% per rail.
