.. ===========================================================================
.. design_review.rst
.. Findings of the plan reviews and their coverage
.. ===========================================================================

=====================================
Samburu-MTR Design Review Findings
=====================================

1. First review
===============

The plan was reviewed before design work for faults in ordinary operation, at
limits, errors and mode changes, and against its budgets. Each finding below
gives the failing case, its severity, the fix taken into the specification and
the test or run that covers it. A coverage entry that names a bench run refers
to a run of the top-level testbench (``tb/mtr_tb.sv``, described in the
verification plan, Samburu-MTR Top-Level Verification), and a run name such as
q5 refers to the run table in ``runs/``. Results are those of the bench on the
RTL of the README's commit.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One interpolator per track gives one interpolant per cycle. A track
       whose phase dithers around a sample boundary, or a tape 0.1 % fast,
       needs two interpolants in one cycle, so a symbol is lost or the FIFO
       overflows.
     - serious
     - The symbol rate never exceeds the sample rate over the specified
       range. The Farrow window holds NTAPS + 2 samples, and a transient stuff
       moves it back one sample. A stuff beyond the slack is flagged and
       counted.
     - bench runs ``workload`` (zero offset), ``rate_low`` (bottom of the
       range) and ``offset_limit`` (stuff burst beyond the slack): pass
   * - DR-2
     - A FIFO entry holds a pair. With marks on opposite halves of an entry,
       equal read pointers leave one track a sample late, so every odd mark
       difference fails.
     - serious
     - The read position is kept in symbols, with the previous entry held so
       that a pair can start on either half.
     - bench run ``skew`` (odd and even mark differences, 239 included):
       pass
   * - DR-3
     - No port carried mark positions or a common start, so each partition
       aligned to its own latest track and the partitions drifted apart.
     - serious
     - ``dsk_ctrl`` in the spine collects the 16 due positions, sets one common
       read start and sends one common cadence to all partitions through equal
       register depth.
     - bench runs ``skew`` (marks spread over all partitions) and ``dropout``
       (one track disabled): pass
   * - DR-4
     - At the largest spread only 11 to 14 entries remain, so a short stall of
       ``det_ready`` overwrites unread data, and at zero offset the backlog
       never drains.
     - serious
     - The specification derives the stall budget as a total count, states that
       the backlog drains only below the sample rate, flags overflow and
       realigns at the next mark.
     - bench run ``stall`` (budget spent in scattered cycles, one cycle
       more, and the realignment once the backlog drains below the top rate):
       pass
   * - DR-5
     - With only tracks 0 and 1 active the fit's denominator is 1, and a small
       error difference moves track 15's offset by 1.5 samples in one apply.
     - serious
     - The slope is updated only above a denominator threshold, else the offset
       alone is fitted with the slope held. Each offset step is clamped below
       one sample.
     - bench run ``dropout`` (active sets {0, 1} and {7, 8}): pass
   * - DR-6
     - A plain masked error sum lets the loop gain fall 16 times with 15 tracks
       in dropout, and damping drops from 0.7 to about 0.18.
     - serious
     - The sum is scaled by one over the active count from a 16-entry table,
       and the integrator holds when no track is active.
     - bench run ``dropout`` (12 and 15 tracks in dropout during a velocity
       ramp): pass
   * - DR-7
     - In shift mode the divided-clock muxes took ``clk_smp`` ahead of its
       matched delay, which skews every ``clk_smp`` register 0.5 ns late.
     - serious
     - The test input of each divided-clock mux takes the output of the
       matched delay.
     - flat clock script in both modes (``make flat-clocks``): ``clk_smp``
       skew 0.462 ns slow in ``shift`` on q10 and the top after its tree,
       estimated top parasitics; scan flush of all 20 chains: pass
       (``runs/own_checks.rst``, ``runs/scan_sim.rst``)
   * - DR-8
     - Spine leaf trees without a latency target clock a solver register about
       1.7 ns before the partition registers and break the crossing skew.
     - serious
     - Spine leaves are padded at their roots to the partition's pin-to-register
       latency, read per corner from its timing views.
     - flat timing and clock scripts at both corners (``make flat-timing
       flat-clocks``): spine taps padded to the partition latency, crossing
       skew -0.361 to 0.354 ns slow, hold -0.006 ns fast on q10 and the top
       after its tree, estimated top parasitics (``runs/own_checks.rst``)
   * - DR-9
     - Port buffers had no rows in the edge channels, so 196 west-edge ports
       would detour through a 25 um channel.
     - serious
     - Edge channels contain powered rows, and each port buffer is placed
       beside its pin by script.
     - top placement runs t2 to t5 (port buffers placed in the edge
       channels); the electrical check of the top's ``signoff run``
       (``runs/`` record of the routed top)
   * - DR-10
     - A Horner multiply-add needs 4.4 to 5.6 ns against a 4.3 ns stage.
     - serious
     - Each multiply-add takes two pipeline stages.
     - placed timing of ``mtr_quad`` at the slow corner: +0.130 ns in run
       q5, +0.026 ns after the clock tree in run q6
   * - DR-11
     - An asynchronous clear of the divider just after a phase-0 edge cuts a
       runt pulse onto every divided and forwarded clock.
     - minor
     - The divider is reset synchronously on ``clk_smp`` into the low state.
     - bench run ``resets`` (reset in every divider phase): pass; deliverable
       2 on the scan-inserted netlist, 30 resets, 21,336 divided edges
       aligned: pass (``runs/scan_sim.rst``)
   * - DR-12
     - The solve budget allowed two cycles for the last sample to reach the
       block accumulator against three to five for the listed pipeline.
     - minor
     - The row is derived from NTAPS and the RTL's stage count.
     - bench run ``latency`` (solve-and-update measured at the ports):
       27.4 of 30 cycles, pass
   * - DR-13
     - The divider's scan flip-flop and mux take 0.8 to 0.9 ns, not 0.5 ns.
     - minor
     - The clock budget uses 0.9 ns, 4.1 ns insertion delay in all.
     - flat clock script: latest register 3.748 ns slow against 5.1 ns on
       q10 and the top after its tree, estimated top parasitics
       (``runs/own_checks.rst``)

