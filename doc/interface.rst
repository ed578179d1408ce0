.. ===========================================================================
.. interface.rst
.. Ports, protocols and registers of Samburu-MTR
.. ===========================================================================

=====================================
Samburu-MTR Ports and Registers
=====================================

1. Top-level ports
==================

The ports of ``mtr_top`` are listed below by interface. Input delays and
output delays count from the clock named in the timing column.

================== ======= ===== ========================= ==============================
Port               Dir     Bits  Timing                    Edge
================== ======= ===== ========================= ==============================
clk_smp            in      1     180 MHz                   north
clk_bus            in      1     100 MHz                   north
rst_n              in      1     asynchronous              north
bus_rst_n          in      1     asynchronous              north
smp_w_data         in      64    clk_smp, 2.5 ns           west
smp_e_data         in      64    clk_smp, 2.5 ns           east
det_w_clk          out     1     clk_half forwarded        west
det_w_data         out     128   det_w_clk, 4.4 ns         west
det_w_valid        out     2     det_w_clk, 4.4 ns         west
det_w_ready        in      2     det_w_clk, 4.4 ns         west
det_e_clk          out     1     clk_half forwarded        east
det_e_data         out     128   det_e_clk, 4.4 ns         east
det_e_valid        out     2     det_e_clk, 4.4 ns         east
det_e_ready        in      2     det_e_clk, 4.4 ns         east
srv_clk            out     1     clk_qtr forwarded         south
srv_offset         out     16    srv_clk, 11 ns            south
srv_slope          out     16    srv_clk, 11 ns            south
srv_update         out     1     srv_clk, 11 ns            south
srv_lock           out     16    srv_clk, 11 ns            south
srv_loop_lock      out     1     srv_clk, 11 ns            south
reg_req            in      1     asynchronous              north
reg_write          in      1     asynchronous, held        north
reg_addr           in      8     asynchronous, held        north
reg_wdata          in      16    asynchronous, held        north
reg_ack            out     1     clk_qtr                   north
reg_rdata          out     16    clk_qtr                   north
wbus_in            in      146   clk_bus, 4.5 ns           north
wbus_out           out     146   clk_bus, 4.0 ns           south
test_mode          in      1     static                    north
scan_en            in      1     static in func            north
scan_in            in      20    shift                     north
scan_out           out     20    shift                     north
================== ======= ===== ========================= ==============================

1.1 Samples
-----------

``smp_w_data`` carries tracks 0 to 7 and ``smp_e_data`` tracks 8 to 15.
Track *t* of a bus occupies bits ``8*(t mod 8) + 7`` down to ``8*(t mod 8)``.
One sample of every track is taken on every rising edge of ``clk_smp``.
There is no valid signal: the ADC never stops.

1.2 Detector
------------

Each detector port bit covers one partition. Bit 0 of ``det_w_*`` is
``u_quad0``, bit 1 is ``u_quad1``, bit 0 of ``det_e_*`` is ``u_quad2`` and bit
1 is ``u_quad3``. Partition bit *p* of a port owns data bits ``64*p + 63``
down to ``64*p``. Within those 64 bits, track *k* of the partition (0 to 3)
owns 16 bits starting at ``16*k``. The earlier interpolant of the pair is in
the low byte.

A word is transferred on a rising edge of the forwarded clock at which both
valid and ready are high. Valid, once high, stays high with the same data
until the word is transferred. While valid is low, the data holds its last
word, or zero after a reset. Every track starts its output at the same
symbol, and the four valid bits follow one common cadence, so the 16 streams
are aligned in content always, except in the one case that Samburu-MTR
Deskew and Partition Logic, section 7, gives as a limit, and in time while
the four ready inputs are equal. Every ``clk_half`` cycle of ready low at a partition leaves that
partition one word behind for good. At a symbol rate equal to the sample
rate and a skew of 240 samples either way, the receiver may hold a ready
input low for at most 9 ``clk_half`` cycles in all before the fullest track
overflows (Deskew and Partition Logic, section 6). Note that a track's lane can carry one or two preamble symbols
repeated in place of symbols dropped when its interpolator returns its stuff
slack after a block. The marks and the data of every lane stay aligned.

1.3 Servo
---------

