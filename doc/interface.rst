==================
rmd_top interface
==================

What the block does at its ports and registers. The algorithm behind the
records is in the specification, "rmd_top: intra rough mode decision".

Ports
=====

================== ===== ===== ====== =====================================
Port               Dir   Width Clock  Use
================== ===== ===== ====== =====================================
clk                in    1            core clock, up to 1.1 GHz (1.0 GHz
                                      in releases 1.0 and 1.1)
rst_n              in    1     clk    core reset, active low
pclk               in    1            APB clock, 100 MHz
presetn            in    1     pclk   APB reset, active low
paddr              in    12    pclk   APB address (byte)
psel               in    1     pclk   APB select
penable            in    1     pclk   APB enable
pwrite             in    1     pclk   APB write
pwdata             in    32    pclk   APB write data
prdata             out   32    pclk   APB read data
pready             out   1     pclk   APB ready
pslverr            out   1     pclk   APB error
src_valid          in    1     clk    source beat valid
src_ready          out   1     clk    source beat accepted when both high
src_sof            in    1     clk    first beat of a picture
src_data           in    128   clk    16 samples, sample c in bits 8c+7:8c
rec_valid          out   1     clk    record beat valid
rec_ready          in    1     clk    record beat taken when both high
rec_last           out   1     clk    fourth beat of a record
rec_data           out   64    clk    record bits, 63:0 first
bus_in_data        in    512   clk    motion search bus, in
bus_in_side        in    32    clk    its sideband
bus_out_data       out   512   clk    bus_in_data two cycles later
bus_out_side       out   32    clk    bus_in_side two cycles later
scan_en            in    1     clk    scan shift enable, 0 in operation
scan_in            in    16    clk    scan chain inputs
scan_out           out   16    clk    scan chain outputs
================== ===== ===== ====== =====================================

All inputs are sampled and all outputs change on the rising edge of their
clock. The block has no combinational path from an input to an output.
Release 2.0 runs ``clk`` at 909 ps and keeps the port budgets of releases
1.0 and 1.1 in picoseconds, so the time left outside the block at each
clk port is the same as before (specification, "Budgets at 909 ps").

Source stream
=============

A beat is transferred in a cycle where ``src_valid`` and ``src_ready`` are
both high. ``src_valid`` may rise at any time and, once high, should hold
with its data until the beat is taken. Beats form tiles of 256 as the
specification lays out, and tiles follow each other in raster order with
no marker. ``src_sof`` is high on the first beat of the first tile of each
picture.

``src_ready`` is low:

* during a core reset, and after it until the core holds a configuration
  (STATUS.CONFIGURED),
* while both tile buffers hold tiles that fetch has not finished.

Ingest expects ``src_sof`` on the first beat after the last tile of a
picture. Until such a beat arrives, after the last tile of a picture or
after a core reset, beats are accepted and discarded. A picture starts on
the first beat with ``src_sof``. On every other beat, including the first
beat of a later tile of the same picture, ``src_sof`` is ignored and the
beat is stored as ordinary data. Both cases set STATUS.SOF_ERROR.

Pictures may follow each other with no gap: the first beat of picture P+1
may come in the cycle after the last beat of P.

Record stream
=============

A beat is transferred in a cycle where ``rec_valid`` and ``rec_ready`` are
both high. Once ``rec_valid`` is high, it and ``rec_data`` and
``rec_last`` hold until the beat is taken, except at a core reset, which
drops ``rec_valid`` at once. Each record is four beats, bits 63:0 first,
with ``rec_last`` high on the fourth. Records leave in processing order.

``rec_ready`` may stay low for any time. Records then wait in the record
buffer (64 records). Once all 64 slots are taken, no block starts
evaluation, fetch stops after its next block, and ``src_ready`` falls once
both tile buffers are full. Nothing is lost, and traffic resumes where it
stopped when ``rec_ready`` rises. A block takes a slot when it starts
evaluation, and the slot is freed when its record's fourth beat is taken.
So with ``rec_ready`` held low, 64 blocks start and fetch takes one more.

Motion search bus
=================