2. Second review
================

A second reading of the plan and the requirements raised the cases below.
Each held for the plan as written, and each is now settled in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A locked track 100 samples behind nominal loses its sync mark in a
       dropout. Its start taken from the skew model is 100 symbols out,
       because the TED measures error only to the nearest symbol.
     - serious
     - A track without a mark in a block keeps its running read position,
       which the previous alignment set, and is flagged. A track that has
       never been aligned is flagged as having no position.
     - bench run ``nomark``: pass
   * - SR-2
     - No block-end indication reached the solver, so with tracks 480 samples
       apart the fit combined errors of two blocks.
     - serious
     - Each track toggles ``blk_done`` when it freezes its block error and
       holds the frozen value until its next block end. The solver captures
       when every active track is done, or at a timeout, and counts its
       budget from the latest track's last sample.
     - bench run ``skew``: pass
   * - SR-3
     - An offset step of 0.98 sample and a common-phase step of 0.08 in one
       cycle cross two sample boundaries, but the accumulator makes one skip.
     - serious
     - The offset step is clamped so that its magnitude plus the largest
       common-phase step per sample cycle (0.25 sample) stays below one
       sample, in both directions.
     - bench run ``offset_limit`` and the phase accumulator unit check:
       pass
   * - SR-4
     - A stall on one detector port leaves that partition a pair behind, and
       the common cadence never lets it catch up, so isolated stalls add up
       to an overflow.
     - serious
     - Each partition counts the cadences that it could not serve and serves
       them in later cycles, with or without a cadence.
     - bench run ``rate_low`` (isolated stalls on one port at symbol rate
       0.90): pass
   * - SR-5
     - At the top symbol rate no skip ever restores the stuff slack, so a third
       negative offset step loses a symbol.
     - serious
     - At each block end the window is returned to its newest position while
       the track is in its preamble. The deskew FIFO records the symbols that
       the move drops and repeats one preamble symbol in their place, so that
       no start has to move the track.
     - bench run ``offset_limit`` and the deskew unit case ``recentre``: pass

3. Clock gating review
======================

