.. ===========================================================================
.. q4.rst
.. Partition outline derived from placed area
.. ===========================================================================

Run q4: outline from the placed cell area
=========================================

Run q4 (RTL commit 62f80db) met setup at placement (WNS +0.030 ns, TNS 0)
on the first outline of 1408.80 x 1296.54 um, which had been derived from the
synthesized area of run q1. The RTL had since shrunk from 40,220 to 34,568
cells, and the placed utilization was only 44.0 %:

::

   utilization 44.0 % (cells 555081 um2, macros 230082 um2, core 1785582 um2)

At the planned 52 % on the routed database, with 5 % growth for the tree and
the repairs after it, the core is 1,563,302 um2. The die ratio of 1.2 with a
326 um spine fixes the partition width as 1.2 times the core height less
144 um, which gives a core of 1299.36 x 1202.04 um (2707 sites by 318 rows)
and an outline of 1314.72 x 1217.16 um. Run q5 placed the same netlist on it.

================================= ================== ==================
Figure                            q4                 q5
================================= ================== ==================
partition outline                 1408.80 x 1296.54  1314.72 x 1217.16
core area                         1,785,582 um2      1,561,883 um2
utilization at placement          44.0 %             50.3 %
WNS, TNS (slow)                   +0.030, 0 ns       +0.130, 0 ns
global placement overflow         0.32 % of tiles    0.67 % of tiles
================================= ================== ==================

The 5 % growth is an estimate until the partition is routed.