``bus_out_data`` and ``bus_out_side`` equal ``bus_in_data`` and
``bus_in_side`` two clk cycles earlier, with no handshake. The sideband
ranks are cleared by the core reset (specification, "A reset of one
domain alone", gives the edges). The data ranks have no reset.

APB
===

The APB3 slave has no wait states: ``pready`` is high in every access
phase, except while the APB side is in reset, when it is low. ``pready``
falls after edge 1 of an APB reset, so the last access completes at edge
1. Addresses are byte addresses of 32-bit registers, and ``paddr[1:0]`` is
ignored. An access to an address that is not in the table, or a write to a
read-only register, completes with ``pslverr`` high, has no effect and
reads zero. Bits not listed read zero and ignore writes.

From release 1.1 (release 1.0 with ECO 1) STATUS takes writes: every
write to STATUS completes with ``pslverr`` low, whatever its data. Bit 2
written as 1 clears SOF_ERROR (specification, "Status and its clear");
bit 2 written as 0, and every other bit, is ignored, so BUSY, CONFIGURED
and PICTURES stay read-only. The read data of a write are zero. In
release 1.0 a write to STATUS completed with ``pslverr`` high and no
effect. ID stays read-only: in releases up to 2.1 a write to it completes
with ``pslverr`` high and has no effect.

From release 2.2 (release 2.1 with ECO 2) a write to ID completes with
``pslverr`` low. Its data are ignored and ID reads back unchanged, so a
boot routine that writes the whole register table, ID included, sees no
bus error. The read data of a write to ID are zero. Release 2.2 made the
change in metal alone, and releases 3.0 and 4.0 have it in their RTL.
REVISION tells the releases apart, and LANES the three-lane part (4K60,
up to release 3.0) from the four-lane part (4K120, release 4.0):

========= ======== ===== ==========
Release   REVISION LANES ID
========= ======== ===== ==========
3.0       0x30     3     0x524d3003
4.0       0x40     4     0x524d4004
========= ======== ===== ==========

Registers
=========

======= ========= ===== ====== ========= ====================================
Address Name      Bits  Access Reset     Meaning
======= ========= ===== ====== ========= ====================================
0x000   ID        31:16 RO     0x524d    block identifier
0x000   ID        15:8  RO     0x40      REVISION: 0x40 in release 4.0,
                                         0x30 in release 3.0, 0x21 in
                                         release 2.1, 0x22 in release 2.2,
                                         zero before
0x000   ID        3:0   RO     4         LANES: prediction lanes, 4 in
                                         release 4.0 and 3 in every
                                         earlier release
0x004   CTRL      0     WO     0         COMMIT: write 1 to send a snapshot
0x008   STATUS    0     RO     1         BUSY: a commit is not yet delivered
0x008   STATUS    1     RO     0         CONFIGURED: the core holds a
                                         configuration
0x008   STATUS    2     RW1C   0         SOF_ERROR: beats were discarded or
                                         a src_sof ignored since the core
                                         reset or the last clear; write 1
                                         to clear (release 1.1)
0x008   STATUS    31:16 RO     0         PICTURES: pictures whose last record
                                         has left since the core reset,
                                         modulo 65,536
0x00c   PIC_SIZE  8:0   RW     479       WIDTH_M1: width in blocks minus one
0x00c   PIC_SIZE  24:16 RW     269       HEIGHT_M1: height in blocks minus one
0x010   LAMBDA    19:0  RW     24        lambda
0x014   DISCOUNT  19:0  RW     0         discount of the three directions
0x018   FILTER0   31:0  RW     0         filter table, modes 0 to 31
0x01c   FILTER1   31:0  RW     0         filter table, modes 32 to 63
0x020   FILTER2   0     RW     0         filter table, mode 64
======= ========= ===== ====== ========= ====================================

Reads of CTRL return zero. BUSY reads 1 after an APB reset, because the
reset values are committed automatically. SOF_ERROR and PICTURES cross
from the core by the status handshake, and CONFIGURED through a
synchronizer of its own. Each is at most 10 pclk cycles old, and after an
APB reset each reads zero until it has crossed again, within 10 pclk
cycles. A clear of SOF_ERROR reaches the core at the third or fourth clk
edge after the write's access phase, so a STATUS read whose access phase
is 11 pclk cycles or more after the write returns SOF_ERROR as cleared,
unless a new discard has set it again. These figures hold while one pclk
cycle spans at least five clk cycles.

Where requests meet
===================

Configuration written mid-picture
  Register writes change only the APB registers. Nothing reaches the core
  before a commit, and a picture in progress is never affected.

Commit during a commit
  The second commit is remembered, and STATUS.BUSY stays set. When the
  first transfer finishes, the registers are snapshotted again and sent.
  Any number of commits during one transfer make exactly one more
  transfer. Writes between the commits reach the core with the second.

Commit and ``src_sof`` close together
  A picture whose ``src_sof`` beat is accepted before the commit's APB
  access completes gets the old snapshot. One whose ``src_sof`` beat is
  accepted after a STATUS read has returned BUSY = 0 gets the new one. In
  between it gets either, always whole, and the same for every block of
  the picture. Software that needs given settings for a picture commits
  and waits for BUSY = 0 before sending it.

Clear of SOF_ERROR and a new discard in the same cycle
  The clear acts at one clk edge, the third after the pclk edge of the
  write's access phase (the fourth with a late synchronizer). A beat
  discarded or a ``src_sof`` ignored at that edge sets SOF_ERROR, since
  setting wins; one at an earlier edge is cleared with it, and one at a
  later edge sets the flag again. No discard after the clear has taken
  effect goes unreported.

Clear during a commit's transfer, and commit during a clear
  The two use separate paths and do not interact. The clear changes only
  SOF_ERROR and carries no register value, so uncommitted writes stay on
  the APB side and the pending configuration is untouched. A commit made
  while a clear is on its way, or a clear made while a commit's snapshot
  is in transfer, each completes as it would alone: STATUS.BUSY follows
  the commit only, and the clear acts within four clk edges.

Second clear before the first has taken effect
  Two APB writes are at least two pclk cycles apart, and a clear acts in
  the core within four clk edges, less than one pclk cycle, so the first
  has always acted in the core before the second's access phase. Each
  clear then acts in turn, and STATUS shows the result of the later one
  from 11 pclk cycles after it. A second clear while STATUS still shows
  the flag from before the first (up to 11 pclk cycles) acts as well, and
  so also clears a discard made between the two, which software has not
  seen.

Clear during a core reset
  A STATUS read whose setup phase ends at the third pclk edge after the
  core's synchronized reset falls, or later, returns SOF_ERROR and
  PICTURES as zero, until the first status transfer after the release. A
  clear whose pulse falls inside the reset is lost, with no
  effect, since the reset clears the flag. One still on its way when the
  reset ends acts at edge 4 or 5 of the release, long before the first
  beat can be accepted, so no discard after the reset is lost.

Clear during an APB reset
  No access completes while ``pready`` is low, so no clear starts. A
  clear written just before the reset, up to an access that completes at
  edge 1, still reaches the core, since its pulse is set at that edge. The
  APB reset never clears the core's SOF_ERROR: STATUS reads zero until the
  first status transfer after the reset and then the core's flag. That first transfer can carry a
  snapshot taken before the reset, so a clear made just before it shows
  in STATUS from 11 pclk cycles after edge 2 of the release.

Both resets together
  The core reset clears SOF_ERROR and the APB reset stops any new clear;
  a clear in flight acts or is lost as under each reset alone. The flag
  reads zero after both until ingest discards a beat again.

Pictures back to back
  Each picture is processed, ranked and recorded with its own snapshot,
  however the pictures overlap in the pipeline.

Records held back
  See the record stream. Once all slots are full, the block stops at a
  block boundary and no record is lost.

APB during a core reset
  Registers read and write normally. A commit waits, with STATUS.BUSY set,
  until the core is out of reset, and is then delivered. STATUS.CONFIGURED
  reads zero from the reset until the configuration has been delivered
  again.

Core during an APB reset
  The core carries on with its pending configuration until the automatic
  commit of the reset values arrives (specification, "A reset of one
  domain alone").

First cycle after a reset
  After ``rst_n`` rises, ``src_ready`` stays low until the core's
  configuration has arrived again, which takes at most 10 pclk cycles
  when the APB side is running. ``rec_valid`` is low. An APB access whose
  setup phase is in the first pclk cycle after ``presetn`` rises sees
  ``pready`` low until the APB side leaves reset (edge 2 of the release)
  and then completes normally. If that access is a write of 1 to STATUS
  bit 2, it clears SOF_ERROR like any other. After a core reset the first
  STATUS read returns SOF_ERROR as zero, and a write of 1 to it completes
  with ``pslverr`` low and leaves it zero.
