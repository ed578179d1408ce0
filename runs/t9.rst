.. ===========================================================================
.. t9.rst
.. Top trials of release 1.1 on partition run q14
.. ===========================================================================

Runs t9a to t9f: spine power measures and the ECO
=================================================

Runs t9a to t9d built ``mtr_top`` on the views of partition run q14, each
from a commit of its own in a scratch checkout, with eight flow jobs (t9b
with seven). They carry the second attempt at the block's power goal of
334.9 mW, for which run t8 was estimated 1.5 mW short. Sign-off's power,
slack and electrical checks were run on the base layouts of t9b and t9c.

======= ======== ==================================================== ==================================
Run     Commit   Change against run t8                                Reached
======= ======== ==================================================== ==================================
t9a     5980353  trunk buffers ``sg13g2_buf_8`` for ``sg13g2_buf_16`` global routing, then stopped
t9b     48e7e51  t9a with the five spine offset gates                 base layout, then stopped
t9c     2e8f8df  t9b with hold repaired in the ECO's fast session     base layout and ECO
                 only
t9d     d98d8b9  t9c with each spine gate on the feed of its band     base layout and ECO
t9e     b6c91f7  the ECO of b6c91f7 on the base layout of t9d         ECO
t9f     9f303c9  the ECO of 9f303c9 on the base layout of t9d         ECO
======= ======== ==================================================== ==================================

Run t9a was stopped at global routing, because t9b carried its trunk too.

Spine offset gates
------------------

Run t9b stopped twice before its base layout. The scan stitch failed on the
first gate, whose test enable the placer had buffered::

   [ERROR FLW-0983] u_regs.u_cg_offset.u_cell is on no chain

The stitch now traces a gate's test enable back to ``scan_en`` through
buffers. The tree builder then could not find the gates' output nets by
their bracketed names (CTS-0056), and the trunk script renames them
``clk_qtr_gated_0`` to ``_4``. Each gate was padded like a tap, to the
partition's ``clk_qtr`` latency at both corners::

   [INFO FLW-0992] u_regs.u_cg_offset.u_cell: partition latency 3.349 / 2.079 ns, 256 registers at 2.454 / 1.672 ns (slow / fast)
   [INFO FLW-0994] u_regs.u_cg_offset.u_cell: 3 padding cells, 3.393 / 2.078 ns against 3.349 / 2.079 ns
   [INFO FLW-0994] u_solver.g_group\[0\].u_cg_offset.u_cell: 2 padding cells, 3.484 / 2.134 ns against 3.349 / 2.079 ns

Every gate's registers came out between 0.03 ns early and 0.14 ns late of
the target at slow, inside the spread of the taps (3.34 to 3.39 ns). Each
gate had its own trunk chain from the centre buffer of ``clk_qtr``, which
sign-off's electrical check then failed on every corner::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_qtr_centre_buffer/X 12 (at most 8)

Run t9d hangs each gate on the feed of the band nearest its registers,
which leaves the centre buffer with seven loads as in release 1.0.

Hold repair
-----------

With both corners loaded, the flow's repair at the tree and at global route
sees the divided clocks with the slow corner's latency up to the divider at
the fast corner too. In run t8 it placed 1,228 hold delay cells in the
spine. Timed by sign-off's fast extraction with one corner loaded, 1,079 of
them lay on paths with more than 0.5 ns of hold slack and 647 on paths with
more than 1.0 ns, among them every ``u_vloop`` path from ``err_in`` and
``err_prev`` into the ``clk_half`` register ``pair``. Run t9c repairs setup
alone in the flow and leaves hold to the fast session of the ECO, which
reads sign-off's fast extraction with that corner alone.

================================== =========== =========== ===========
Base layout                        t8          t9b         t9c
================================== =========== =========== ===========
hold delay cells                   1,228       1,521       0
setup, slow func                   -0.679 ns   -0.126 ns   -0.149 ns
hold, fast func                    -0.011 ns   -0.036 ns   -1.127 ns
hold endpoints missed, fast func   3           4           21
spine power                        23.58 mW    21.31 mW    20.42 mW
================================== =========== =========== ===========

The worst hold miss of t9c is the scan hop from ``u_sync_div`` on the port
net into ``u_sync_rst`` on a spine tap, about 2.7 ns apart in clock
latency at slow::

   fail hold/func/slow_1p08V_125C: -2.6241 ns (at least 0), u_clk_ctrl.u_sync_div.data_sync_q1$_DFF_P_/Q to u_rst_ctrl.u_sync_rst.rst_sync_q1$_DFF_PN0_/SCD

Power
-----