``srv_offset`` and ``srv_slope`` are the intercept and the slope of the last
fit, in the offset format (section 2.3 of the specification) and in samples
per track. They change together on the ``srv_clk`` edge at which
``srv_update`` is high for one cycle, which is the second ``clk_qtr`` cycle
in which the new offsets are in effect in all tracks, because the servo
output register adds one cycle to the solver's own indication. ``srv_lock[t]`` is the
sync lock of track *t*. ``srv_loop_lock`` is the velocity loop lock.

1.4 Register port
-----------------

The register port uses a four-phase request/acknowledge handshake. The
controller sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and then raises
``reg_req``, and holds all four until ``reg_ack`` is high. The block
synchronizes ``reg_req`` on ``clk_qtr`` (two stages), performs the access in
one cycle, and raises ``reg_ack``. For a read, ``reg_rdata`` is valid from
the edge on which ``reg_ack`` rises until ``reg_ack`` falls. The controller
then lowers ``reg_req``, and the block lowers ``reg_ack`` once it has seen
``reg_req`` low. A new request may be raised once ``reg_ack`` is low. An
access to an address not in the register map completes normally, a write is
ignored and a read returns zero.

1.5 Write bus
-------------

``wbus_out`` is ``wbus_in`` delayed by exactly two ``clk_bus`` cycles. Both
stages are cleared to zero by ``bus_rst_n``.

2. Partition ports
==================

Every partition port except clocks, resets, test ports and ``det_ready`` is
driven by or drives a flip-flop next to the pin. The partition sees only its
own four tracks, numbered 0 to 3 locally.

=============== ===== ===== =========== ===================================================
Port            Dir   Bits  Clock       Content
=============== ===== ===== =========== ===================================================
clk_smp         in    1                 sample clock
clk_half        in    1                 half-rate clock
clk_qtr         in    1                 quarter-rate clock
rst_smp_n       in    1     clk_smp     domain reset, released at divider phase 0
rst_half_n      in    1     clk_half    domain reset, released at divider phase 0
rst_qtr_n       in    1     clk_qtr     domain reset, released at divider phase 0
smp_data        in    32    clk_smp     four tracks' samples, track k at bits 8k+7:8k
det_data        out   64    clk_half    four tracks' interpolant pairs
det_valid       out   1     clk_half    detector word valid
det_ready       in    1     clk_half    detector word accepted
loop_err        out   12    clk_smp     sum of the active tracks' timing errors
loop_act        out   4     clk_smp     active-track mask
loop_phase      in    16    clk_smp     common phase
blk_err         out   64    clk_qtr     four frozen block errors, 16 bits each
blk_drop        out   4     clk_qtr     track was in dropout or disabled during the block
blk_done        out   4     clk_qtr     toggles when a track freezes its block error
off_data        in    64    clk_qtr     four track offsets, 16 bits each
off_apply       in    1     clk_smp     apply strobe, one cycle
dsk_mark        out   40    clk_half    four due positions, 10 bits each
dsk_have        out   11    clk_half    serviceable position and no-limit flag
dsk_found       out   4     clk_half    mark found and not yet started, per track
dsk_aligned     out   4     clk_half    track aligned by one of its own marks, per track
dsk_start       in    1     clk_half    read start strobe
dsk_pos         in    10    clk_half    common due position of the start
dsk_cadence     in    1     clk_half    one pair per track to be read
dsk_window      in    1     clk_half    late window of the last start
cfg_track_en    in    4     clk_qtr     track enables
cfg_drop_thr    in    8     clk_qtr     envelope threshold
cfg_sync_tol    in    3     clk_qtr     mark mismatch tolerance
cfg_blk_len     in    12    clk_qtr     data symbols per block
sts_lock        out   4     clk_qtr     sync lock per track
sts_drop        out   4     clk_qtr     dropout per track
sts_ovf         out   4     clk_qtr     FIFO overflow event, one cycle per event
sts_stuff_ovf   out   4     clk_qtr     stuff beyond the slack, one cycle per event
sts_nomark      out   4     clk_qtr     start taken without a mark of this track
test_mode       in    1                 test mode
scan_en         in    1                 scan enable
scan_in         in    4                 scan chain inputs
scan_out        out   4                 scan chain outputs
=============== ===== ===== =========== ===================================================

3. Registers
============

Registers are 16 bits wide on the quarter-rate clock. Fields not listed read
as zero. Reset values apply after ``rst_n``.

