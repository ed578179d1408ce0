.. ===========================================================================
.. spec_deskew.rst
.. Deskew FIFO, partition logic and deskew control
.. ===========================================================================

==========================================
Samburu-MTR Deskew and Partition Logic
==========================================

Every track writes its interpolants into its own two-port SRAM, and all 16
tracks are read at one common read count, so that the same symbol of every
track leaves in the same detector word. The read count ``S`` counts symbols
modulo 1024 and advances by one pair per read. Each track keeps a base
``B`` and reads at ``R = B + S``, so a start that changes ``B`` aligns a
track by exactly one symbol, odd or even. ``dsk_ctrl`` in the spine chooses
the common start from the marks of all tracks and sends one read cadence to
the four partitions. The model ``model/deskew.py`` implements sections 1 to
4 bit for bit and cycle for cycle.

All arithmetic on positions is modulo 1024. A distance is a difference of two
positions modulo 1024. Where it is read as signed, values 512 to 1023 are
negative.

1. Deskew FIFO
==============

1.1 Write side
--------------

The FIFO counts every valid interpolant in the write count ``W`` (10 bits,
``clk_smp``). An interpolant with ``W`` even is held, and the next one
completes a pair with the earlier interpolant in the low byte. At most one
pair completes per ``clk_half`` cycle. It is written on port A of the SRAM
at entry ``W[8:1]`` two ``clk_half`` edges after it completes, and the
written count ``Wh`` (``clk_half``) then advances by 2. An entry may be read
from the cycle after the edge that wrote it, so the two ports never use one
address in one cycle.

The mark position of a track is the write count of its interpolant with
``sym_first``. It crosses to ``clk_half`` with a toggle and is held in
``mark``, and the track's found flag is set if the track is enabled. The
write count of an interpolant with a nonzero ``sym_skip`` crosses the same
way, with the count, into the drop record of section 1.6.

1.2 Track state
---------------

Each track keeps its read position ``R`` (``clk_half``), which equals
``B + S`` at every edge, and two flags. ``run`` says that the track is read,
counted in the serviceable position and output. ``aligned`` says that its
``B`` was set from one of its own marks. Reset clears both. The fill of a
track is ``fill = Wh - R``.

The states are listed below with what moves the track between them.

=================== ===== ======= ===================================================================
State               run   aligned Entered by
=================== ===== ======= ===================================================================
idle                0     0       reset, disable, overflow
positioned          1     0       a start while idle and without a mark of this track
aligned             1     1       a start that the track takes with its mark, from any state, or a mark in the late window while not aligned
=================== ===== ======= ===================================================================

An aligned track takes a start with its mark when the mark's due position
(section 1.3) lies within 8 symbols of the start position ``P``, either
way. A mark further off belongs to another block or is false, so the track
keeps its base and raises ``sts_nomark``, and it is marked as off. A track
found off again at a later start, with no start taken in between, takes
that start, because then its base is wrong rather than its mark. A track that is
not aligned takes every start at which it has a mark. A start applies to
each enabled track in the priority below, and every enabled track that does
not take it raises ``sts_nomark``.

=========================== ===================================================
Condition                   New read position
=========================== ===================================================
takes the start             ``R = mark - P + S`` (``aligned``), section 1.6
overflow in this cycle      unchanged, track becomes idle
does not take, ``run`` set  unchanged, the track keeps its alignment
does not take, idle         ``R = Wh - lag`` (positioned)
=========================== ===================================================

``P`` is the start position ``dsk_pos``, and ``lag`` is
``2 * (owed + cadence + 1)``, the largest distance between the spine's read
count and the partition's own (section 2). A positioned track therefore
starts at its write count, and its content is not aligned to the others.

The found flag is cleared by a start, by disable, and when the mark has aged
past 576 symbols (``Wh - mark`` in 576 to 639). A new mark in the cycle of a
start keeps the flag set, and a new mark of a track whose flag is set
replaces the earlier one.

A track can find the mark of a block after that block's start, for example
when it was in dropout and so not waited for. The spine holds the late
window ``dsk_window`` open from each start until every mark of its block has
come (section 4.2). A mark found in the cycle of a start by a track that
does not take it, or found while the window is open by a track that missed
the start (enabled and not taking it) or by a track that is not aligned,
belongs to the block of the last start and is checked one cycle after it
is taken. A mark found after the window has closed is a found mark for the
next round. At a block period of 1024 symbols the next block's mark,
which is due at the same position, always comes after the window has
closed.

=================================== ==========================================================================
Track at the check                  Outcome
=================================== ==========================================================================
aligned, due equal to the last P    already in line, the found flag is not set
aligned, any other due              the found flag is set one cycle late
not aligned                         takes the last start with this mark, ``R = mark - P + S``, and is aligned
=================================== ==========================================================================

When a start arrives in the cycle of the check, its own position is used.
A match, or a track that is not aligned taking that start with the mark,
raises no ``sts_nomark``, and an aligned track's mark that does not match
is dropped, because it belongs to the block of that start and would move
the track by a block at the next one.

A track in dropout, or one enabled during a block, is not waited for, so
its mark usually comes after the start. If the track is not aligned, it
takes that start in the late window and is aligned from then on. If it is
aligned, its mark is checked as above. Either way it raises ``sts_nomark``
at every start that goes without its mark.

1.3 Due position
----------------

Each track reports a due position on ``dsk_mark``. For an aligned track with
a found mark it is ``mark + n - R + S``, the read count at which its first data
symbol is read under its present base, where ``n`` is the count of dropped
symbols that the reads have not yet passed (section 1.6). For an aligned
track without a found mark it is ``Wh + n - R + S``, the due that a mark
written now would have, which tells the spine that the track's mark can no
longer come for a round whose due it has passed. For any other track it is
the start position at which its data will just about exist when the start
arrives: ``S + lag - min(age, 480) - 16`` where ``age = Wh - mark``. Ages of
1008 and above are a mark up to 16 symbols ahead of the written count and
count as 0. A found mark can be about 500 symbols old when a round without
an aligned mark starts (section 4.2), and the track that sets ``P`` is then
placed near its write count. The limit of 480 keeps the distance from ``S``
within the signed range that the spine compares. ``dsk_aligned`` carries
the ``aligned`` flags.