The clock gating plan of release 1.1 (Samburu-MTR Clock Gating) changes the
clock architecture, so it was reviewed before its RTL was committed, apart
from its writing and with only the requirements and the plan as input. The
review worked the enables through reset assertion and release, the reset
of one domain alone, the switch into and out of scan shift and capture,
the divided clocks and their crossings, setup and hold at the gates, the
equivalence of each gated group with its load-enable register, the divider
release edge by edge and the cell and area budget. These held, and
the findings below did not.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CG-1
     - A gate drives 10 to 17 flip-flops, so with the gate taken as an
       ordinary sink its registers sit behind the gate and a leaf stage,
       about 0.5 ns after the ungated registers at slow. ``offset`` then
       captures the ``clk_qtr`` shadows with 0.6 ns of skew, over the
       0.5 ns crossing target.
     - serious
     - The tree builder counts the latency below each gate as the insertion
       delay of its clock pin and balances the gated branches with the
       rest. The plan now states the measured lag, and the partition's clock
       check measures it after every tree.
     - run q11 after its tree: gated registers 1.78 to 1.81 ns against
       1.76 to 1.98 ns for the rest of ``clk_smp`` (slow), so no gated
       register lies outside the ungated spread
   * - CG-2
     - The plan gave no power figure. Its gates take about 1.8 mW of a
       partition's 92.5 mW, an eighth of the saving that release 1.1 needs.
     - serious
     - The power document gives the budget by class and unit of release
       1.0 and the expected saving of each measure. The clock tree of the
       partition is the main measure, and gating the second.
     - sign-off power of the partition and top trials
   * - CG-3
     - The clear of ``u_sync_div`` was not stated. With the clear of the
       other synchronizers, ``div_run`` would fall between two edges and the
       divider could go metastable and cut a runt pulse.
     - minor
     - ``u_sync_div`` has no clear, like ``u_sync_run``, and ``test_mode``
       holds ``div_run`` high at its output. Both stated in the spine
       control units document, sections 1.1, 2.1 and 2.5.
     - spine unit check ``clk_rst_tb`` and bench run ``resets``
   * - CG-4
     - The two flip-flops of ``u_sync_div`` sit on the port net ahead of the
       muxes, about 2.7 ns before the spine taps. Counted as ``clk_smp``
       sinks they read as 2.7 ns of domain skew, and their scan hop needs
       hold delay.
     - minor
     - Both are part of the clock source with the divider flip-flops, and
       the flat clock check leaves them out by that rule. The scan stitch
       places them beside the divider, so one hop carries the hold delay.
     - flat clock check and scan flush on the top trial

The spine's offset gates (Samburu-MTR Clock Gating, sections 2.2 and 5)
were added to the plan after the partition's gates were built, and the
addition was reviewed in the same way, with the requirements, the plan, the
changed RTL and the changed tree scripts as input. The review worked every
value of the solver's step count against the old group write, the first
solve after reset, a solve with too few tracks and a held solve, scan
capture and shift, reset assertion with the clock high and low, the
release at a ``clk_qtr`` edge, the enable timing at a gate on the trunk
column, the Tcl that takes each gate as a tap, and the cell count (about 20
cells more in a generic synthesis of both modules). These held, and the
findings below did not.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CG-5
     - ``offset_q`` now takes ``off_data`` with no enable mux, and both
       groups hang on separately padded gate trees, so a padding error of
       0.1 ns can put hold delay on up to 256 inputs.
     - risk
     - The hold cells on ``u_regs.offset_q`` are counted after the tree and
       in the final layout.
     - top run record of release 1.1 and sign-off hold
   * - CG-6
     - Padding only adds delay. A gate's clock-to-output (0.29 to 0.36 ns
       at slow) is longer than a tap buffer's, so a gate can end late of
       its target, and the padding step only logs that.
     - risk
     - The flat clock check measures every gated register against its
       domain at both corners, and the run record gives each gate's
       padded latency.
     - flat clock check on the release 1.1 top
   * - CG-7
     - The enable timing of section 4 described the partition's gates
       only.
     - remark
     - Section 4 now gives the spine's enables and their margins.
     - the plan
   * - CG-8
     - A gate that is not a load of a clock root net would fall among the
       spine registers and hang on a tap's tree without a message.
     - remark
     - The trunk script stops with an error unless every clock gate of
       the spine is taken as a tap.
     - the trunk script, on every top build
   * - CG-9
     - Several spine groups with a load enable were neither gated nor
       listed, about 0.5 mW together at release 1.0 figures.
     - remark
     - Section 2.3 lists them with the reason for leaving them ungated.
     - the plan

