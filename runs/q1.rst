.. ===========================================================================
.. q1.rst
.. First placement of mtr_quad
.. ===========================================================================

Run q1: first placement of mtr_quad
===================================

The partition RTL at commit 3671186 was synthesized and placed on the first
derived outline (1408.80 x 1296.54 um). Synthesis gave 40,220 cells
(792,819 um2 with the SRAMs), twice the plan's 17,000 cells, with the four
Farrow interpolators at 6,810 cells each.

Detailed placement ended with WNS -1.78 ns and TNS -2,740 ns at the slow
corner over 6,689 endpoints. Sorting the failing endpoints by start point and
clock pair showed three causes:

::

   2241   -1.265  clk_smp>clk_smp rst_smp_n > g_track[*].u_track.u_farrow
   1560   -1.664  clk_smp>clk_smp scan_en > g_track[*].u_track.u_farrow
     31   -0.505  clk_smp>clk_smp g_track[*].u_track.u_farrow > g_track[*].u_track.u_farrow
      9   -0.271  clk_smp>clk_half g_track[*].u_track.u_dropout > g_track[*].u_fifo

``rst_smp_n`` carried the 70 % budget of a registered data port, but it feeds
a reset tree of about 2.4 ns to 4,000 registers (recovery check arrived at
6.31 ns against 5.05 ns). The flow SDC gave ``scan_en`` a 25 % budget at the
functional period, although it is static in both signed-off modes. Both were
constraint faults. The resets now leave 75 % of the period to the partition
and ``scan_en`` and ``test_mode`` are bounded by one shift period in the flow
SDC only.

The remaining two groups are RTL paths: a 34-stage carry chain in the Farrow
Horner stage (``window[28]`` to ``low2_2[15]``, 5.47 ns) and the dropout flag
running combinationally through the partition read control into the
``read_pos`` adder on ``clk_half``. Both were reported with start point, end
point, stages and module to the RTL owners.

================================= ============ ============
Figure                            q1           q2
================================= ============ ============
WNS (slow)                        -1.78 ns     -0.38 ns
TNS (slow)                        -2,740 ns    -5.92 ns
failing endpoints                 6,689        42
================================= ============ ============

The hold figure of this run was not recorded.