Sign-off's power check on the base layouts counted the spine alone, with
the note that the partition's power is only what its Liberty view states,
so the block is estimated as the spine plus four times run q14 (78.19 mW).

================== ========== ========== ==========
Class              t8         t9b        t9c
================== ========== ========== ==========
flip-flops         9.28 mW    8.61 mW    8.64 mW
clock tree         7.78 mW    6.27 mW    6.27 mW
data buffers       4.58 mW    4.43 mW    3.48 mW
logic              1.39 mW    1.45 mW    1.46 mW
port buffers       0.56 mW    0.57 mW    0.57 mW
spine              23.58 mW   21.31 mW   20.42 mW
block (estimate)   336.36 mW  334.09 mW  333.20 mW
================== ========== ========== ==========

The trunk of t9c drew 1.31 mW against 2.04 mW, and the tree builder's
buffers 4.60 mW against 5.45 mW.

ECO and sign-off of t9c
-----------------------

Run t9c went through the three ECO rounds (2 h 26 min from its floorplan,
eight jobs). The first round repaired slew, capacitance and setup with 108
new or resized cells on 215 nets, the second sized 6 cells, and the fast
round placed 32 hold buffers for 83 endpoints, against 1,228 hold cells that
the flow had placed in run t8::

   [INFO RSZ-0046] Found 83 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 32 hold buffers.

Sign-off was then run with every check on the ECO layout, with the
partition's full run of q14 beside it. Every layout, timing and power
check passed, and slack held at both corners in both modes::

   PASS  slack        36 of 36 items passed, 331 s
   PASS  drc          3 of 3 items passed, 1062 s
   PASS  lvs          10 of 10 items passed, 468 s
   FAIL  electrical   13 of 19 items passed, 331 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_qtr_centre_buffer/X 12 (at most 8)
   figures: ... power_mw=333.28 ... setup_slack_ns=0.039273 hold_slack_ns=0.021635

The block draws 333.28 mW against its goal of 334.9 mW, so the goal is met
on a layout that sign-off reads, and the top's row left the open-items list.
The failures besides the fanout were those of the comparison checks. Levels
failed because the partition's run said FAIL on its own open-items list and
record, goals because the top's power row was still listed, and record
because the recorded figures were those of release 1.0 (cell area 399,244
against 426,027 um2, power 333.28 against 394.06 mW).

Scan flush
----------

The scan flush of the t9c netlists passed on the partition and failed on
the top, on chain 1 of each partition and spine chain 17, with no marker
found. A probe of the same netlist showed every flip-flop of chain 17 holding
the bit shifted in 1,060 cycles before, and the markers at the outputs
without their first bit. Each failing chain begins on a gated flip-flop. In
the simulation the matched delay of ``u_clk_ctrl`` drives no clock until its
first input edge, so the first clock edge reached the tree from an unknown
level, and a gate whose latch had not yet seen the clock low passed no edge.
The flush bench now starts its stream after two clock cycles in shift. With
that bench the partition's flush passes and its copy with a broken chain
still fails (``SCAN FAIL chain 2``).

Deliverable 2 on the t9c netlists passed in Verilator::

   summary: 5476 clk_smp cycles, 30 resets, 20837 divided edges, 2 applies, 2 of them in all 16 tracks
   D2 PASS divided edges aligned after every reset, every apply on one clk_smp edge in all tracks

Run t9d
-------

Run t9d repeated t9c from its placement with each spine gate on the feed of
its band, and went through the three ECO rounds (2 h 3 min from the
floorplan). Each gate's registers came out within 0.04 ns of the target
at slow. Sign-off was run with every check on its ECO layout. The fanout
miss is gone and the block draws 333.18 mW, but the ECO left two misses
that it had repaired in t9c::

   fail setup/func/slow_1p08V_125C: -0.12782 ns (at least 0), u_vloop.step[1]$_DFF_PN0_/Q to u_vloop.loop_phase[31]$_DFF_PN0_/D; 2 of 5439 endpoints miss, by 0.132 ns in all
   fail slew/func/slow_1p08V_125C: 6 pins over; worst _37818_/A 2.709 ns (at most 2.507), _37819_/B 2.709 ns (at most 2.507)

The setup path crosses from the ``clk_half`` register ``step`` on a six-level
leaf tree (4.16 ns at slow) to the ``clk_smp`` register ``loop_phase``
(3.50 ns). The sizing round read -0.25 ns on the extraction and +0.21 ns
on its own estimate after the edits, and sign-off then read -0.128 ns. The
slew miss is an ``sg13g2_o21ai_1`` on five loads that the first round,
which repairs on the global-route estimate, did not see. Its base layout
had shown the same net at 2.59 ns in t9c, where the first round repaired
it. A fourth round on the ECO layout, repairing slew on its extraction,
stopped before any edit::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_39310_/Y' and net '_03971_' at grid (1537200, 1803600): found route to 1 pins, expected 2

