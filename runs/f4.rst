.. ===========================================================================
.. f4.rst
.. Flat checks with the antenna diodes, partition views per corner
.. ===========================================================================

Run f4: flat checks with the diodes, views per corner
=====================================================

Run f4 read the layouts of the release run t12 again with two changes to the
checks and the flow, and compared the figures with those of the checks as
they stood. The release run is ``make signoff`` of commit d16450a in its own
checkout, started at 15:43 UTC on 2026-12-26. Its partition (``6_final`` of
16:23 UTC) and its top after the ECO (``eco/6_final`` of 19:19 UTC) were
copied into this checkout's build folder at the same paths and read there.
In the release run the partition passed sign-off with the figures of run
q14 (78.194 mW, setup +0.096 ns, hold +0.033 ns) and the top with those of
run t11 (333.18 mW, setup +0.0698 ns, hold +0.0453 ns).

Changes
-------

* Flat timing and flat clocks read netlists of both levels with their
  antenna diodes, which ``make flat-netlists`` writes from the final
  databases with the hand-off netlist script into ``build/flat_netlists``.
  The flow's ``6_final.v`` leaves the diodes out, and a diode pin inside a
  net's RC tree then cut the tree, so the loads beyond it were timed without
  their wire. The rule that skipped SPEF lines naming a diode is gone.
* Every loaded driver that is not fully annotated, partly or not at all,
  counts against the limit of 50, as before commit 722b907, which had held
  partly annotated drivers to 500. The full list goes to
  ``timing_MODE_CORNER_unannotated.tsv`` (``clocks_...``) beside the tables.
* The partition's views are written from sign-off's extraction of their
  own corner. ``quad-views`` builds the partition, then ``quad-view-files``
  has sign-off extract it at the slow, typical and fast corners
  (``quad-parasitics``, ``build/signoff/quad_parasitics``) and writes each
  corner's Liberty in a session of its own from that corner's SPEF. Every
  session had read the flow's one nominal ``6_final.spef``. The flat checks
  read the same extraction, so ``make signoff`` extracts the partition once,
  before the top is built on its views.
* The hand-off SPEF of both levels are copies of sign-off's extraction of
  each corner, in place of the reference rules scaled by ``adjust_rc``.

Extraction
----------

Sign-off extracted the partition in 97 s and the top in 82 s (``-j 4``),
three corners each. Its typical SPEF equals the flow's ``6_final.spef`` net
for net at both levels (205.9 pF and 5.874 Mohm on the partition), and its
slow and fast SPEF hold the same values with ``*C_UNIT 1.12 PF`` and
``*C_UNIT 0.88 PF``. All six files equal those of the release run's own
sign-off runs of the two levels except for the ``*DATE`` line.

Flat figures
------------

``make flat-timing flat-clocks crossing-report`` was run on the copies. The
old input is the scripts of commit d16450a run on the same layouts and the
same extraction, which read the flow's ``6_final.v`` of both levels. Limits
are those of the flat scripts. Skew and insertion are at the slow corner
unless named.

=========================================== ================== ================== ==========
Figure                                      Old input          New input          Limit
=========================================== ================== ================== ==========
flat setup, slow (func / shift)             +0.071 / +13.921   +0.070 / +13.905   0 ns
flat setup, fast (func / shift)             +2.190 / +19.394   +2.180 / +19.388   0 ns
flat hold, slow (func / shift)              +0.119 / +0.169    +0.119 / +0.169    0 ns
flat hold, fast (func / shift)              +0.019 / +0.030    +0.019 / +0.029    0 ns
latest insertion delay, slow                4.202 ns           4.206 ns           5.1 ns
latest insertion delay, fast                1.703 ns           1.705 ns           5.1 ns
skew, clk_smp / clk_half / clk_qtr (func)   0.521 / 0.373 /    0.525 / 0.378 /    0.6 ns
                                            0.406 ns           0.410 ns
