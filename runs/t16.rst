.. ===========================================================================
.. t16.rst
.. Top with the late window on partition q17
.. ===========================================================================

Run t16: top with the late window on partition q17
==================================================

Run t16 builds ``mtr_top`` in the checkout of run q17, from commit 06ff393
through its tree and from commit 51c3df6 from global route on, with eight
flow jobs through the tree and twelve after it, on the views of partition
q17 before its hold ECO. Its RTL carries the late window of the deskew
control (commits 3cb1d68 and 4cf9098). The top's flow is that of run t15,
with the channels outside the spine closed to global placement, and with
the global-route settings of run t15g.

Synthesis gave 30,811 cells (30,810 in t15). The tree took 34 minutes. Its
repair ended at -0.239 ns on the placement estimates, at the velocity
loop's ``loop_phase[19]`` register, against -0.033 ns in t15::

   0* |  ... |   -1.515 |  ...  | u_clk_ctrl.u_sync_div.data_sync_q1$_DFF_P_/D
   final | ... |   -0.239 |  ...  | u_vloop.loop_phase\[19\]$_DFF_PN0_/D

Global route
------------

The first global route ran with the reserves of t15g's variant v5 (Metal2
0.4, none above Metal3, 27 upright tracks an edge) and placed 664 diodes at
partition inputs, 1,044 at gates driven by partitions and 1,663 at gates
more than 400 um from their drivers. It kept 208 overflowing edges after
30 rounds, 117 of them on Metal4 and 75 on Metal2, in the spine at y 1,770
to 1,840 um beside the north partitions' ``dsk`` pins, where t15's
placement had routed clean with the same settings. The incremental route
after the repair had not ended after 35 minutes, so that route was
stopped. With Metal2 at 0.3 (28 tracks, commit 51c3df6) the route kept 21
overflowing edges of one track each::

   Metal2     209155   102016   48.78%   0 / 1 / 10
   Metal4     315951   135244   42.81%   0 / 1 / 10
   TopMetal1   62403    20615   33.04%   0 / 1 /  1
   Total     1196933   353673   29.55%   0 / 3 / 21

Both incremental routes at 28 tracks iterated on the remaining congestion:
the one after the repair had not ended after 47 minutes and was stopped.
With the repair at global route left out (``SKIP_INCREMENTAL_REPAIR=1`` on
the command line) the incremental route of the power recovery stopped on
the same congestion (GRT-0116). With Metal2 at 0.25 (29 tracks, commit
a5eec9c) the route ended with no overflow, and the whole stage, repair,
antenna repair and incremental routes included, took 2 min 30 s::

   Metal2     230739   107407   46.55%   0 / 0 / 0
   Metal4     315951   131164   41.51%   0 / 0 / 0
   TopMetal1   62403    21275   34.09%   0 / 0 / 0
   Total     1218517   348488   28.60%   0 / 0 / 0
   [INFO GRT-0012] Found 100 antenna violations.   (then 7, 1 and 0)

The stage's repair ended at -0.666 ns of setup on the global-route
estimates, at the velocity loop's ``loop_phase[31]`` register, and its
report gives -0.79 ns of setup and -2.35 ns of hold with both corners
loaded. The top's flow repairs setup only there and leaves hold to the
ECO's fast round (Samburu-MTR Physical Implementation, section 7).

The partition's views were written again after its hold ECO while the first
global route ran (``runs/q17.rst``). Their new dates made the flow start the
top again from synthesis when the route stage was restarted, which was
stopped after the first steps of the floorplan. The synthesis and floorplan
databases that this wrote are those of the same inputs. The databases
through the tree were kept, their dates set in order again, and the stamp
of the tree stage set to the new views by hand, so the route stage
restarted on the same tree. The views were written once more after the
ECO's second round, and the stamp set again in the same way. The views
after the ECO differ from those that the tree was built on by up to 6 ps in
the clock-tree latencies at the partition's clock pins. Sign-off reads the
views after the ECO.

Detailed route
--------------

Detailed routing started at 08:06 UTC with twelve threads. The session
that ran it ended during its twelfth round, so the route was started again
from the same global-route database in a clean checkout of commit cf0f078,
whose flow equals that of the run, at 11:48 UTC with twelve threads. Both
starts gave the same count after every round, given below against t15
(eight threads).

======= ======= =======
Round   t15     t16
======= ======= =======
0       35,404  37,527
1               22,844
2               20,822
3               5,324
4               2,653
5               1,458
6               991
7               652
8               508
9               393
10              228
11              93
======= ======= =======

Rounds 0 to 11 took 1 h 49 min. The twelfth round, the router's first on
tiles drawn around the guides of the nets that still fail, ran on one
thread for 1 h 15 min, the same in both starts, and left 41 violations.
Four more rounds took them to 0, and the first detailed route ended after
3 h 10 min. The report after round 10 places all 228 of its violations in
the spine between x 1,400 and 1,700 um and y 1,300 and 1,850 um, 225 of
them on Metal2 (139 shorts, 89 spacing)::

   Short srcs: net:clk_smp_trunk_buffer_5_net net:net5595
     bbox = (1534.7000, 1385.4150) - (1534.9000, 1385.7050) on Layer Metal2
   Metal Spacing srcs: net:_11856_ net:u_dsk_ctrl.due_q\[126\]
     bbox = (1592.0600, 1558.7650) - (1592.2550, 1558.9400) on Layer Metal2

The net with the most of them (34) is the last net of the ``clk_smp``
trunk, from its buffer at y 1,497 um to the buffer at the die centre. Its
guide runs 200 um down Metal2 over the spine's logic, with the trunk's
double width and spacing, where the cells below reach their pins on
Metal2. The cell density there is 30 to 70 % in 25 um bins, no higher than
elsewhere in the spine. Run t17 routes the clock nets from Metal3 up.

The antenna check after the route found 32 nets, then 2 and 1 after each
repair and detailed route (13 min, 1 min and 1 min), and none after the
third. The route stage ended with no violation and no antenna miss after
3 h 30 min in all, at 15:16 UTC.

ECO and stop
------------

The first ECO round read sign-off's slow extraction of the routed layout,
where setup was -0.80 ns. The velocity loop's crossing from ``step[1]``
(``clk_half``, tap 3 at 4.35 ns) into ``loop_phase[19]`` (``clk_smp``,
tap 0 at 3.63 ns) binds, and the reset of ``loop_phase[29]`` from
``rst_smp_q`` misses recovery by 0.23 ns on the same early tap. The round's
repair took setup to -0.50 ns::

       0* | ... |   -0.660 | ... | u_vloop.loop_phase\[31\]$_DFF_PN0_/D
    final | ... |   -0.500 | ... | u_vloop.loop_phase\[31\]$_DFF_PN0_/D

Its detailed route of the touched nets and the trunk nets was in a
guides-tiles round on one thread, with 37 violations, when the run was
stopped at 15:40 UTC in favour of run t17, whose route had ended. No final
layout of this run was made, and no sign-off, flat check, crossing report,
scan flush, deliverable 2 or hand-off view was run on it.