The ECO therefore does not yet close a top whose misses differ from those
of t9c. Hold held at +0.044 ns, DRC, LVS, IR drop, gate-level simulation,
equivalence, clocks and power passed, and the power goal passed.
Levels failed on the partition run's verdict and record on the release 1.0
figures, as in t9c.

============================ ============ ============ ============
Figure                       t7           t9c          t9d
============================ ============ ============ ============
block power                  394.06 mW    333.28 mW    333.18 mW
setup, slow func             +0.073 ns    +0.039 ns    -0.128 ns
hold                         +0.056 ns    +0.022 ns    +0.044 ns
electrical                   pass         fanout 12    slew 2.709 ns
cell area                    426,027 um2  399,244 um2  399,264 um2
hold delay cells             1,290        32           91
============================ ============ ============ ============

Flat timing of t9c
------------------

``make flat-timing`` was run on the t9c top with the partition of q14, each
level read at sign-off's extraction of that corner from the two sign-off
runs above. Setup held at both corners, and hold missed by 6 ps in
``func`` at fast on one scan hop inside ``u_quad1``::

   FLAT TIMING: func slow setup worst slack 0.044 ns
   FLAT TIMING: func slow hold worst slack 0.059 ns
   FLAT TIMING: func fast hold worst slack -0.006 ns
   FLAT TIMING: shift fast hold worst slack 0.016 ns
   hold  clk_smp  clk_qtr  -0.0059  u_quad1/g_track[3].u_track.u_sync_det/since[6]$_DFFE_PN0P_/Q  u_quad1/blk_len_q[9]$_DFF_PN0_/SCD

The hop runs from ``clk_smp`` to ``clk_qtr`` inside the partition, whose
own sign-off gives every hold path at least +0.033 ns, so the top's clocks
at the pins of ``u_quad1`` take about 0.04 ns from it. The arrival of each
clock at those pins was not read for this record. The flat check times
scan hops in ``func`` as well, where sign-off holds ``scan_en`` low, and in
``shift`` the same hop holds by +0.016 ns. The miss stands as a failure of
the flat check.

``make flat-clocks`` on the same layouts passed in both modes at both
corners. At slow in ``func`` the mean insertion was 3.93, 3.95 and 3.99 ns
(``clk_smp``, ``clk_half``, ``clk_qtr``, at most 4.19 ns against 5.1 ns),
the skew within each domain 0.369, 0.306 and 0.503 ns against 0.6 ns, and
the crossing skew -0.305 to +0.287 ns against 0.5 ns, so the gated spine
registers stay within their domain's targets::

   func   slow   clk_qtr      2191   3.988   3.688   4.191   0.503      -
   func   slow   clk_qtr>clk_half           835  -0.305   0.120
   FLAT CLOCKS: pass in func at slow

Run t9e
-------

Run t9e is the ECO of commit b6c91f7 on the base layout of t9d, whose flow
that commit leaves as it was, run with eight jobs in the t9d checkout with
the ECO script and flow makefile of b6c91f7. Probes on the t9d databases
had found the causes of its two misses:

* Pin swaps. ``repair_timing`` swaps the inputs of a gate, and the net is
  then estimated anew without its route. On the t9d base layout the
  ``step[1]`` net of the velocity loop (an ``sg13g2_buf_16`` on six loads)
  read 154 fF after a swap against 223 fF on its global route and 279 fF
  extracted, and the 0.3 ns that the swap seemed to gain were not there.
  Both slow rounds of t9d had closed on such gains (+0.05 and +0.21 ns on
  their estimates). With the pin swaps left out, the same repair on the
  same layout stopped at -0.115 ns (global-route estimate) and the sizing
  alone at -0.193 ns (extraction).
* Tap padding. The ``clk_half_tap_1`` registers, under the deepest leaf
  tree of the spine, arrived at 4.19 ns on the mean at slow against 4.03 to
  4.12 ns for the other ``clk_half`` taps and 3.88 ns for ``clk_smp_tap_1``,
  so the ``step`` registers launched 0.3 ns late into ``clk_smp``.
* Slew. Extracted nets over 50 fF carry a median 1.27 times (one in ten
  1.49 times) the wire capacitance of the global-route estimate; the
  ``sg13g2_o21ai_1`` net read 116 fF on the estimate and 165 fF extracted,
  and the first round's 20 % slew margin let it through.