skew, same, fast (func)                     0.166 / 0.133 /    0.167 / 0.134 /    0.6 ns
                                            0.139 ns           0.140 ns
skew, clk_smp (shift, slow / fast)          0.546 / 0.216 ns   0.550 / 0.216 ns   0.6 ns
crossing skew, slow                         -0.381 to 0.381 ns -0.381 to 0.381 ns 0.5 ns
crossing skew, fast                         -0.155 to 0.140 ns -0.155 to 0.140 ns 0.5 ns
drivers not fully annotated, every session  138 partly         0                  50
SPEF references to diodes skipped           16,304             none               none
=========================================== ================== ================== ==========

Every check passes with the new input in both modes at both corners, as
with the old one. The wire that the cut trees left out cost 1 to 16 ps of
setup, 1 ps of hold and up to 5 ps of insertion and skew. The crossing
report gives the worst slack of each crossing below in ns, old input
first.

=================== =============== =============== =============== ===============
Crossing            Setup, slow     Setup, fast     Hold, slow      Hold, fast
=================== =============== =============== =============== ===============
clk_smp to clk_half +1.062 / +1.062 +2.764 / +2.759 +0.150 / +0.150 +0.045 / +0.045
clk_smp to clk_qtr  +1.073 / +1.073 +2.738 / +2.736 +0.119 / +0.119 +0.019 / +0.019
clk_half to clk_smp +0.071 / +0.070 +2.869 / +2.867 +0.249 / +0.248 +0.052 / +0.051
clk_half to clk_qtr +6.018 / +6.018 +8.831 / +8.831 +0.135 / +0.135 +0.050 / +0.049
clk_qtr to clk_smp  +0.521 / +0.520 +3.323 / +3.325 +0.331 / +0.331 +0.090 / +0.090
clk_qtr to clk_half +2.284 / +2.284 +7.554 / +7.554 +0.231 / +0.231 +0.061 / +0.061
=================== =============== =============== =============== ===============

The old figures equal those of run t11 and of its crossing report. The
report of the new input was written into the build folder, and
``doc/crossing_report.rst`` was left as written from run t11.

The old input found 138 partly annotated drivers in every session. In
``func`` at the slow corner each of them lost one to three loads behind a
diode:

* 65 top drivers into partition inputs, whose hold buffer (64) or input
  buffer (4) was cut off behind the top's diode beside the partition pin;
* 35 partition output buffers, cut off from loads in the spine;
* 33 spine nets and one ``clk_half`` tap leaf, to a ``u_dsk_ctrl``
  register's clock pin;
* one net in each partition instance, ``g_track[1].u_fifo/rd_q[1]``.

With the new netlists every SPEF line names an object, and no loaded driver
lacks any parasitics. On the top's base layout before its ECO, the old
input read flat setup at -0.415 ns where the new one reads -0.516 ns, on a
reset pin of ``u_dropout`` in a partition: there a cut tree hid 0.1 ns.

The limit was then tried on bad inputs (``runs/own_checks.rst``, section
"Annotation limit on a bad input"): 13 nets taken out of the partition's
slow SPEF give 52 drivers without parasitics and fail, and the flow's
netlists fail on the unread diode lines and on 138 drivers.

Partition views
---------------

``make -f flow/flow.mk quad-view-files`` wrote the three views from the
extraction in 2 min 50 s, extraction included, each session reading its own
corner's SPEF without a warning. The typical view is byte for byte the one
of the release run, written from ``6_final.spef``. The mean register
latency of each clock, as the view script gives it, and the clock tree
arcs of the views are given below in ns, nominal extraction first.

========= ====== =============== ================= =================
Clock     Corner Mean latency    Tree arc, min     Tree arc, max
                                 rise              rise
