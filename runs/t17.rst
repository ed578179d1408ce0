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
jobs. Its detailed route ran beside the end of t16's, at a lower priority
from 15:05 UTC.

Global route
------------

The route stage restarted from t16's ``4_cts.odb`` at 13:50 UTC. The trunk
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

The stage's setup repair ended at -0.82 ns on the estimate (t16: -0.79 ns),
at the velocity loop's ``loop_phase`` registers, as in t16.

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

The first ECO round stopped in its incremental global route with
congestion (GRT-0116), because the ECO session read the platform's
adjustment of 0.3 on every layer and then kept the clocks off Metal2. Since
commit 4bde780 the ECO sets the layers and capacities of the flow's global
route before its incremental route, and the three rounds were run again
from the same base layout at 15:40 UTC.