Commit bc23dbd took the pin swaps out of both slow rounds, set the first
round's slew margin to 40 % and let a tap whose launched paths miss 0.1 ns
give back padding on the extraction. Its tap search queried paths with
``-from`` and ``-to``, one filtered search per trial, and the sizing round
had not ended its first tap after half an hour; it was stopped, and
commit b6c91f7 reads pin slacks instead (the same swaps in seconds on a
copy of the database) and trims only after the sizing. The rounds of t9e:

======= ========================================================= =========================
Round   Edits                                                     Slack on the extraction
                                                                  before the round
======= ========================================================= =========================
slow    116 buffers in 112 nets and 16 resized (design repair,    -0.17 ns (base layout)
        42 slew violations at the 40 % margin), then 7 buffers
        and 1 resized for setup; 263 nets routed again
slow    12 resized for setup, then the tap pad                    -0.12 ns
        ``clk_half_tap_1_buffer_pad_126`` from
        ``sg13g2_dlygate4sd3_1`` to ``sg13g2_dlygate4sd2_1``
        (launched setup -0.120 to +0.189 ns, captured 1.234 to
        0.954 ns); 36 nets routed again
fast    102 hold buffers; 209 nets routed again                   hold -1.06 ns (the
                                                                  session's own reading)
======= ========================================================= =========================

Sign-off with every check on the ECO layout, from the t9d checkout (so the
lock was not compared)::

   pass setup/func/slow_1p08V_125C: 0.18069 ns (at least 0), u_vloop.step[1]$_DFF_PN0_/Q to u_vloop.loop_phase[31]$_DFF_PN0_/D
   pass hold/func/fast_1p32V_m40C: 0.050079 ns (at least 0)
   pass slew/func/slow_1p08V_125C: 0 pins over; worst _39086_/A1 2.141 ns (at most 2.507)
   pass goals: power_mw 333.18 (at most 334.9)

Slack, electrical, DRC, LVS, IR drop, antenna, routing, gate-level
simulation, equivalence, clocks, power and goals pass. Mutants stay open at
25 of 30 (listed in ``tb/pending``), levels failed on the q14 report of that
checkout, which predates the pending list's last change, and record on the
release 1.0 figures (cell area 399,714 against 426,027 um2, power, wire
length, excepted endpoints).

Flat timing of t9e
~~~~~~~~~~~~~~~~~~

``make flat-timing`` with partition q14, each corner at sign-off's
extraction of both levels, missed hold::

   FLAT TIMING: func slow setup worst slack 0.134 ns
   FLAT TIMING: func slow hold worst slack -0.051 ns
   FLAT TIMING: func fast hold worst slack -0.058 ns
   FLAT TIMING: shift fast hold worst slack -0.012 ns
   FLAT TIMING: shift slow hold worst slack 0.066 ns

A probe on the same inputs took the worst hold slack of every pair of
launch and capture place and clock. Only the partitions' scan hops from
``clk_smp`` into a ``clk_qtr`` or ``clk_half`` register miss, on the same
two flip-flops in every partition (``blk_len_q[9]`` and
``g_track[2].u_fifo/mark_pos[0]``, on their scan inputs):

================================ ============ ============
Hold inside a partition          func, fast   func, slow
================================ ============ ============
``clk_smp`` to ``clk_qtr``       -0.058 ns    -0.051 ns
``clk_smp`` to ``clk_half``      -0.019 ns    -0.039 ns
``clk_half`` to ``clk_smp``      +0.137 ns    over 0.3 ns
``clk_qtr`` to ``clk_smp``       +0.219 ns    over 0.3 ns
``clk_half`` to ``clk_qtr``      +0.050 ns    over 0.3 ns
================================ ============ ============

At the fast corner ``clk_smp`` reached the partition pins 0.02 to 0.05 ns
before the later of ``clk_half`` and ``clk_qtr``, and the flat check also
derates the three trunks, which part at the clock divider: the launch of
the worst hop came through ``u_quad1``'s ``clk_smp`` pin at 0.869 ns and
its capture through the ``clk_qtr`` pin at 1.008 ns. The partition itself
holds that hop by +0.033 ns with its clocks arriving together.

Swapping the ``sg13g2_buf_2`` pad ahead of each side's ``clk_smp`` trunk to
``sg13g2_dlygate4sd2_1`` would move ``clk_smp`` at the pins by about
+0.09 ns at fast (probe on the t9e databases) and +0.19 ns at slow, enough
for the hops, but the sink latencies of ``make flat-clocks`` put the skew of
the ``shift`` domain at slow at 0.625 ns with that move, over 0.6 ns (0.502
now), because the spine's trimmed ``clk_half_tap_1`` registers are the
domain's earliest in shift (3.559 ns). That swap was not taken. A hold
margin between the partition's clocks was tried instead (run q15,
``runs/q15.rst``) and reverted.