1.4 Overflow
------------

A running, enabled track with a fill from 509 to 959 overflows. It raises
``sts_ovf`` and becomes idle. Its lane outputs zeros until the next start
with its mark realigns it. Words read before the overflow and still held
in the output places (section 2.2) leave unchanged, so the stream of the
track goes on from the last of them at the realigned block, and the
symbols in between are not output. A fill of 960 and above is a read
position up to 64 symbols ahead of the write count, which a start may
leave for a few cycles. It is no overflow, and reads wait for data.

A track that is aligned later than the others, with a mark less than 128
symbols old (or up to 16 ahead of ``Wh``), can be left further ahead of its
write count, when it lies more than 64 symbols after the latest aligned
track. Within the skew of 240 samples either way it can lie up to 480
samples after that track, when the aligned tracks lie close together. The
lead is judged at the spine's read count, ``lag`` symbols ahead of the
partition's own (section 1.2). A move that leaves ``R + lag - Wh`` between
``lag + 1`` and 511 puts the read position ahead of the write count and
marks the track as ahead. An ahead track never overflows and holds the
reads, like a fill of 960 and above, until its writes reach the read
position. Every other track then gains the same number of symbols of fill,
so the fullest track holds about as many symbols as it lies before the
moved track, at most 480 within the skew. The spine admits no mark that
would leave more (section 4.2). A move made while the partition owes words
from a stall can read as up to 512 symbols ahead at the partition's own
count while it lies behind the writes at the spine's. It is no lead, and
the track overflows at once. So does a track moved with an older mark and
such a fill.

A running track is read only with a fill from 2 to 508. The write at the next
edge then lies at most 255 entries ahead of the oldest entry still needed, so
it never meets a read address.

A track in dropout stays counted (section 2.3). Its interpolants keep
coming at the common rate, so the reads wait for its data like any other
track's, and its read position never passes its write count. Its lane then
carries the interpolants of the faded signal, and the symbols written after
the signal returns are output in place. No word of an enabled, running track
has a zero lane, during a dropout or after it. If the reads went on without
a faded track that lies later than the others, they would pass its write
count, and the words read before the dropout flag falls would carry zero
lanes in place of symbols written after the signal returned.

1.5 Read side
-------------

A read of the pair at ``R`` reads entry ``(R + 1) >> 1`` on port B. For an
even ``R`` the entry holds the pair. For an odd ``R`` the earlier symbol is
the high byte of the previous entry, which the FIFO keeps from its last read.
When a start or a late mark moves a track to an odd ``R``, the partition issues one prime
read of entry ``R >> 1`` before the next word, which loads the previous entry
and produces no word. The prime waits for data under the same fill rule as a
word (section 2.1). A start usually leaves the latest track ahead of its
write count, and a prime issued then would be dropped by the track's read
enable, so the read register would take the stale SRAM output as the
previous entry and the earlier symbol of the first word would be wrong. The
pair is formed as below.

=========== ==================================================
``R``       Output lane (16 bits)
=========== ==================================================
even        ``{entry[15:8], entry[7:0]}``
odd         ``{entry[7:0], previous[15:8]}``
=========== ==================================================

A word that repeats a symbol (section 1.6) carries its low byte in both
halves. Port B output is registered before any logic. The SRAM keeps its output
until the next read, so a word that the read register cannot take yet waits
there. The lane is zero when the track is disabled or was not read.

1.6 Dropped symbols
-------------------

At the end of every block a track that holds stuff slack drops one or two
preamble symbols (Samburu-MTR Track Data Path, section 4). Its later
symbols then sit at write counts one or two lower than the other tracks'
equal symbols. The FIFO gives the symbols back on the read side, so that
the due position does not change and no start has to move the track.

The drop record holds the write count ``D`` of the first symbol after the
drop and the count ``n`` (0 to 2). The read of the pair at ``R`` with
``D - R`` equal to 0 or 1 repeats the earlier symbol of the pair in both
halves, and the read position then advances by 1 in place of 2. ``D`` takes
``R + 1`` and ``n`` falls by one, so a second dropped symbol repeats on the
next word. From there on the track reads every symbol with its base one
lower per dropped symbol. Its lanes carry the same symbols as the others,
except the one or two words at the drop, whose repeated symbol stands in
place of a preamble symbol. No prime read is needed, because the byte kept
from the last read is the right one for an odd ``R``.

Only a running track repeats. The record is set by every new drop, and
cleared by disable and when ``Wh - D`` lies in 576 to 639, so that a track
that was idle never finds an old record. A start that the track takes keeps
the read position when ``mark + n - P + S`` equals ``R``. Otherwise it takes
that value when it lies at or before ``D``, which keeps the record, and
``mark - P + S`` with the record cleared when it lies after ``D``.

The drop lies about 80 symbols before the next mark, and at the top rate the
reads pass it 8 to 500 symbols after it was written. A record is therefore
always passed before the next drop of the same track. No start moves an
aligned track back past a drop whose record its reads have already passed,
which would leave the track one symbol off the others up to that drop. A
start moves an aligned track only to its own mark, by at most 8 symbols
(section 1.2), and a move of that size that would end at or before the
position after the last repeat, with the record empty, is not made, so the
track keeps its base until its next start. The one exception is a track that
takes the second of two starts that found it off. Its base was wrong, and
the symbols it reads again before the drop are one place off as well.

2. Partition read control and detector output
=============================================

2.1 Cadence and owed reads
--------------------------