===== ============== ====== ======== ===========================================================
Addr  Name           Access Reset    Content
===== ============== ====== ======== ===========================================================
0x00  ID             RO     0x4D54   block identifier
0x01  CTRL           RW     0x0003   bit 0 loop enable, bit 1 solver enable
0x02  TRACK_EN       RW     0xFFFF   track enable, bit t for track t
0x03  KP             RW     0x0020   proportional gain, unsigned, 8 bits
0x04  KI             RW     0x0010   integral gain, unsigned, 8 bits
0x05  DROP_THR       RW     0x0018   envelope threshold, 8 bits
0x06  SYNC_TOL       RW     0x0002   mark mismatch tolerance, 3 bits
0x07  SLOPE_THR      RW     0x00A0   fit denominator threshold for a slope update, 16 bits
0x08  BLK_LEN        RW     0x0400   data symbols per block, 12 bits, values below 512 read and act as 512
0x09  OFF_CLAMP      RW     0x0800   largest offset step per apply, 12 fraction bits, values above 0x0BFF act as 0x0BFF
0x0A  LOCK_THR       RW     0x0030   loop lock threshold on the mean error magnitude
0x10  LOCK           RO     0x0000   sync lock, bit t for track t
0x11  DROP           RO     0xFFFF   dropout, bit t for track t
0x12  OVF            W1C    0x0000   FIFO overflow seen, bit t for track t
0x13  STUFF_OVF      W1C    0x0000   stuff beyond the slack seen, bit t for track t
0x14  NOMARK         W1C    0x0000   start taken without this track's mark, bit t for track t
0x15  SOLVE          RO     0x0000   bit 0 slope held, bit 1 too few tracks, bits 15:8 count of the solves that applied offsets (one per ``srv_update``), modulo 256, a round with fewer than two fitted tracks not counted
0x16  FREQ           RO     0x0000   loop integrator, most significant 16 bits
0x17  FIT_OFFSET     RO     0x0000   intercept of the last fit
0x18  FIT_SLOPE      RO     0x0000   slope of the last fit
0x20  OFFSET0..15    RO     0x0000   offsets now in effect, 0x20 + t for track t
===== ============== ====== ======== ===========================================================

A W1C bit is cleared by writing 1 to it. When an event sets a bit in the same
cycle as a write clears it, the bit stays set, so that no event is lost.
A write to a read-only register is ignored.

4. Requests that meet
=====================

Two requests can meet on one address or one resource in the same cycle. The
outcome of every such case is given below. Where the order is free, the
table says so.

4.1 Register port and status
----------------------------

An access and a status update can meet on one address in one ``clk_qtr``
cycle.

======================================= ====================================================================
Case                                    Outcome
======================================= ====================================================================
W1C write and an event on the same bit  the bit is set after the cycle, so no event is lost
W1C write and an event on another bit   the written bits clear and the event's bit is set
W1C read and an event                   the read returns the bits before the event, the next read shows it
RO status read while its source changes the read returns the source as it was before the access edge
OFFSET read and new offsets in effect   the read returns the previous offsets, a later read the new ones
write to a read-only address            ignored, so no status update is lost
RW write                                no status source writes an RW register, so there is no conflict
two accesses                            cannot occur, because the handshake admits one access at a time and a new request waits for ``reg_ack`` low
======================================= ====================================================================

4.2 Register writes and the logic that reads them
-------------------------------------------------

A write stores its value on the ``clk_qtr`` edge of the access, the spine's
logic reads the register from the next edge on, and each partition takes its
copy of ``TRACK_EN``, ``DROP_THR``, ``SYNC_TOL`` and ``BLK_LEN`` one
``clk_qtr`` edge later. The cases in which a write lands while the logic is
part-way through a use are given below.

