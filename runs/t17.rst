.. ===========================================================================
.. t17.rst
.. Top with the clock nets routed from Metal3 up
.. ===========================================================================

Run t17: top with the clock nets routed from Metal3 up
======================================================

Run t17 routes the tree database of run t16 (``runs/t16.rst``) again, on
the views of partition q17 after its hold ECO, with one change to the
top's global route: clock nets are routed from Metal3 up (commit
4bde780). In t16 the last net of the ``clk_smp`` trunk, with its double
width and spacing, ran 200 um down Metal2 over the spine's logic, and the
detailed router spent 1 h 15 min on one thread in its first round on the
tiles around the guides of the failing nets. The run used twelve flow
jobs, in a clean checkout of commit cf0f078 with the route-stage hook of
commit 4bde780. Its detailed route ran beside the end of t16's, at a lower
priority from 15:05 UTC.

Global route
------------

The route stage started from t16's ``4_cts.odb`` at 13:50 UTC. The trunk
net now runs on Metal4, with Metal1 to Metal3 only at its pins::

   1512000 1281600 1519200 1411200 Metal4
   1526400 1404000 1533600 1504800 Metal4

The route had no overflow, and the stage took 4 min 23 s. Metal2 carries
slightly more than in t16, because the signals take the tracks that the
clocks leave::

   Layer      t16       t17
   Metal2     46.55 %   47.33 %
   Metal4     41.51 %   40.84 %
   Total      28.60 %   28.63 %

The stage's setup repair ended at -0.718 ns on the estimate, at the
velocity loop's ``loop_phase[31]`` register (t16: -0.666 ns at the same
register), and the stage's report with both corners loaded gave -0.82 ns
(t16: -0.79 ns).

Detailed route
--------------

The first detailed route took 1 h 30 min, against 3 h 10 min in t16. Its
twelfth round, the first on guide tiles, took 1 min 33 s, where t16's took
1 h 15 min on one thread.

======= ======= =======
Round   t16     t17
======= ======= =======
0       37,527  37,978
3       5,324   5,411
6       991     902
9       393     341
10      228     146
11      93      59
12      41      38
16      0       0
======= ======= =======

The antenna check then found 31 nets, and none after one repair and
detailed route. The route stage took 1 h 39 min in all, against 3 h 30 min.

ECO
---

The ECO's first round stopped five times before it ran through, each
time on the incremental route of the repaired nets among the routed ones:

======================================================== =====================================
ECO setting                                              Result
======================================================== =====================================
clocks from Metal3, platform's 0.3, trunk nets rerouted   GRT-0116, congestion
flow's reserves (Metal2 0.25, Metal3 0.3, none above)     GRT-0116
same, congestion allowed                                  detailed route 6,464 to 0 violations,
                                                          then DRT-0352 after the antenna repair
every track (no reserve), trunk nets rerouted             GRT-0116
platform's 0.3, trunk nets kept (194 nets)                GRT-0116
flow's reserves, congestion allowed, marks cleared        passes (commit f2ad21e)
======================================================== =====================================

The antenna repair routes its diodes' nets with the global router, which
marks the guides that stay over capacity as congested, and the detailed
router then refuses the whole database (DRT-0352). Commit f2ad21e clears
those marks before each detailed route of the ECO. The clk_smp trunk's
nets are routed afresh again in every round, as run t6's opens require.

Round 1 (slow, estimates with 40 % margins) inserted 81 buffers for 70
capacitance, 7 fanout and 6 slew misses, and its setup repair went from
-0.722 to -0.445 ns on the estimate. Its route of 202 nets ended with no
violation after one antenna repair of 5 nets. On sign-off's extraction of
that result, round 2 (slow, sizing only) started at -0.952 ns and ended at
-0.857 ns with 79 cells resized. The tap padding gave nothing back, because
the launching tap's registers capture with too little slack to spare::

   [INFO FLW-0963] clk_half_tap_3_buffer: 153 registers, launched setup -0.857 ns, captured 0.335 ns
   [INFO FLW-0963] clk_half_tap_2_buffer: 152 registers, launched setup -0.595 ns, captured 0.340 ns
   [INFO FLW-0965] 0 tap padding cells swapped

