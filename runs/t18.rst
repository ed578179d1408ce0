.. ===========================================================================
.. t18.rst
.. Top with both deskew mends on the q18 views
.. ===========================================================================

Run t18: top with both deskew mends on the q18 views
====================================================

Run t18 built ``mtr_top`` at commit adbf4a4 from synthesis, on the views
of partition q18 (``runs/q18.rst``), with eight flow jobs: ``make -f
flow/flow.mk top-eco FLOW_JOBS=8``, started at 00:26 UTC on 2026-12-28. Its
spine carries the mended deskew control (Samburu-MTR Deskew and Partition
Logic, section 4.2): a round without an aligned mark times out 235 cycles
after it opens, every late window ends 233 cycles after the held due is
set, and a round with an aligned mark still closes 242 cycles after it.
The floorplan, trunk, tap padding, routing and ECO scripts are those of
t17, with the capacitance sizing of the ECO's second round (commit
adbf4a4).

Tree and global route
---------------------

The tree step took 30 min. With one corner loaded, the trunks reach the
partition pins together::

   [INFO FLW-0999] partition pins at slow with one corner loaded: clk_smp 2.263 ns clk_half 2.248 ns clk_qtr 2.269 ns
   [INFO FLW-0999] partition pins at fast with one corner loaded: clk_smp 0.985 ns clk_half 0.984 ns clk_qtr 0.993 ns

Its repair ended at +0.007 ns on placement estimates, where t16's tree
step of the same scripts ended at -0.239 ns on the q17 views. Global route
took 2 min 11 s with no overflow on any layer (Metal2 44.9 %, Metal3
32.3 %, Metal4 40.4 %, TopMetal1 41.4 % of their capacity), and its repair
ended at -0.312 ns on the global-route estimate, with 7 endpoints in the
velocity loop's pair sum::

       final |       8 |      48 |       35 |      0 |    30 |    +0.0% |   -0.312 |       -1.6 |       -1.2 |      7 | u_vloop.pair\[37\]$_DFF_PN0_/D

The reset synchronizer's clock pin, whose slew failed t17's sign-off at
typical (171.7 ps against 150 ps), hangs on a leaf net of seven sinks over
about 270 x 140 um behind an ``sg13g2_buf_8`` (``clknet_3_4_0_clk_smp_tap_1``).
On t18's global-route estimate at typical its slew is 64 ps, with 0.081 pF
of wire, so the cause of t17's figure is not known.

A session of one corner (slow) on the global-route database and its
estimate reads setup -0.061 ns, on the velocity loop's crossing from
``step`` (``clk_half``) into the phase accumulator of partition 3
(``loop_phase[63]``, ``clk_smp``), the path that failed t17. The twelve
``step`` registers stand at y 1761 to 1916 um, and the 64 accumulator
registers over y 775 to 2109 um, near the partitions' ``loop_phase`` pins,
so the crossing runs up to about 1 mm. A copy of ``step`` beside each
accumulator, one ``clk_half`` stage outside the loop's bound of 22 cycles,
or a placement region for the accumulators would shorten it. A trial of
the region, in a scratch checkout that was not committed, grouped the 76
``step`` and accumulator registers into a region of 240 x 240 um of the
spine around the ``step`` registers (x 1420 to 1660 um, y 1700 to
1940 um) from the floorplan on. Global placement then stopped at its
iteration 700 with the region's overflow held at 1.2645 from the start::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The copy of ``step`` has not been tried.

Detailed route
--------------

The detailed route started at 01:05 UTC from 39,942 violations. Its
rounds ran mostly on one thread and took 7 to 15 minutes each from the
tenth on::

   [INFO DRT-0195] Start 12th optimization iteration.
   [INFO DRT-0267] cpu time = 00:16:40, elapsed time = 00:15:17, memory = 2568.82 (MB), peak = 4556.10 (MB)
   [INFO DRT-0199]   Number of violations = 174.

============ ============ ==========
Round        Violations   Ended
============ ============ ==========
0            39,942
12           174          03:05 UTC
13           144          03:20 UTC
15           110
16           110          03:51 UTC
17           129
18           92
19           66           04:22 UTC
20           59           04:34 UTC
21           56           04:58 UTC
22           55           05:24 UTC
============ ============ ==========

Rounds 15 and 16 left the same 110 violations, all but one on Metal2::

   Viol/Layer      Metal2 Metal4
   Metal Spacing       36      0
   Short               73      1

The rounds from 19 on work on guide tiles, at about 25 minutes and three
violations a round by round 22. The route was stopped at 05:25 UTC,
4 h 20 min in, as not converging, and its database was not written, so
the run has no routed layout, extraction, ECO or sign-off. t17's detailed
route reached no violation after 17 rounds in 1 h 30 min.

The router's reports of every fifth round place the violations that
stayed. Half of them lie in one 20 um tile of the spine's Metal2, at
x 1520 to 1540 um and y 1540 to 1560 um, in every report from round 10
on, and 19 of the 59 after round 20 name nets of the deskew control's
vote (``u_dsk_ctrl.due_q[48]`` in 12):

=========== ========== =====================
Report      Violations In that tile
=========== ========== =====================
round 10    280        54
round 15    110        34
round 20    59         30
=========== ========== =====================

The 40 x 40 um around that tile hold 83 cells with 418 pins, 45 % of its
area, on the global-route database. Placement padding or a lower density
for the vote's logic there has not been tried. The
router writes where its violations lie only at its end, so their place is
not known. A continuous-integration trial ran
on the same machine from 02:36 to 02:49 UTC, beside rounds 11 and 12.
