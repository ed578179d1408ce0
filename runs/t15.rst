.. ===========================================================================
.. t15.rst
.. Top with the registered candidate
.. ===========================================================================

Run t15: top with the registered candidate
==========================================

Run t15 built ``mtr_top`` from commit 30bb855 in the checkout of run t14,
with eight flow jobs, on the routed partition of run q16 and its views of
each corner's extraction. The route stage was started three times, with the
Metal2 reserve of global route at 0.4, 0.3 and 0.25 (commits 30bb855,
9a8f26a and 8b8f204), and the layout is that of the third start. Sign-off
ran in the same checkout at commit 67f3a74, whose RTL and flow are those of
the layout.

1. Placement and clock tree
---------------------------

Synthesis gave 30,810 cells, and the floorplan stage removed 6,081 ABC
buffers. Global placement left no cell in the channel between the
partitions and 521 in the edge channels (27,736 in the spine), and the due
registers of each partition lay by its pins again, between y = 762 and
2,153 um. After the tree setup was -0.998 ns before repair and -0.033 ns
after it, on the velocity loop's phase register as in run t12, which had
-1.170 and -0.062 ns::

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -0.998 | -1.5 | -2.2 | 11 | u_clk_ctrl.u_sync_div.data_sync_q1$_DFF_P_/D
  16* | 0 | 8 | 4 | 0 | 3 | +0.0% | -0.033 | -0.0 | -0.0 | 11 | u_vloop.loop_phase\[15\]$_DFF_PN0_/D

2. Global route
---------------

The table gives the overflowing edges that each start's congestion reports
listed after 5 to 20 extra iterations.

=============== ====== ====== ====== ======
Metal2 reserve  5      10     15     20
=============== ====== ====== ====== ======
0.4             2,519  1,858  2,073  
0.3             483    308    281    308
0.25            26     3      ended  
=============== ====== ====== ====== ======

At 0.4 and 0.3 every overflowing edge was vertical, one track over, in the
spine between y = 1,400 and 1,700 um. The first start was stopped at the
16th iteration. At 0.25 the iterations ended after the 14th. Against run t12 the nets that cross
a line across the spine grew by 3 to 20 % (1,036 against 976 at y =
1,500 um), the cost of the vote's connections between the north and south
partitions. The second start began a second set of iterations with the
trunks' double-width rule disabled and was stopped. At 0.25 global route
ended with no overflow::

   Metal2          230739        120932           52.41%             0 /  0 /  0
   Total          1110387        356271           32.09%             0 /  0 /  0

and the stage's repair left -0.026 ns of setup (run t12: -0.099 ns).

3. Detailed route
-----------------

Detailed routing started from a Metal2 load a third above that of run t12
(885,994 um against 665,484 um after two iterations), and Metal2 shorts
made most of its violations::

   Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5 To..a1 To..l1
   Metal Spacing     5825      0    127    179     25      0     17
   Short            14467      1    631   1289     77      1      8

Its violations fell from 35,404 after the first iteration to 0 after the
15th, about 90 minutes, against 21,387 and six iterations in run t12. The
antenna repair then found 127, 16 and 5 nets in three rounds, each
followed by another detailed route that again reached no violation after
the first two. The third began at 419 violations and fell to 88 after
three iterations, and its guides-tiles iteration then ran for 38 minutes
without a report at 45 violations::

   [INFO ANT-0002] Found 5 net violations.
   [INFO DRT-0199]   Number of violations = 419.
   [INFO DRT-0199]   Number of violations = 125.
   [INFO DRT-0199]   Number of violations = 88.
   [INFO DRT-0195] Start 3rd guides tiles iteration.
       Completing 60% with 45 violations.

The run was stopped there at 02:41 UTC, with no final database, so it has
no ECO rounds, no sign-off and no flat checks. A route this slow to clear
Metal2 after each antenna round is the cost of the lower Metal2 reserve;
the next run should judge, at global route, whether the vote's north-south
nets can move to Metal4 and TopMetal1, before it routes in detail again.