The sizing round's antenna re-route (one net) spent 35 min on one thread
in a guides-tiles round and ended with no violation. Round 3 (fast, on the
extraction) repaired hold from -1.08 to +0.050 ns with 16 buffers and
routed to no violation. The ECO ended at 17:41 UTC.

The paths that miss are the velocity loop's crossings from ``step`` on
``clk_half`` into ``loop_phase`` on ``clk_smp``, as in t16. On the base
layout's extraction the launching tap ``clk_half_tap_3`` reaches its
registers at 4.30 ns and the capturing ``clk_smp_tap_1`` at 3.63 ns, so
the crossing loses 0.66 ns to skew alone, more than the crossing skew
target of 0.5 ns. The velocity loop's registers are spread from y 673 to
2,431 um (5th to 95th percentile) along the spine. A second group of misses
lies inside ``dsk_ctrl`` on ``clk_half``, from ``vote_due_q`` to
``start_due_q`` (-0.554 ns on the base layout). The path compares the held
due with the 16 tracks' dues, counts the agreeing tracks (``held_count``)
and settles each track against it, forms ``go`` and enables
``start_due_q``: 25 cells and 9.8 ns of data path, starting on a flip-flop
that drives 158 fF through a ``sg13g2_buf_1`` on 193 fF.

The tap figures below were read with OpenSTA on the first ECO round's
layout and its slow extraction, with the ECO's own tap search (mean clock
arrival at the tap's registers, worst setup slack launched and captured).
Every ``clk_half`` tap reaches its registers 0.2 to 0.6 ns after every
``clk_smp`` tap, so each crossing from ``clk_half`` into ``clk_smp`` in the
spine starts with that skew against it::

   TAP clk_smp_tap_0:   51 registers, mean clock 3.885 ns, launched  0.839, captured -0.857
   TAP clk_smp_tap_1:   51 registers, mean clock 4.059 ns, launched  0.073, captured -0.952
   TAP clk_smp_tap_2:   51 registers, mean clock 3.977 ns, launched  0.493, captured -0.011
   TAP clk_smp_tap_3:   52 registers, mean clock 3.929 ns, launched -0.182, captured  0.176
   TAP clk_half_tap_0: 152 registers, mean clock 4.423 ns, launched -0.488, captured  0.839
   TAP clk_half_tap_1: 153 registers, mean clock 4.454 ns, launched -0.533, captured -0.553
   TAP clk_half_tap_2: 152 registers, mean clock 4.377 ns, launched -0.689, captured -0.533
   TAP clk_half_tap_3: 153 registers, mean clock 4.285 ns, launched -0.952, captured -0.502

The offset comes from the partition. The tree step pads each spine tap to
the partition's mean register latency of its clock, which the views of
q17 give at the slow corner as 1.455 ns for ``clk_smp``, 1.792 ns for
``clk_half`` and 1.615 ns for ``clk_qtr``. The partition's own padding had
left ``clk_half`` 0.13 ns after ``clk_smp`` on its estimates (1.890 against
1.758 ns), where q14's had 1.782 against 1.761 ns::

   [INFO FLW-0945] mean latency at slow, after padding: clk_smp 1.758 clk_half 1.890 clk_qtr 1.725 ns, 3 cells

A probe in OpenROAD on q17's final database with sign-off's slow
extraction and the partition's flow constraints (port drivers included,
so its means differ from the views') read mean register latencies of
1.659, 1.847 and 1.714 ns for ``clk_smp``, ``clk_half`` and ``clk_qtr``.
The root pad of ``clk_half`` is one ``sg13g2_buf_2``, so it cannot be made
faster. One ``sg13g2_dlygate4sd1_1`` added ahead of the ``clk_smp`` root
took ``clk_smp`` to 1.845 ns, within 2 ps of ``clk_half``, with the two new
nets left unextracted.

