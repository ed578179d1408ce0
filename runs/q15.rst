.. ===========================================================================
.. q15.rst
.. Partition with a hold margin between its clocks, not taken
.. ===========================================================================

Run q15: hold margin between the partition's clocks
===================================================

Run q15 built ``mtr_quad`` from commit 5e58134 with five flow jobs, in a
scratch checkout. That commit gave paths between two of the partition's
three clocks a hold uncertainty of 0.20 ns, 0.15 ns above the rest, so that
the partition would keep a margin for the top's separate clock trunks:
flat timing of run t9e with partition q14 had missed hold by up to
0.058 ns on the partition's scan hops from ``clk_smp`` into ``clk_qtr`` and
``clk_half`` registers (``runs/t9.rst``). Sign-off was run with every check
on its final layout (outside the workspace, so the lock was not compared),
and flat timing with the top of run t9e, each corner at sign-off's
extraction of both levels.

The flow placed 758 hold buffers against 482 in q14. Sign-off missed hold
at the fast corner on one functional crossing that the flow had not
buffered::

   fail hold/func/fast_1p32V_m40C: -0.008509 ns (at least 0), g_track[0].u_track.u_dropout/drop$_DFF_PN1_/Q to sts_drop[0]$_DFF_PN0_/D; 1 of 8850 endpoints miss, by 0.008509 ns in all

============================== ========== ==========
Figure                         q14        q15
============================== ========== ==========
power                          78.19 mW   78.31 mW
setup slack, sign-off          +0.096 ns  +0.084 ns
hold slack, sign-off           +0.033 ns  -0.009 ns
cell area                      616,969    622,410 um2
utilization                    50.80 %    51.12 %
flow time                                 39 min
============================== ========== ==========

Every other check passed except mutants (24 of 30, open as listed). Flat
timing of q15 with the t9e top still failed::

   FLAT TIMING: func fast hold worst slack -0.054 ns
   FLAT TIMING: func slow setup worst slack -0.158 ns
   FLAT TIMING: func slow hold worst slack -0.048 ns
   FLAT TIMING: shift fast hold worst slack -0.007 ns
   hold   clk_smp    clk_qtr       -0.054  u_quad1/sts_drop[0]$_DFF_PN0_/D
   setup  clk_qtr    clk_smp       -0.158  u_quad0/g_track[0].u_track.u_phase_acc/offset_step[13]$_DFF_PN0_/D

The top's ``clk_smp`` reaches the partition pins about 0.1 ns before
``clk_half`` and ``clk_qtr`` at slow and 0.02 to 0.05 ns before them at
fast (t9e extraction), and the flat check derates the three trunks, which
part at the clock divider. That skew takes hold from paths into the
divided clocks and setup from paths out of them, and a margin inside the
partition answers only the first, at the cost of 276 hold buffers. The
change was reverted (commit 1703414); the skew at the partition pins is
the cause to close at the top.