========= ====== =============== ================= =================
clk_smp   slow   1.407 / 1.451   1.2065 / 1.2418   1.5191 / 1.5757
clk_half  slow   1.492 / 1.557   1.3158 / 1.3751   1.5523 / 1.6232
clk_qtr   slow   1.602 / 1.626   1.4223 / 1.4419   1.6359 / 1.6635
clk_smp   fast   0.620 / 0.601   0.5352 / 0.5190   0.6683 / 0.6446
clk_half  fast   0.638 / 0.612   0.5646 / 0.5403   0.6692 / 0.6409
clk_qtr   fast   0.691 / 0.681   0.6165 / 0.6081   0.7067 / 0.6953
========= ====== =============== ================= =================

The top pads each tap to the mean of the two rise arcs, which moves by
+0.046, +0.065 and +0.024 ns at the slow corner and by -0.020, -0.026 and
-0.010 ns at the fast corner for ``clk_smp``, ``clk_half`` and ``clk_qtr``.
The other arcs move as below, at the first load or slew index, new less
old, in ns.

================= ===== ======================== ========================
Arc               Count Slow                     Fast
================= ===== ======================== ========================
clock to output   464   +0.028 to +0.130 (mean   -0.053 to -0.011 (mean
                        +0.062)                  -0.025)
setup             303   -0.044 to +0.259 (mean   -0.098 to +0.019 (mean
                        -0.017)                  +0.008)
hold              297   -0.011 to +0.050 (mean   -0.021 to +0.003 (mean
                        +0.022)                  -0.010)
================= ===== ======================== ========================

The widest are ``dsk_mark[21]`` from ``clk_half`` (2.653 ns at the slow
corner, +0.130 ns) and the setup of ``scan_en`` (+0.188 to +0.259 ns slow,
-0.077 to -0.098 ns fast). For example, ``det_valid`` from ``clk_half``
rises at 2.123 and now 2.195 ns at the slow corner and at 0.899 and now
0.870 ns at the fast one, and the setup of ``smp_data[0]`` to ``clk_smp``
is -0.401 and now -0.435 ns at slow.

The top of the release run was built on the views of the nominal
extraction. Read with the new views, its own hand-off timing keeps its
worst slacks (func setup +0.070 ns slow, hold +0.045 ns fast) except the
fast setup, +2.358 to +2.341 ns, and its port groups move by up to
0.12 ns: at the slow corner the setup of ``det_*_data`` from +4.011 to
+3.894 ns, of ``scan_out`` from +0.970 to +0.872 ns and of
``smp_*_data`` from +1.550 to +1.590 ns, and at the fast corner the hold of
``smp_*_data`` from +0.110 to +0.133 ns and of ``det_*_data`` from +0.607
to +0.577 ns. The
stamp of the top's tree in the release run equals the content hash of its
inputs with the nominal views and differs with the new ones, so the top's
flow starts again from its tree on the new views.

Hand-off
--------

``make handoff-views handoff-check interface-check`` on the copies, with
the new partition views, passed in 4 min 3 s: the LEF check, every level,
corner and mode read without a warning, and the interface check for 32
top-level ports, 37 partition ports and 21 registers. The figures are
those of the integration notes, section 9.4. The flow's netlist of the top
read with its new typical SPEF still gives 11,044 warnings.

CI
--

``make ci CI_PARTS=1 CI_JOBS=4 CI_FLOW_JOBS=4 TOP_MUTANT_JOBS=4
QUAD_MUTANT_JOBS=4`` at commit db6e09c passed every part, the parts one
after another, in 42 min 19 s beside the release run. No routed layout
was in the build folder while its flow parts ran. After commit fd1ccbb,
which changed the extraction's scratch folders, ``lint``, ``early-top``
and ``early-quad`` passed again in 9 min 16 s, with ``QUAD_WORK`` and
``TOP_WORK`` in a folder of their own.

Not checked
-----------

``make signoff`` was not run with these changes, so the partition's
extraction and views inside it, and the top built on the new views, are
untested. Every step was run by its own target on the copies. The top's
sign-off with the new views was not run; only its hand-off timing was
read with them. The limit was not tried on ``flat_clocks.tcl``.