``dsk_cadence``, ``dsk_start``, ``dsk_pos`` and ``dsk_window`` are registered at the pin. A
registered cadence asks for one word. The partition counts the words it owes
in ``owed`` (9 bits, saturating at 511) and issues a word read in a cycle
when all of the following hold.

* A word is owed or a cadence arrives.
* No prime read is pending.
* The SRAM output, read register, output register and skid entry are not
  all full.
* No counted track has a fill below 2 or of 960 and above, or is ahead
  (section 1.4).

A pending prime read is issued under the last two conditions, and words
wait until it has been issued. So an owed word is served in any later cycle,
whether or not a cadence arrives, and a backlog drains whenever the symbol rate is below the sample
rate. The partition's own read count ``S_p`` advances by 2 with every word
read. The words of every partition are read at the same sequence of read
counts, so the four detector ports stay aligned in content whatever their
ready inputs do.

2.2 Output
----------

``det_valid`` is the output register's valid flag and ``det_data`` its four
lanes, track ``k`` at bits ``16k + 15`` to ``16k``. A word is transferred on
an edge with ``det_ready`` high.

Each word passes through four holding places, each of which can wait: the
SRAM output, the read register, the skid entry and the output register. The
moves at each edge are given below.

======================= =====================================================
Place                   Loaded when
======================= =====================================================
read register           the SRAM output holds a word, and the read register is empty or the skid entry is empty
skid entry              the read register holds a word and the skid entry is empty
output register         the output register is empty or ``det_ready`` is high, from the skid entry if it is full, else from the read register
======================= =====================================================

A word in the read register moves on at every edge at which the skid entry
is empty, either into the output register or into the skid entry. While the
skid entry is full, the read register waits, even in a cycle in which the
skid entry moves on. Because the SRAM output serves as the fourth place, a
read can be issued from the registered state alone and one word per
``clk_half`` cycle still flows with ``det_ready`` high.

``det_ready`` therefore enters no issue decision. It drives one load enable
of the 64 output data flip-flops and the next state of ``det_valid`` and of
the skid entry's valid flag, each through one or two gates. The previous
entry of an odd read position is the high byte of the read register,
taken whenever the read register is loaded.

2.3 Serviceable position
------------------------

``dsk_have[9:0]`` is ``S_p`` plus the smallest fill of the counted tracks.
A track is counted when it is running and enabled, in dropout or not
(section 1.4). A fill of 512 and above counts as 0. ``dsk_have[10]`` is set
when no track is counted, and ``dsk_have[9:0]`` is then ``S_p`` alone. It is
registered at the pin and only grows between starts, so a value one cycle
old is safe.

3. Partition registers
======================

The partition's own logic besides the FIFOs is listed below. Every port
except clocks, resets, test ports and ``det_ready`` is driven by or drives a
flip-flop next to the pin.

=================== ========== ==========================================================================================================
Function            Clock      Content
=================== ========== ==========================================================================================================
input registers     clk_smp    ``smp_data``, ``loop_phase``, ``off_apply``
offset shadows      clk_qtr    ``off_data`` loaded in every cycle, feeding ``off_value``
configuration       clk_qtr    ``cfg_*`` registered once
loop error sum      clk_smp    pair sums of ``err``, then the 12-bit sum, two stages after the error register, with the mask that gated those errors
block results       clk_qtr    ``blk_err``, ``blk_drop`` and the ``blk_done`` toggles
status              clk_qtr    ``sts_lock``, ``sts_drop`` and the event pulses
deskew outputs      clk_half   ``dsk_mark``, ``dsk_have``, ``dsk_found``
=================== ========== ==========================================================================================================

The ``off_apply`` register is one flip-flop for the four tracks. Its
fan-out drives only each track's offset step register and offset enable,
through one gate each, so every phase accumulator takes the strobe from a
register of its own track, two ``clk_smp`` edges after the pin (Samburu-MTR
Track Data Path, section 4).

``blk_done[k]`` toggles on the ``clk_smp`` edge after each ``blk_end`` of
track ``k`` and is sampled on ``clk_qtr`` together with the held block error.
Each event (``sts_ovf``, ``sts_nomark``, ``sts_stuff_ovf``) is counted in its
own clock domain and the count is compared on ``clk_qtr``, so the output is
high for one ``clk_qtr`` cycle per event, and events closer together than one
``clk_qtr`` cycle give one pulse. ``scan_out`` is tied low until scan
insertion.

A track's active flag gates its error register at the next edge, so
``loop_act`` is the active mask delayed by three ``clk_smp`` edges and
``loop_err`` the error registers delayed by two. Both then describe the
same errors, and a track that enters dropout leaves the sum and the mask in
the same cycle.

4. Deskew control
=================

4.1 Ports
---------

``dsk_ctrl`` runs on ``clk_half``. Partition ``p`` is ``u_quad<p>``. Every
output is one flip-flop per partition so that it can be placed beside its
partition.

