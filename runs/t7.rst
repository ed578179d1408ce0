.. ===========================================================================
.. t7.rst
.. Release 1.0 from a clean checkout, both levels
.. ===========================================================================

Run t7: release 1.0
===================

Run t7 is the release run. ``make signoff`` built both levels from a clean
checkout in a folder of its own, with 8 flow jobs, and ran sign-off and the
own checks on the result. The partition it built is bit-identical to run
q10 (final netlist and Liberty views equal), so the partition keeps the
name q10. The top is new, from synthesis of RTL commit 98b1a05 on those
views.

Changes from run t6
-------------------

The changes and their reasons are listed below.

=================================== ====================================================
Change                              Reason
=================================== ====================================================
``clk_smp`` side trunks padded to   flat hold -0.031 ns on the partition's shortest
``clk_half`` at the partition pins  ``clk_smp`` to ``clk_half`` scan hops, because the
                                    pins saw ``clk_half`` 0.116 ns (slow) and 0.048 ns
                                    (fast) after ``clk_smp`` (run t6)
pin arrivals read one corner a      with two corners loaded, OpenSTA put the divided
session                             clocks 0.363 ns early (slow) and 0.401 ns late
                                    (fast) at the partition pins
second slow ECO round, sizing only  a buffer of the first round, an ``sg13g2_buf_1``,
on the extraction, 0.3 ns margin    routed to 354 fF and took sign-off setup to
                                    -0.20 ns (preview of this run)
``make signoff`` overlaps the       the sequential target took about six hours
levels' runs and the own checks
=================================== ====================================================

Course of the run
-----------------

The clean checkout of commit 40120fb started at 21:20. The partition was
built and its views written, its sign-off passed, and the top stopped at
floorplan, because the parallel make of the target passed its job server
into ORFS, which then looked for its floorplan constraints before writing
them. Commit 896658a runs those makes serially. It was pulled into the same
checkout, and ``make signoff`` started again at 22:50. Every partition
stage was kept, because its inputs' content had not changed, and the top
was built from synthesis.

A preview of the same top in the working build, started an hour earlier
with the same inputs and thread count, reached sign-off first. Its tree
and its pin arrivals equal those of the release run line for line. Its
quick sign-off found the setup miss and the long net of the table above.
Commits 2c8b64d and 49f67ed add the sizing round and its margin, and were
pulled into the release checkout while its top was in detailed routing,
before its ECO stage began. The release's ECO therefore ran the three
rounds of commit 49f67ed, which is the flow of the release.

Clock tree
----------

The hook read the partition pins with one corner loaded and padded each
``clk_smp`` side trunk with one ``sg13g2_buf_2``. ``clk_qtr`` needs no
padding, because the smallest cell would overshoot further. The lines are
given below.

::

   [INFO FLW-0984] clk_smp at the partition pins: 1.982 / 0.931 ns with one corner loaded, -0.000 / -0.000 ns from this session
   [INFO FLW-0984] clk_half at the partition pins: 2.098 / 0.979 ns with one corner loaded, +0.363 / -0.401 ns from this session
   [INFO FLW-0984] clk_qtr at the partition pins: 2.048 / 0.955 ns with one corner loaded, +0.368 / -0.407 ns from this session
   [INFO FLW-0999] partition pins at slow with one corner loaded: clk_smp 2.119 ns clk_half 2.098 ns clk_qtr 2.048 ns
   [INFO FLW-0999] partition pins at fast with one corner loaded: clk_smp 0.982 ns clk_half 0.979 ns clk_qtr 0.955 ns

The spine taps follow the padded pins: the ``clk_smp`` target rose from
3.388 / 1.564 ns to 3.525 / 1.615 ns (slow / fast, flow figures).

Routing
-------

Global routing ended without overflow (29.5 % of the tracks in use), and
the flow's repair and incremental routes followed. Detailed routing went
from 20,579 violations to none, and five rounds of antenna repair took 163
nets to none. The route step took 1 h 39 min, of which the antenna rounds
took most, against 54 minutes and four rounds in run t6.

ECO
---

Each round read sign-off's extraction of the layout before it at one
corner. The figures below are the ECO's own, at its corner, before and
after each round.

