.. ===========================================================================
.. f2.rst
.. Placement of both levels after the apply-path fix
.. ===========================================================================

==============================================
Run f2: Both Levels Placed, Apply Path Fixed
==============================================

Run f2 repeated run f1 at commit 0e2bebb, in which the apply strobe of each
track ends at the track's own offset-step register, so the partition's
``off_apply`` flip-flop drives one gate per load. The flow, work folder and
thread count were those of run f1.

The twenty ``off_apply`` endpoints of run f1 are gone. The partition's worst
setup slack at detailed placement is now positive:

::

    detailed place report_worst_slack
    worst slack max 0.31

After the clock tree and the constraints read again with propagated clocks,
repair found no setup violation. Hold repair inserted 128 buffers, mostly on
the SRAM write data, and ended 0.009 ns short of its 0.1 ns margin, so the
worst hold slack in the flow is +0.091 ns:

::

    repair_timing -setup_margin 0 -hold_margin 0.1 ...
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 322 endpoints with hold violations.
          130 |       0 |     128 |            0 |    +0.2% |  -0.009 |  -0.039 | ...

The top placed on this partition's abstract with a worst setup slack of
+0.92 ns at ideal clocks.

================================= ========== ==========
Figure                            f1         f2
================================= ========== ==========
partition cells synthesized       38,361     38,341
partition WNS placed              -0.43 ns   +0.31 ns
partition setup after the tree    -0.010 ns  met
partition utilization, placed     53 %       53 %
partition utilization, tree       55 %       55 %
top WNS placed                    +0.73 ns   +0.92 ns
================================= ========== ==========

The tree's clock padding uses ``sg13g2_dlygate4sd1_1`` on ``clk_half``, the
cell whose simulation model in ``rtl/sim`` moves its output by a
non-blocking assignment. That model is meant for the matched delay of the
clock root only, so gate-level simulation of this netlist would delay the
partition's ``clk_half`` by one simulation step. The padding cell must be
changed before the next gate-level run. The utilization after the tree is
still above 54 %, and the outline is to be derived again at RTL freeze.