``make flat-clocks`` passed in both modes at both corners. At slow in
``func`` the skew within a domain was 0.356, 0.477 and 0.401 ns
(``clk_smp``, ``clk_half``, ``clk_qtr``, against 0.6 ns), the crossing
skew -0.477 to +0.395 ns (against 0.5 ns, ``clk_qtr`` to ``clk_half`` the
widest), and in ``shift`` the domain skew 0.502 ns.

Run t9f
-------

Run t9f is the ECO of commit 9f303c9 on the base layout of t9d, in the
t9d checkout with that commit's ECO script and flow makefile and eight
jobs. Its first round is that of t9e, whose database it reuses: the
commit changes only the second and third rounds. The second round sized
12 cells and then swapped ``clk_half_tap_1_buffer_pad_131`` from
``sg13g2_dlygate4sd2_1`` to ``sg13g2_buf_1`` (launched setup -0.120 to
+0.071 ns on the extraction), the smaller trim that the margin of 0.05 ns
allows. The third round swapped the pad ahead of each side's ``clk_smp``
trunk before its hold repair::

   [INFO FLW-0967] clk_smp north pins lead clk_half and clk_qtr by -0.046 ns, 1 pads
   [INFO FLW-0969] clk_smp north pins: clk_smp_north_buffer_1_pad_5 sg13g2_buf_2 -> sg13g2_dlygate4sd2_1, lead 0.046 ns
   [INFO FLW-0967] clk_smp south pins lead clk_half and clk_qtr by -0.028 ns, 1 pads
   [INFO FLW-0969] clk_smp south pins: clk_smp_south_buffer_1_pad_23 sg13g2_buf_2 -> sg13g2_dlygate4sd2_1, lead 0.064 ns
   [INFO RSZ-0032] Inserted 91 hold buffers.

Flat timing with partition q14, each corner at sign-off's extraction of
both levels, passes in both modes at both corners::

   FLAT TIMING: func slow setup worst slack 0.071 ns
   FLAT TIMING: func slow hold worst slack 0.119 ns
   FLAT TIMING: func fast hold worst slack 0.019 ns
   FLAT TIMING: shift fast hold worst slack 0.030 ns
   FLAT TIMING: shift slow hold worst slack 0.169 ns

``make flat-clocks`` passes in both modes at both corners. At slow in
``func`` the skew within a domain is 0.521, 0.373 and 0.406 ns
(``clk_smp``, ``clk_half``, ``clk_qtr``), the crossing skew -0.381 to
+0.381 ns, and the ``shift`` domain's skew 0.546 ns, against 0.6 and
0.5 ns. The crossing report (``make crossing-report``, written in the
t9d checkout and not committed) gives every crossing positive at both
corners, the thinnest ``clk_smp`` to ``clk_qtr`` hold at fast (+0.019 ns,
the ``blk_len_q[9]`` scan hop) and ``clk_half`` to ``clk_smp`` setup at
slow (+0.071 ns, the velocity loop's ``step`` path).

Sign-off with every check on the ECO layout, from the t9d checkout::

   pass setup/func/slow_1p08V_125C: 0.069843 ns (at least 0), u_vloop.step[1]$_DFF_PN0_/Q to u_vloop.loop_phase[31]$_DFF_PN0_/D
   pass hold/func/fast_1p32V_m40C: 0.04534 ns (at least 0)
   pass hold/shift/fast_1p32V_m40C: 0.050777 ns (at least 0)
   pass slew/func/slow_1p08V_125C: 0 pins over; worst _39086_/A1 2.141 ns (at most 2.507)
   figures: power_mw=333.18 cell_area_um2=3.9954e+05 setup_slack_ns=0.069843 hold_slack_ns=0.04534

Every check passes except mutants (open, 25 of 30, listed), levels (the
q14 report of that checkout) and record (release 1.0 figures: power, cell
area, excepted endpoints). Deliverable 2 passes on the t9f netlists
(5,476 ``clk_smp`` cycles, 30 resets, 2 applies), and the scan flush of
all 20 chains (19,794 flip-flops) passes with the flush bench of commit
7b5ef4c. A first flush in that checkout ran the older bench of its
commit, which loses the first marker bit of chains that begin on a gated
flip-flop, and failed on chains 1, 5, 9, 13 and 17 as it had on t9c.