=================== ============ ============ ===============================================
Round               Before       After        Edits
=================== ============ ============ ===============================================
``eco_setup``, slow setup -0.01  setup +0.17  102 capacitance violations at the 40 % margin,
                                              103 buffers in 118 nets, 205 nets routed again
``eco_size``, slow  setup -0.20  setup +0.07  10 cells upsized, pins swapped on 2, 21 nets
                                              routed again
``eco``, fast       hold -0.04   hold +0.06   5 hold buffers, 18 nets routed again
=================== ============ ============ ===============================================

The first round reads +0.17 ns on its own estimate, and the extraction of
its result reads -0.20 ns. The worst path there runs through
``fanout9600`` and ``fanout9602``, two ``sg13g2_buf_1`` that the round put
on nets which then routed to 354 fF. The sizing round upsized both with
eight more cells, and the nets of the moved cells were routed again. No
pin is over its limit after it (270.4 fF worst), which the capacitance
repair of runs t5 and t6 had not reached in three attempts.

Sign-off
--------

``make signoff`` gave the verdicts below. The top's plain run compared its
figures with the record of run t6 and failed on that alone, so a run with
``--record`` wrote the figures of run t7 and passed, and the release runs
followed. ``lock`` is not applicable in a checkout outside the project's
workspace, where the locked copies cannot be compared.

=========================================== ====================================================
Run                                         Verdict
=========================================== ====================================================
``mtr_quad``, in ``make signoff``           SIGNOFF PASS, 28 checks
``mtr_quad`` ``--release``                  SIGNOFF PASS, 28 checks
``mtr_top``, in ``make signoff``            SIGNOFF FAIL, 29 checks pass, ``record`` fails
                                            (804 excepted endpoints against 820 recorded)
``mtr_top`` ``--record``                    SIGNOFF PASS, 29 checks
``mtr_top`` ``--release``                   SIGNOFF PASS, 30 checks (``record`` compared)
=========================================== ====================================================

The top's figures are given below with those of run t6.

=============================== ============== ==============
Figure                          t6 with ECO    t7 with ECO
=============================== ============== ==============
setup slack, all modes, corners +0.099 ns      +0.073 ns
hold slack, all modes, corners  +0.073 ns      +0.056 ns
nets over 300 fF                2              0 (270.4 fF)
cell area                       425,203 um2    426,027 um2
wire length                     2,320,110 um   2,328,810 um
power                           394.08 mW      394.06 mW
static IR drop                  0.14 %         0.15 %
=============================== ============== ==============

Own checks
----------

Every own check of ``make signoff`` passed. The flat figures are given
below with those of run t6.

=============================================== ================= =================
Figure                                          t6 with ECO       t7 with ECO
=============================================== ================= =================
flat setup, slow (func)                         +0.294 ns         +0.257 ns
flat hold, fast (func / shift)                  -0.031 / pass     +0.034 / +0.017 ns
latest insertion delay, slow                    3.75 ns           3.76 ns
skew in a domain, slow (func / shift)           0.31 / 0.37 ns    0.32 / 0.35 ns
crossing skew, slow                             -0.35 to 0.28 ns  -0.27 to 0.24 ns
worst crossing hold, fast (crossing report)     -0.031 ns         +0.034 ns
=============================================== ================= =================

The crossing report, the scan flush of 20 chains (19,792 flip-flops),
deliverable 2 in Verilator from four starts and once four-state in Icarus,
the four-state check after reset, channels, and the partition's
utilization and clocks all pass on the final layouts. Flat timing reads
the flow's one extraction of each level at both corners, not sign-off's
extraction per corner, so its corner figures do not stand in for
sign-off's.

Timings
-------

The release checkout ran with 8 flow jobs on the 15-core machine, with a
preview of the top in the working build beside it for its first hours.

=========================================== ==================
Part                                        Time
=========================================== ==================
partition, synthesis to views               about 40 min
top, synthesis to GDS                       about 2 h 10 min
top ECO, three rounds                       51 min
top sign-off, in ``make signoff``           18 min
own checks of the top, in turn              50 min, four-state deliverable 2 the longest
``make signoff``, second start to end       3 h 51 min
=========================================== ==================

Not checked
-----------

Density was not checked by sign-off, and the release run of the top left
out the kit's extra rules, as sign-off does for a release of over 10,000
cells.