======================================= ====================================================================
Case                                    Outcome
======================================= ====================================================================
KP or KI write while the loop runs      each loop update uses the gains stored at its edge, so updates between a write of KP and a write of KI use one new and one old gain
CTRL bit 0 cleared while the loop runs  the scaled error is forced to zero, so the integrator and FREQ hold their value
TRACK_EN write while a round is open    a track disabled before the round closes is left out of its fit, and a locked track enabled during the round is waited for until the round closes, at the latest 128 ``clk_qtr`` cycles after the round's first block end
BLK_LEN write while a block runs        the solver takes BLK_LEN when a round closes and each track at its next sync mark, so a block in progress keeps its length, but the lock time-out compares its count with BLK_LEN as it stands, so lowering BLK_LEN during a block can clear a track's lock before its next mark, and the solver's and the deskew rounds of that block then do not wait for that track
SLOPE_THR write during a solve          the solve compares its fit with SLOPE_THR within 12 ``clk_qtr`` cycles of the round's close and SOLVE bit 0 repeats the comparison at the apply, so a write during a solve may act on it or not and SOLVE bit 0 can differ from the decision made (write SLOPE_THR with CTRL bit 1 low)
OFF_CLAMP write during a solve          the offset steps are clamped four tracks a cycle, tracks 0 to 3 first, in the 13th to 16th ``clk_qtr`` cycles after the round's close, so a write in that window clamps the tracks stepped before it with the old value (write OFF_CLAMP with CTRL bit 1 low)
======================================= ====================================================================

4.3 Solve and apply
-------------------

One solve runs at a time, and its apply strobe reaches every track on the same
``clk_smp`` edge.

======================================= ====================================================================
Case                                    Outcome
======================================= ====================================================================
round closes while a solve runs         the round stays open and keeps collecting block ends, and it closes by the usual rule, with the expected set of that time, in the first cycle in which the solver is idle or later. A solve with fewer than two fitted tracks makes no apply and leaves the solver idle from the third cycle after its close
new offsets while an apply is pending   cannot occur: the next offsets come from the next round, which needs another block end of every fitted track, at least 100 ``clk_qtr`` cycles after the strobe
apply strobe and a skip or stuff        the offset step and the common-phase step of that cycle are added together, and one skip or stuff results, because their sum stays below one sample
solver disabled during a round          the round is dropped and the offsets in effect are kept
solver disabled during a solve          the solve completes and its offsets are applied, and no new round opens
fewer than two tracks fitted            the offsets are kept, no apply is made, and SOLVE bit 1 is set
======================================= ====================================================================

4.4 Mark and realignment
------------------------

A track's sync mark and a common start can meet on the same track.

======================================= ====================================================================
Case                                    Outcome
======================================= ====================================================================
mark in the cycle of a start            on a track found at that start, the found flag stays set, and the mark is used at the next start
every track in dropout                  every track is waited for as if none were in dropout, and a start is made only at a due that at least one aligned found track has
mark in or after a start without it     while the marks of that start's block can still come (the late window, Deskew and Partition Logic, section 4.2), an aligned track whose mark lies at that start's position stays as it is and sets no found flag, a track that is not aligned takes that start with the mark at once, and any other mark is used at the next start, except one checked in the cycle of a later start, which is dropped
mark of a track while it is idle        the track is realigned at the next start with its mark, or at once if the mark comes in the late window, once the backlog of its partition leaves room (Deskew and Partition Logic, section 6). A track left ahead of its writes, by no more than the spread of the tracks leaves room for, holds the reads until its data is written and does not overflow. A track moved while its partition still owes words from a stall lies behind its writes and overflows again at once
overflow in the cycle of a start        the track becomes idle, and the start does not move it
start without this track's mark         an aligned track keeps its read position, and NOMARK is set
mark of another block, or a false mark  the start is set by the due that most aligned tracks share, the track keeps its read position, and NOMARK is set. A track that is not aligned takes a false mark only while it comes within the spread of the tracks (Deskew and Partition Logic, section 4.2)
marks that fewer than half agree with   no start is made, and the round goes on until enough marks agree or the flags expire
======================================= ====================================================================

4.5 Reset and handshakes
------------------------

A reset can meet every handshake of the block. No port accepts a transfer
while the logic behind it is in reset.

======================================= ====================================================================
Case                                    Outcome
======================================= ====================================================================
``rst_n`` during a register access      ``reg_ack`` falls at once, the access is lost, and a request still high at the release is served as a new request
``rst_n`` while a detector word waits   ``det_*_valid`` falls at once, and the word is dropped; streams start again at the first common start after the release
``rst_n`` between solve and apply       the offsets return to zero and no strobe is issued
``rst_n`` and ``bus_rst_n`` together    each clears its own logic, in any order
``bus_rst_n`` alone                     the write bus is cleared and restarts; the synchronous domains run on
``rst_n`` alone                         the synchronous domains are cleared and restart; the write bus runs on
======================================= ====================================================================