=========== ===== ===== ======================================================================
Port        Dir   Bits  Content
=========== ===== ===== ======================================================================
clk_half    in    1     half-rate clock
rst_half_n  in    1     domain reset
dsk_mark    in    160   due positions, partition ``p`` at bits ``40p + 39`` to ``40p``
dsk_found   in    16    found flags, partition ``p`` at bits ``4p + 3`` to ``4p``
dsk_aligned in    16    aligned flags, partition ``p`` at bits ``4p + 3`` to ``4p``
dsk_have    in    44    serviceable positions, partition ``p`` at bits ``11p + 10`` to ``11p``
trk_en      in    16    track enables (``clk_qtr``, register TRACK_EN)
trk_drop    in    16    dropout flags (``clk_qtr``, the partitions' ``sts_drop``)
trk_lock    in    16    sync lock flags (``clk_qtr``, the partitions' ``sts_lock``)
cfg_blk_len in    12    register BLK_LEN (``clk_qtr``)
dsk_start   out   4     start strobe, bit ``p``
dsk_pos     out   40    start position, partition ``p`` at bits ``10p + 9`` to ``10p``
dsk_cadence out   4     read cadence, bit ``p``
dsk_window  out   4     late window of the last start, bit ``p``
=========== ===== ===== ======================================================================

``dsk_mark``, ``dsk_found``, ``dsk_aligned``, ``cfg_blk_len`` and the ``trk_*`` inputs are registered on entry.
``dsk_have`` is used as it arrives from the partitions' output registers.

4.2 Start
---------

A round opens with the first found flag. The expected tracks are those
enabled and not in dropout that are locked or not aligned. While every
enabled track is in dropout, the tracks in dropout count as not in dropout
here and in the start rule below. No track is locked before its first mark.

The round's due is held in a register, and a candidate due in another. In
every cycle both are counted over the aligned found tracks, and the
candidate replaces the held due when more tracks agree with it; the held
due is kept on a tie. The next candidate is the due of the first aligned
found track of one partition, the partitions taken in a fixed rotation of
four cycles, or of the lowest partition with such a track while no aligned
found track agrees with the held due. The first aligned mark of a round is
therefore held two cycles after its found flag is registered. For a block
whose tracks are aligned every due is the same, so one track's mark of
another block, or a false mark, is outvoted within five cycles unless the
first aligned mark of every partition is wrong. Against the held due, an aligned expected
track is settled when its found mark is due no more than 8 symbols before
it, or when, without a found mark, its due (section 1.3) has passed it by
more than 16 symbols, because its mark of this block would have been written
already. A found mark due earlier belongs to an earlier block or is false,
and the round waits for the track's true mark, which replaces it. A track
that is not aligned is settled by its found flag. Once a due is held, it
is also settled when the round's age (below) reaches ``BLK_LEN / 2 - 192``
cycles, at most 240 (64 at ``BLK_LEN`` 512), or once an aligned track
without a found mark has passed the held due by twice that many symbols. An early
track's next mark comes at least ``(BLK_LEN + 96) / 2 - 240`` cycles after
the block's first mark, so it does not join the round, and a late track's
mark after the start is taken in the late window below.

The round's age counts the cycles from the round's first found flag. At
a close without a start it starts again, and once more at the first found
flag raised after that close, so that a flag left from a block without a
start, which can hold the round open until the next block's marks come,
does not shorten the wait or the late window of that block's start: both
count from that block's first mark.

Marks of one block come within 480 samples of each other, which is 240
``clk_half`` cycles. The round closes when every expected track is settled,
or 242 cycles after the held due was last set, or, while no aligned track is
found, when the round's age reaches 235. A partition takes the round's
first mark three cycles before the round opens in the spine and five cycles
before that mark is held, and a start reaches the partitions six cycles
after the close. A start at the time-out of a round without an aligned mark
therefore arrives 241 cycles after its first mark was taken, so a mark 480
samples after that one is taken before the start and a later mark is not.
The late window below ends in the same cycle. A mark of the next block,
which comes at least ``BLK_LEN + 96`` samples after the same track's mark,
then stays out of a round that waits for a missing first mark, unless that
track lies more than ``BLK_LEN - 388`` samples before the first mark of the
round.

A round with an aligned mark waits longer for an aligned track, whose mark
of another block is told apart by its due, and which is settled once its
writes have passed the held due. The longer limit serves a skew of 240
symbols either way below the top rate, where the marks of one block come
up to 480 symbols, or 480 / rate samples, apart. A track that is not
aligned is not waited for beyond ``BLK_LEN / 2 - 192`` cycles after the
round's age began, so its next block's mark can only reach a round that
closes late when the tracks lie further apart than that skew. At the close, a round with an aligned mark starts at the round's due
``P``, the held due, when at least one aligned found track agrees with it
and these tracks are at least half the number of enabled, aligned tracks not
in dropout. The
position sent is the held due of the cycle of the start, the one counted. A round without an aligned mark, such as the first, starts
only while no such track is aligned, and, when no partition counts a track,
only once every partition's ``dsk_have[9:0]`` equals ``S``, so that the
words owed from a stall have been read. ``P`` is then the due of the found
tracks that lies furthest ahead of the read count ``S``, with distances read
as signed. Otherwise no start is made and the round goes on, until enough
aligned marks agree or the flags expire, so that a lone late or false mark
never sets a start for the other tracks. After a start, found flags are
ignored for five cycles, until the partitions' cleared flags have come back.

The late window ``dsk_window`` opens at the partitions in the cycle in which
a start arrives. Its last cycle at the partitions is 241 cycles after the
mark that began the round's age was taken, aligned or not, so it closes
when the round's age would have passed 235. After a start at
the time-out of a round without an aligned mark the window is open in the
cycle of the start alone, and after a start later than its last cycle it
does not open. A mark found after that belongs to the next block.

The spread of the tracks bounds the round and the window as well. An
aligned track without a found mark reports the due of a mark written now
(section 1.3), so its due less the held due is the number of symbols by
which it lies before a mark of the round. The spine registers the largest
of these in each partition and takes the largest of the four a cycle
later. Once that reaches 480, a late or false mark taken then would move a
track so far ahead of its writes that, while the reads wait for it, the
earliest track would overflow, and no track within the skew lies that
late. A track that is not aligned is then settled, and the window does not
open or closes. During the window the due is that of the last start, when
it was a held due. A round whose earliest track has missed its mark
therefore ends as if that mark had been found.

4.3 Cadence
-----------

Reading begins six cycles after the first start decision, once the
partitions' serviceable positions reflect the start. From then on a cadence
is sent in every cycle in which at least one partition has ``dsk_have[10]``
low and, for every partition with ``dsk_have[10]`` low,
``dsk_have[9:0] - (S + 2)`` lies in 0 to 511, and ``S`` then advances by 2.
While no partition counts a track, no cadence is sent, so the words that
the partitions owe drain at one a cycle.
At a symbol rate equal to the sample rate and with every ready high, a
cadence leaves in every cycle and every partition transfers a word in every
``clk_half`` cycle, which is 16 samples per ``clk_smp`` cycle.

5. Latency
==========

Latencies are counted in edges of the clock named and were read from the RTL
in the model. The mark latency runs from the ``clk_smp`` cycle in which the
last track of a round presents ``sym_first`` to its FIFO.

=================================================== ================= ============
From                                                To                Cycles
=================================================== ================= ============
``sym_first`` of the last mark                      found flag        2 to 3 ``clk_smp``
found flag                                          ``dsk_start`` pin 4 ``clk_half``
``sym_first`` of the last mark                      ``dsk_start`` pin 10 to 11 ``clk_smp``
``dsk_start`` pin                                   new bases used    2 ``clk_half``
``dsk_cadence`` pin                                 ``det_valid``     4 ``clk_half``
fill change                                         ``dsk_cadence``   2 ``clk_half``
=================================================== ================= ============

A cadence whose word is not held back by a full output reaches ``det_valid``
in four ``clk_half`` cycles: pin register, SRAM read, read register and output
register.

Note that the new bases are used 14 or 15 ``clk_smp`` cycles after the last
mark's ``sym_first``, while at a symbol rate equal to the sample rate the
read count reaches the latest track's first data symbol about 12 cycles
after it. A start therefore usually arrives after ``S`` has passed ``P``.
This is harmless because no base moves at a start of aligned tracks. The
symbols that a recentre drops are given back at the drop (section 1.6), so
they do not change the due. Only a track that lies apart from the others by
a few symbols, after a slip, is moved late, and its mark then leaves a word
or more away from the others.

6. Stall budget
===============

At a symbol rate equal to the sample rate every cycle of ``det_ready`` low at
a partition leaves it one word behind the cadence for good, so each such
cycle adds 2 symbols to the fill of every one of its tracks. The budget is
the total number of ``clk_half`` cycles of ``det_ready`` low, in one burst or
scattered, before the fullest track overflows. It is derived below for a
skew of +-240 samples.

=============================================================== ==========
Quantity                                                        Symbols
=============================================================== ==========
SRAM depth, 256 entries of a pair                               512
largest fill before overflow                                    508
fill of the latest track in steady state (loop floor)           8
spread between the latest and the earliest track                480
stuff slack in use on the earliest track                        1
fill of the earliest track                                      489
left for stalls                                                 19
=============================================================== ==========

The budget is therefore 9 ``clk_half`` cycles of ``det_ready`` low at +-240
samples and a symbol rate equal to the sample rate. Eleven cycles always
overflow. The tenth overflows only when the earliest track holds one symbol
more, from stuff slack in use or from a fractional skew, and the model with
whole-sample skews and no stuff shows 10 cycles without overflow and overflow
at 11. The entries between 508 and 512 symbols keep the write of the next
edge away from the oldest entry still needed. The loop floor of 8 symbols is
the pair being read plus the data written during the three cycles of the
fill-to-cadence loop.

Below the top of the symbol-rate range the partition serves owed words in
cycles without a cadence, so a backlog drains. At a symbol rate of 0.9 of the
sample rate the spread is 432 symbols, a single burst may last 34 cycles, and
one owed word is repaid in about every ten ``clk_half`` cycles. An overflow
raises ``sts_ovf``, and the track is realigned at the next start with its
mark.

Note that the realignment needs the backlog to have drained. At a symbol
rate equal to the sample rate the backlog of one partition never drains, so
after 11 cycles the earliest track of that partition would need a fill of
489 + 2 * 11 = 511 symbols or more at every word. Each start with its mark
therefore realigns it and it overflows again in the next cycle, until the
symbol rate falls. Skipping the owed words would free the space, but the
partition's words would then no longer match the other partitions' words one
for one. When every track of every partition has overflowed, no cadence is
sent (section 4.3), so every partition reads its owed words at one a cycle
with ``det_ready`` high, no start is made before they are read (section 4.2),
and the next start with the marks realigns every track at any symbol rate. A
start that comes while some tracks still run leaves the backlog in place,
and at a symbol rate equal to the sample rate the tracks that overflowed
overflow again at each start, as for one partition.

7. Cases at the limits
======================

The rules for the cases below are given above. The directed cases that show
each one are listed with it.

=============================================== ============================================================================
Case                                            Rule and directed cases
=============================================== ============================================================================
a track misses its sync mark                    An aligned track keeps its base and raises ``sts_nomark``. A locked track is no longer waited for once its writes have passed the round's due, so its next mark cannot join the round. A track never aligned is positioned at its write count, raises ``sts_nomark`` and is aligned at the next start with its mark, which waits for it without lock, or, if its mark comes after that start, in the late window (section 1.2). A mark found after the start at that start's position sets no found flag, and at a block period of 1024 symbols the next block's mark comes after the late window. Cases: one locked track's mark corrupted in one block (its output stays aligned, NOMARK set, no jump), the earliest track's mark among them; the first mark of one track missing (NOMARK set, that track aligned from its next mark on); a track in dropout across its mark, whose mark is found after the start (no start moves a track); a missed mark at a period of 1024 symbols (NOMARK for that block alone); the first mark of the earliest track missing 109 and 124 samples before the next track, and a track enabled after its mark 112 and 124 samples before the others (its next mark stays out of the round and the late window, NOMARK at that start alone); the same with the round opened by the mark of another track that is not aligned, 57 samples before the first aligned mark (the window ends 241 cycles after that mark); the first mark missing on a track 273 and 283 samples after the others (it takes the next start, or joins in the late window, ahead of its writes, and never overflows).
a false mark or a mark of another block         The start position is the due that most aligned tracks share, and no start is made while fewer than half of them agree, so one track's mark never moves another track. The track keeps its base and raises ``sts_nomark``. A false mark of a track that is not aligned is taken only while the move leaves every track within the FIFO (section 4.2). Cases: a false mark 171 symbols into the data of a block whose mark was missed, and one 200 symbols before its end (no other track moved, NOMARK for that track alone); a false mark 408 symbols into the data of a track that is not aligned, while the earliest track, 215 samples before the others, misses its mark (the false mark is not taken, no track overflows).
every track must finish a block                 ``blk_done[k]`` toggles once per block end of track ``k``. Cases: a toggle per block on every enabled track; no toggle on a track without blocks; two block ends of one track in consecutive ``clk_qtr`` windows give two toggles.
backlog from a stall on the detector ports      Owed words are read in later cycles without a cadence. Cases: isolated one-cycle stalls on one port at a symbol rate of 0.9 (no overflow, equal word counts on every port at the end); a burst and scattered cycles of 9 in all at +-240 samples and rate 1.0 (no overflow); 11 cycles (overflow on the earliest tracks of that partition, realignment at the next mark once the backlog has drained below the top rate, section 6); a stall of 320 cycles on one port at a symbol rate of 0.9 (a start while that port owes words leaves its tracks behind their writes, so they overflow again, and they realign once the words have drained); a stall of 320 cycles on every port at a symbol rate of 0.9 (overflow on every track, then the drain and realignment for good at the next start, equal word counts on every port).
odd and even mark differences                   The base is kept in symbols. Cases: skews of 0, 1, 239, 240, 241, 479 and 480 samples over all four partitions (every lane carries the same symbol index).
=============================================== ============================================================================

One limit remains, because a mark carries no block number and a track that
is not aligned has no due of its own to compare. When such a track misses
its mark and lies more than ``BLK_LEN - 388`` samples before the first mark
of the round, its next mark can come inside the round or its late window and
is then taken as the mark of this block (section 4.2). Within the skew of
480 samples this needs a ``BLK_LEN`` below 868. The track is then aligned
one block off, its later marks are due where the others' are, and no later
start finds it off or raises ``sts_nomark`` for it (unit case blockoff).
While it stays so, a track that is not aligned and lies more than 480
samples before its marks overflows at every start that it takes. A track
that lies that much later than the others gives the same mark times, so no
rule on mark times alone can tell the two apart. An aligned track, whose due
is compared with the others', is never affected.

The round's age, which times the late window, counts from the round's
first found flag, or from the first flag raised after a close without a
start. A false mark that opens a round less than 480 samples before the
block's own marks, with no close between them, therefore gives the start
of that block a shorter window, or none. A late track that is not aligned
then raises ``sts_nomark`` at that start and takes a later one. No
directed case shows this. The spread rule of section 4.2 reads the spread
in symbols from the aligned tracks that have not found their marks, so
below the top rate it admits marks up to 480 symbols, which is 480 / rate
samples, after the earliest track.

An aligned track that slips by more than 8 symbols while it is in dropout
across its mark keeps the mark that it finds after the start, by the rule
of section 1.2. At block periods under 1,024 symbols that mark can still be
found at the next round, where a due a block before the held due reads as
later, so the track is settled by it and the round does not wait for its
mark. The track then raises ``sts_nomark`` at two starts, is moved back a
block at the second and overflows once, before its next late mark aligns
it. Only that track's data is affected.

8. Unit checks
==============

``tests/unit/deskew/run.sh`` builds the four partitions' deskew logic and
``dsk_ctrl`` with the kit's SRAM model and compares every ``clk_half`` cycle of
``det_data``, ``det_valid``, ``dsk_start``, ``dsk_pos``, ``dsk_cadence`` and
the overflow and no-mark events with the model. The model run also checks
that the lanes of aligned tracks carry equal symbol indices, that each pair
holds consecutive symbols, that the first word of every partition does so on
every aligned track, and that overflow appears only where expected. In the
cases with a missed, late or false mark and with a stall on every port, it
also checks which tracks raise NOMARK at each block's start, that every block
has exactly one start, that every lane is aligned and never zero from a given
start on, whatever the model's flags say, and that the owed words drain and
the word counts of the four ports end equal. The cases are listed below.

=========== ========================================================================================
Case        Content
=========== ========================================================================================
skew        rate 1.0, skews of 0 to 480 samples over all partitions, odd and even differences
prime       as skew, with the marks of five tracks at odd write counts, the three latest among them, so that the first start leaves tracks without data at odd read positions
rate90      rate 0.9, random skews, one-cycle stalls on one port every 20 cycles
nomark      rate 0.95, a missed mark of an aligned track, a missed first mark, a disabled track, a dropout, a one-symbol slip
stall0      rate 1.0, spread 480, a burst of ``det_ready`` low of the budget found by the model
stall1      the same burst one cycle longer, overflow expected
dropback    rate 0.95, the latest track in dropout while a backlog drains, every lane aligned and never zero
latemark    rate 1.0, the latest tracks without a mark in one block and in dropout across it in the next, their marks found in the cycles around and after the start, no start moves a track
recentre    rate 1.0, ``BLK_LEN`` 1024, spread 480, drops of one and two preamble symbols on 16 tracks over three blocks, the latest track among them
earlymiss   rate 1.0, ``BLK_LEN`` 512, the earliest track 140 to 480 samples ahead of the others and without its block-3 mark, NOMARK on it at that start alone, one start per block, every lane aligned and never zero
firstmiss   rate 1.0, ``BLK_LEN`` 1024, the latest track at 474 samples without its first mark and unlocked until its second, NOMARK on it alone at the first start, that track aligned from the second start on, no other track moved
firstdrop   as firstmiss with every mark present, the latest track in dropout across its first mark 20 samples after the others' marks, NOMARK on that track alone and at most at the first start
firstlate   as firstmiss with the others at 0 to 260 samples, so that track 5 lies 214 samples after them, the block-1 round waits for it and it takes that start far ahead of its writes while the reads wait
silentup    rate 1.0, ``BLK_LEN`` 512, four tracks in dropout without marks until cycle 6000 and ``det_ready`` low two cycles in three around the next two blocks' marks, their late marks found and those tracks aligned at a later start, no other track raising NOMARK or moved
falsefirst  as firstmiss with a false first-data flag on track 5 40 symbols after its missing first mark, taken at the first start, NOMARK at the block-1 start alone, the track realigned at the block-2 start
falsemark   rate 1.0, ``BLK_LEN`` 1024, skews within 200 samples, one track without its block-3 mark and with a false first-data flag 171 symbols later, NOMARK on it at that start alone, no other track moved, that track aligned from the block-4 start on
falselate   as falsemark, with the false flag 200 symbols before the end of the block's data
twofalse    rate 1.0, ``BLK_LEN`` 1024, the two earliest tracks, both in partition 0, without their block-3 marks and with false flags 20 and 40 symbols later, NOMARK on both at that start alone, no other track moved
twoslips    rate 1.0, ``BLK_LEN`` 512, two tracks of partition 0 slipping two and one symbols in one block, one start per block and both realigned
stallall    rate ramped from 1.0 to 0.9 over 9500 symbols, ``det_ready`` low on every port for 320 cycles, overflow on all 16 tracks, then after the drain and the next start no overflow, every lane aligned and never zero, equal word counts on every port
period1024  rate 1.0, ``BLK_LEN`` 928 (period 1024 symbols), a locked track without its block-3 mark, NOMARK on it at that start alone and its later marks found
alldrop     rate 1.0, ``BLK_LEN`` 1024, every track in dropout from after the block-2 start to after the block-5 marks with its marks unchanged, one start per block at whole periods from the first, no NOMARK, no track moved
latefirst   rate 1.0, ``BLK_LEN`` 1024, every track sending from reset with every block-0 mark but the latest track's passed, so the first round holds that mark alone until its time-out, NOMARK on the other 15 at that start, no overflow and every lane aligned from the block-1 start on
earlynext   rate 1.0, ``BLK_LEN`` 512, the earliest track 100 samples before the others and without its first mark, its block-1 mark kept out of the first round, NOMARK on it alone at the first start and that track aligned from the block-1 start on
latejoin    rate 1.0, ``BLK_LEN`` 512, the latest track at 456 samples without its first mark, its block-1 mark after the block-1 start, taken in the late window, NOMARK on it at most at the first two starts, no other track raising it
dropjoin    rate 1.0, ``BLK_LEN`` 512, one track in dropout throughout 116 samples after the others and one enabled during block 1 80 samples after them, both aligned in the late window, no other track raising NOMARK, no overflow
period1024b rate 1.0, ``BLK_LEN`` 928, a track enabled without any mark so that every round waits the longest for it, and the earliest track without its block-3 mark, NOMARK on that track at the block-3 start alone
nextnear    rate 1.0, ``BLK_LEN`` 512, the earliest track 109 samples before the next and without its first mark, its block-1 mark 499 samples after the round's first mark kept out of the first round and its late window, NOMARK on it alone at the first start, that track aligned from the block-1 start on
nextedge    as nextnear, 124 samples before the next track, its block-1 mark 484 samples after the round's first mark
windownear  rate 1.0, ``BLK_LEN`` 512, the earliest track 112 samples before the others and disabled until just after its block-2 mark, positioned at the block-2 start, its block-3 mark 496 samples after that round's first mark kept out of the late window, NOMARK on it at the block-2 start alone, aligned from the block-3 start on
windowedge  as windownear, 124 samples before the others, its block-3 mark 484 samples after the round's first mark
farlate     rate 1.0, ``BLK_LEN`` 1024, a track 283 samples after the latest other and without its first mark, taking the block-1 start about 275 symbols ahead of its writes, no overflow, NOMARK on it at the first start alone
farjoin     rate 1.0, ``BLK_LEN`` 512, a track 273 samples after the latest other and without its first mark, joining in the late window of the block-1 start about 265 symbols ahead of its writes, no overflow, NOMARK on it at most at the first two starts
blockoff    rate 1.0, ``BLK_LEN`` 512, the earliest track 150 samples before the others and without its first mark, its block-1 mark taken in the first round (the limit of section 7), that track aligned one block off, no NOMARK, no overflow
roundfar    rate 1.0, ``BLK_LEN`` 1024, tracks at 0 and 480 samples and a third without its first mark, so that the first round runs to its time-out and the mark 480 samples after its first is taken with the start, NOMARK on the third track alone
windowfar   rate 1.0, ``BLK_LEN`` 512, tracks at 0 and 480 samples, the latter without its first mark and so joining the block-1 start in the late window with its mark 480 samples after that round's first, NOMARK on it at most at the first two starts
windowheld  rate 1.0, ``BLK_LEN`` 512, tracks 8 and 9 disabled until just before track 8's block-2 mark and just after track 9's, track 9 121 samples before track 8 and the others 57 to 351 samples after it, so that track 8's mark opens the block-2 round and the held due is set 57 samples later, track 9's block-3 mark 487 samples after the round's first mark kept out of the late window, NOMARK on track 9 at the block-2 start alone, track 9 aligned from the block-3 start on and every aligned track at the others' tape index from the block-4 start on
stallahead  rate ramped from 1.0 to 0.9 over 9500 symbols, ``BLK_LEN`` 1024, skews within 80 samples either way, ``det_ready`` low on port 2 alone for 320 cycles, overflow expected, every aligned track at the others' tape index from the first start after port 2's owed words have drained
falseahead  rate 1.0, ``BLK_LEN`` 1024, track 8 215 samples before the others, which lie within 30 samples, track 3 without its marks of blocks 0 to 3 and with a false first-data flag 408 symbols into block 3's data, track 8 without its block-3 mark, NOMARK on track 3 at the starts of blocks 0 to 3 and on track 8 at the block-3 start alone, no overflow, every track but 3 aligned and never zero from the block-0 start on, track 3 from the block-4 start on
oldflag     rate 1.0, ``BLK_LEN`` 512, tracks 0, 6, 11 and 14 alone, track 14 437 samples after track 0, tracks 0, 6 and 11 without their block-2 marks, so that track 14's block-2 mark makes no start and its flag holds the round open until the block-3 marks come, track 14's block-3 mark taken in that start's late window, no overflow, every enabled track aligned and never zero from the block-0 start on and at the others' tape index from the block-4 start on
=========== ========================================================================================

In the case recentre, every dropped symbol must give exactly one word with a
repeated symbol, and every other word must be aligned. The same case without
the skip counts, which is the design without the drop record, gives several
hundred misaligned words. With a prime read that does not wait for data,
the case prime gives a first word whose earlier symbol is 0x00 on tracks 1,
7 and 9. With reads that go on without a track in dropout,
the case dropback gives zero lanes on the faded track. With the start
position taken as the furthest-ahead due of any found track and a cadence in
every cycle while no track is counted, the cases earlymiss, firstmiss,
firstdrop, firstlate, falsefirst, falsemark, falselate and period1024 give
wrong NOMARK events and moved or misaligned streams, and stallall leaves 291
owed words that never drain. Without the wait of a track ahead of its writes
(section 1.4) the case firstlate gives zero lanes on track 5, without the
realignment of a track found off twice the case falsefirst raises NOMARK for
track 5 at every later start, with the late marks of tracks that are not
aligned dropped the case silentup never aligns two of its four tracks, and
with the first aligned due of partition 0 as the only candidate the cases
twofalse and twoslips make no start for a block.

The cases nextnear, nextedge, windownear and windowedge fail on the
design whose round and late window ended 242 cycles after the round opened
in the spine or its held due was set: the early track takes a start with
its next block's mark and carries the data of the block after the others'
for good. With those limits lowered to 235 and 233 alone, nextedge and
windowedge still fail, because a track that missed the start took marks
one cycle after the late window had closed. farlate and farjoin fail on the design that marked a
track as ahead only up to 240 symbols, because the late track overflows at
every start that it takes. roundfar and windowfar hold the limits from
below: 234 cycles in place of 235 fail roundfar, and a late window that
closes two cycles earlier fails windowfar.

The cases windowheld, stallahead and falseahead fail on the design whose
late window ended 241 cycles after the mark that set the held due and
whose ahead rule took every fresh move with a fill of 512 and above as a
lead. In windowheld track 9 joins the block-2 start with its block-3 mark
and carries the data of the next block for good. In stallahead the start
after the stall takes tracks 8 to 11 as ahead while port 2 still owes
words, and at the end of the run port 2 still owes 481 words and has sent
481 fewer than the others. In
falseahead track 3 takes the block-3 start with its false flag about 400
symbols ahead of its writes, the reads wait for it and track 8 overflows.
The case oldflag fails on the design whose round's age started again at
a close without a start alone: the age of the block-3 start then counts
from the cycle in which track 14's old flag stops closing the round, 47
cycles before track 0's block-3 mark, the late window ends before track
14's block-3 mark, and track 14 takes the block-4 start with that mark, a
block off, and overflows at every start from there on, with zero lanes and
a tape index 416 symbols off the others'.

The check of the tape index in windowheld, stallahead, falseahead and oldflag
follows the read position of every aligned track back to the index of the
symbol written there, so it sees a track off by a multiple of 256 symbols,
which the lanes' bytes do not show.

The six cases from alldrop on fail on the design without the late window
and the rules of section 4.2 that go with it. There alldrop makes two or
three starts a block at the held due of the block before and moves tracks
0 and 2 by 96 symbols, latefirst leaves track 1 about 250 symbols behind
its writes so that five tracks overflow at every start, earlynext takes
track 12's block-1 mark into the first round so that tracks 3 and 11
overflow, latejoin and dropjoin take the late tracks' marks at the next
block's start, a block off, so that they overflow and other tracks raise
NOMARK, and period1024b raises NOMARK on track 10 after blocks 4 to 8.

``tests/unit/quad/run.sh`` builds ``mtr_quad`` with its real tracks and the
kit's SRAM model and checks the partition's own registers against the
tracks' outputs, which it reads inside the design, over 200000 ``clk_smp``
cycles. The stimulus carries marked blocks on four skewed tracks, stretches
of backward phase drift with per-track offsets (stuffs beyond the slack),
starts without cadence (no-mark events and overflows), random
``det_ready``, a track enable toggled and the dropout threshold changed. The
checks are listed below.

=========================== ===================================================================================
Check                       Rule
=========================== ===================================================================================
loop error sum              ``loop_err`` is the sum of the four error registers two edges earlier, ``loop_act`` the active mask three edges earlier
offset shadows              every track's ``off_value`` is ``off_data`` of the previous ``clk_qtr`` edge
configuration               every track's ``cfg_*`` input is the port value of the previous ``clk_qtr`` edge
block results               ``blk_done`` toggles once per ``blk_end``, one ``clk_qtr`` edge after the toggle flip-flop, with ``blk_err`` equal to the value frozen at that block end, ``blk_drop`` follows the hold flag
status                      ``sts_lock`` and ``sts_drop`` follow the tracks one ``clk_qtr`` edge late
events                      ``sts_stuff_ovf``, ``sts_ovf`` and ``sts_nomark`` are high in the ``clk_qtr`` cycle after each window between two ``clk_qtr`` edges that holds at least one event, and low otherwise
=========================== ===================================================================================