A later ``clk_smp_tap_0`` would recover its captured paths from its
launched slack, but ``clk_smp_tap_1`` launches with 0.073 ns and captures
at -0.952 ns, so its padding cannot mend it, and ``clk_half_tap_1`` and
``clk_half_tap_2`` miss on both sides, from ``dsk_ctrl``'s vote paths,
which no clock move mends. The sizing round mended those (below). Closing the top needs the partition's ``clk_half`` padded
to its ``clk_smp`` latency on the extraction and the velocity loop's
crossing placed and clocked together. The first changes the partition's
views and the second the top's placement, and neither was tried in this
run.

Own checks on the final layout
------------------------------

The picture shows the final layout, made from the ECO's database and the
partition of q17 by ``scripts/layout_picture.py`` with the settings of
``make picture``.

.. image:: t17_layout.png
   :alt: Final mtr_top of run t17 with its four partitions, spine and clock trunks

The own checks ran on the ECO's final layout, with sign-off's extraction
of each corner and netlists that keep the antenna diodes. Every loaded
driver was fully annotated in each session (0 against the limit of 50).
``channels``, ``xcheck`` and ``scan-sim`` pass. ``flat-timing``,
``flat-clocks`` and ``crossing-report`` fail:

============ ====== ======================================== =========================================================
Check        Corner Worst                                    Endpoint or group
============ ====== ======================================== =========================================================
flat setup   slow   -0.828 ns (``func``)                     ``u_vloop.loop_phase[31]``, ``clk_half`` to ``clk_smp``
flat setup   slow   -0.027 ns (``func``)                     ``u_clk_ctrl.u_sync_div.data_sync_q1``, ``clk_smp``
flat hold    slow   -0.176 ns (``func``), -0.046 (``shift``) ``u_quad3`` ``mark_pos[2]`` scan input, ``clk_smp`` to ``clk_half``
flat hold    fast   -0.061 ns (``func``), -0.010 (``shift``) ``u_quad3`` ``mark_pos[0]``, ``clk_smp`` to ``clk_half``
domain skew  slow   0.649 ns ``func``, 0.650 ns ``shift``    ``clk_smp``, against 0.6 ns
crossings    slow   -0.148 to 0.673 ns, -0.637 to 0.147 ns   ``clk_smp`` to ``clk_half`` and back, against 0.5 ns
============ ====== ======================================== =========================================================

After the ECO's sizing, ``dsk_ctrl``'s vote path on ``clk_half`` holds
(+0.140 ns at ``start_due_q[4]``), so the setup miss is the velocity loop's
crossing alone, which the tap skew and the partition's late ``clk_half``
explain. The hold misses are hops from ``clk_smp`` into ``clk_half``
inside the partitions, where ``clk_half`` arrives late for the same reason.
The crossing report therefore fails as well, and the committed crossing
report document is not replaced.

Sign-off
--------

``signoff run signoff/mtr_top.toml`` on the final layout, in the run's
checkout, started at 17:41 UTC. Its LVS stopped with an error there,
because that checkout held no sign-off of the partition, and passed (10 of
10) in a run of its own once the partition's sign-off report of q17 had
been copied in. The checks that fail::

   FAIL  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.82786 ns (at least 0), u_vloop.step[1]$_DFF_PN0_/Q
              to u_vloop.loop_phase[31]$_DFF_PN0_/D; 13 of 5769 endpoints miss, by 5.78 ns in all
   FAIL  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst fanout7995/X 333 fF (at most 300),
              u_regs.reg_rdata[5]$_DFFE_PN0P_/Q 305 fF (at most 300)
   FAIL  clocks       17 of 19 items passed
         fail slew/func/typ_1p20V_25C: 171.72 ps (at most 150), u_rst_ctrl.u_sync_rst.rst_sync_q1$_DFF_PN0_/CLK

Hold passes at the top, where the partitions are timed by their views, and
so do the bench, gate-level simulation, coverage, mutants, equivalence,
crossings, routing, antennas, the grid, IR drop and power. The flat checks
above find the hold misses inside the partitions. The DRC decks were still
running at 18:55 UTC, 74 minutes in, when this record was written, so the
layout's DRC is not judged and the run has no verdict line. The figures
were not recorded (no ``--record``).

