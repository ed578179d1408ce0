.. ===========================================================================
.. f1.rst
.. Placement of both levels at the RTL of the bench fixes
.. ===========================================================================

=====================================================
Run f1: Both Levels Placed After the Bench Fixes
=====================================================

Run f1 took both levels from synthesis to placement at commit 9908fd2, the
RTL with the recentre drop record, the dropout and late-mark fixes of the
deskew FIFO, and the loop and solver gains for the supported read signal. It
used the flow of ``flow/flow.mk`` (``top-place``) in a work folder of its own,
with four threads.

The partition grew to 38,361 synthesized cells (757,261 um2 with the SRAMs),
and placement reached 53 % utilization on the outline of run q5. The worst
setup path at detailed placement is new:

::

    Startpoint: off_apply_q$_DFF_PN0_ (clocked by clk_smp)
    Endpoint: g_track[3].u_track.u_phase_acc/recentre_pending$_DFF_PN0_
      0.35  off_apply_q/Q
      2.32  g_track[3].u_track.u_phase_acc/place5930/X (six buffers)
      5.45  data arrival time
     -0.43  slack (VIOLATED)

The partition's one ``off_apply`` flip-flop drives the phase accumulators of
all four tracks. Its fan-out buffering takes 2 ns, and the accumulator's
recentre logic takes the rest. Twenty endpoints fail the same way. The repair
after the clock tree brought the worst slack to -0.010 ns, which is inside
the planned 5 % of the period, but the cause is a missing register stage, so
the fix is in the RTL: each track gets its own copy of the strobe next to its
accumulator.

The top placed on the partition's abstract with a worst setup slack of
+0.73 ns at ideal clocks. The spine synthesized to 23,699 cells against the
plan's 15,000.

==================== ========= ==========
Figure               q5 / t2   f1
==================== ========= ==========
partition cells      33,442    38,361
partition placed     50.3 %    53 %
partition WNS placed +0.130 ns -0.43 ns
top WNS placed       +0.509 ns +0.73 ns
==================== ========= ==========

The utilization after the tree (55 %) is above the 54 % limit, so the
partition outline is to be derived again from this cell area at RTL freeze.