4. Deskew control review
========================

The start rules of the deskew control (Samburu-MTR Deskew and Partition
Logic, sections 1.2 to 1.6 and 4) were changed after three faults were
found at the detector and register ports with input that the documents
allow: one track's missed, late or false mark moved every other track, a
stall on every detector port never recovered, and at a block period of
1,024 symbols one missed mark dropped every later mark of that track. The
changed rules were then reviewed apart from their writing, with the
requirements, the specification and the bit-exact model as input. The
review worked skews up to 240 samples either way, BLK_LEN from 512, rates
0.90 to 1.00, missed, late and false marks on one and two tracks, dropout,
track enables, stalls on some and all ports, and the arithmetic of every
window and tolerance of the rules against the block periods. The
findings, those that led to the change among them, are below. DK-11 to DK-15
were found later at the same ports, with input that the documents allow,
and were not part of that review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DK-1
     - The earliest track misses its block-3 mark at BLK_LEN 512, 140 to
       480 samples ahead of the others. The round waits for it and takes
       its block-4 mark, whose due is the furthest ahead, so every other
       track is moved back by 416 symbols and overflows.
     - serious
     - An aligned track is no longer waited for once its writes have
       passed the round's due, and the start position is the due that most
       aligned tracks share.
     - deskew unit case earlymiss
   * - DK-2
     - A track's first mark is missing, and its late mark of the next
       block opens a round of its own, whose start raises NOMARK on every
       track and moves the others by 261 symbols.
     - serious
     - A round whose aligned marks fewer than half of the aligned tracks
       agree with makes no start. A track that is not aligned is waited for
       without lock.
     - deskew unit cases firstmiss, firstdrop, firstlate, silentup
   * - DK-3
     - A false mark in the data of a block whose mark was missed joins the
       round and moves the 15 other tracks back by 171 symbols, with no
       status.
     - serious
     - As DK-1. An aligned track takes a start only with a mark due within
       8 symbols of it, and is realigned at a second start that finds it
       off.
     - deskew unit cases falsemark, falselate, falsefirst
   * - DK-4
     - After a stall of 320 cycles on every port, no track is counted, a
       cadence goes out in every cycle and the owed words never drain, so
       every start realigns the tracks into a new overflow.
     - serious
     - No cadence while no partition counts a track, and no start before
       every partition has read the words it owes.
     - deskew unit case stallall
   * - DK-5
     - At BLK_LEN 928 the next block's mark of a track that missed a start
       is due at that start's position and is dropped as in line, so
       NOMARK is raised at every later start.
     - serious
          - The check of marks after a missed start is open only in the late
       window, which closes 241 cycles after the partition took the round's
       first mark, however long the round waited.
     - deskew unit cases period1024, period1024b
   * - DK-6
     - Two candidates in the vote miss the majority when the first two
       aligned marks are both wrong (two slips, or two false marks in one
       partition), so no start is made for that block.
     - serious
     - The first aligned due of each partition is a candidate.
     - deskew unit cases twoslips, twofalse
   * - DK-7
     - Waiting for a track that is not aligned until the round's time-out
       lets an early track's next-block mark join the round at block
       periods under 992 symbols, one block off.
     - serious
     - The wait ends BLK_LEN / 2 - 192 cycles, at most 240, after the
       round's first aligned mark, and a track not waited for takes the
       start in the late window. A round without an aligned mark reaches
       the partitions at its time-out 241 cycles after its first mark was
       taken there, and every late window ends then (DK-11). A track that is
       not aligned, misses its mark and lies more than BLK_LEN - 388 samples
       before the round's first mark cannot be told from a late track, and
       this is stated in section 7 of the specification.
     - deskew unit cases silentup, earlynext, latejoin, and blockoff for the
       stated case
   * - DK-8
     - A false mark on a track that is not aligned leaves it far ahead of
       its writes, and the reads wait long enough for healthy tracks to
       overflow.
     - serious
          - A track that is not aligned is no longer waited for, and the late
       window closes, once an aligned track without a mark has passed the
       round's due by 480 symbols, because a mark taken later would hold the
       reads until that track overflows. The ahead state covers the lead of
       a true mark 480 samples late (DK-12) and no more than the spread of
       the tracks leaves room for.
          - deskew unit cases firstlate (the state itself) and falseahead, deskew
       bench run falseahead
   * - DK-9
     - A stall on every port at rate 1.00 with a start while words are
       still owed leaves the realigned tracks with that backlog for good.
     - serious
     - As DK-4, the start waits for the owed words.
     - stated in section 6 of the specification for a start while some
       tracks still run
   * - DK-10
     - At a block period of exactly 1,024 symbols, a round held by a silent
       track that is not aligned can start so late that the late window
       covers another track's next mark.
     - minor
          - The late window closes 241 cycles after the round's first mark was
       taken, whatever the wait for a silent track.
     - deskew unit case period1024b
   * - DK-11
     - The time-out and the late window were counted from the spine's view
       of the round, and a track's missed flag outlasted the window by a
       cycle, so marks were joined up to about 249 cycles after the round's
       first mark. At BLK_LEN 512 a track 109 to 124 samples before the
       others, without its first mark or enabled after it, took the next
       block's mark and carried the data of the block after the others'
       for good.
     - serious
          - A round without an aligned mark times out 235 cycles after it
       opened, and every late window ends 235 cycles after the opening, so
       that neither admits a mark later than 241 cycles after the first was
       taken (DK-13). A missed flag
       admits a mark only while the window is open. A round with an
       aligned mark still times out 242 cycles after its held due, for an
       aligned track's late mark below the top rate.
     - deskew unit cases nextnear, nextedge, windownear, windowedge, and
       roundfar and windowfar for the lower bound
   * - DK-12
     - A track that is not aligned and lies more than 240 samples after
       every aligned track was moved more than 240 symbols ahead of its
       writes and overflowed at every start that it took. At BLK_LEN 1024
       a track 283 samples late gave zero lanes for good.
     - serious
          - A fresh mark that leaves the track up to 511 symbols ahead of its
       writes at the spine's read count marks it as ahead, which covers a
       track 480 samples after the latest aligned one (DK-14).
     - deskew unit cases farlate, farjoin
   * - DK-13
     - The late window ended 241 cycles after the mark that set the held
       due, not after the round's first mark. When a track that is not
       aligned opened the round, a mark up to that much later was joined.
       At BLK_LEN 512, with the held due set 57 samples after the first
       mark, a track enabled 121 samples before the round's first mark
       joined with its next block's mark and carried the data of the block
       after the others' for good.
     - serious
     - The window and the wait for a track that is not aligned count from
       the round's first found flag.
     - deskew unit case windowheld, deskew bench run windowheld
   * - DK-14
     - After a stall on one port beyond the budget, a start while that
       port still owed words left its tracks about 600 symbols behind their
       writes, and the fill read as a lead, so they were held as ahead.
       They then carried the tape symbols 1,024 places after the others'
       for good, with no status.
     - serious
     - The lead of a moved track is judged at the spine's read count, which
       runs ahead of the partition's by its owed words, so a track behind
       its writes overflows.
     - deskew unit case stallahead, deskew bench run stallahead
   * - DK-15
     - The round's age started again at a close without a start and then
       counted from the cycle in which the round stopped closing, which a
       flag left from a block without a start can set before the next
       block's marks. At BLK_LEN 512, after a block in which three of four
       aligned tracks missed their marks, the late window of the next start
       ended 47 cycles early, before the mark of a track 437 samples after
       that block's first mark, and that track, with intact marks, took the
       following start a block off and overflowed at every start from there
       on.
     - serious
     - At a close without a start the age starts again, and once more at
       the first found flag raised after that close, so the wait for a track
       that is not aligned and the late window count from the first mark of
       the block that starts.
     - deskew unit case oldflag, deskew bench run oldflag
