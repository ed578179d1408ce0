.. ===========================================================================
.. q18.rst
.. Partition with the mended deskew FIFO
.. ===========================================================================

Run q18: partition with the mended deskew FIFO
==============================================

Run q18 built ``mtr_quad`` from commit adbf4a4 with eight flow jobs. Its
RTL carries both mends of the deskew control at the partition (Samburu-MTR
Deskew and Partition Logic, sections 1.2 and 1.4): a track's missed flag
admits a mark only while the late window is open, and a fresh mark that
leaves a fill of 512 and above marks the track as ahead. The floorplan,
pins, grid, clock and repair scripts are those of q17.

The flow was started at 22:43 UTC on 2026-12-27 and restarted itself from
synthesis at the route stage, because the top's synthesis had copied the
spine's changed RTL into the flow's source folder in the meantime and ORFS
judges by file dates. The inputs of the partition did not change, but the
global-route database of the second pass differs from that of the first
(sha1 c09628b2 against 5fc25a92), so the flow's repeatability at eight jobs
is not shown by this run. The second pass took 45 min to the final layout::

   4_1_cts                         1108           1084
   5_1_grt                          234           1066
   5_2_route                        845           3161
   Total                           2677           3161

Global route ended with no overflow and detailed route with no violation.
The flow's own final report reads setup +0.14 ns.

Clock root balance
------------------

On sign-off's slow extraction, with the port drivers of the flow's
constraints, the three clocks reached their registers at 1.649 ns
(``clk_smp``), 1.609 ns (``clk_half``) and 1.720 ns (``clk_qtr``). The
first form of the balance step, inside the hold ECO, inserted one
``sg13g2_buf_2`` at the port of ``clk_smp`` and one at that of
``clk_half`` and read 1.724, 1.695 and 1.720 ns. Its new nets were timed
without wire, and the cells stood at the pins, where the one on
``clk_smp`` drove the port net's 670 um to the register tree's root. The
slow view written after it gave::

   [INFO FLW-0962] clk_smp mean register latency at slow: 1.985 ns
   [INFO FLW-0962] clk_half mean register latency at slow: 1.747 ns
   [INFO FLW-0962] clk_qtr mean register latency at slow: 1.629 ns

The balance became a session of its own (commit 1f2f43c) that reads the
layout as the views do, slow extraction without port drivers, and only
swaps the masters of the tree step's root delay cells, so that every net
keeps its extraction. The final database was rebuilt from the flow's
``6_1_fill`` and the ECO run again. No swap came nearer than the layout as
routed, and ``clk_smp``, the earliest, has no root cell::

   [INFO FLW-0932] mean latency at slow, before the swaps: clk_smp 1.447 clk_half 1.522 clk_qtr 1.628 ns
   [WARNING FLW-0933] clk_smp is 0.181 ns early and has no root delay cell
   [INFO FLW-0936] 0 root cells swapped, 0 nets to route again

So ``clk_half`` reaches its registers 0.073 ns after ``clk_smp`` in the
slow view, where q17's view gave 0.34 ns, and ``clk_qtr`` 0.175 ns after.
The views of the final layout give::

   ========== ========= ========= =========
   Clock      fast      typical   slow
   ========== ========= ========= =========
   clk_smp    0.597 ns  0.903 ns  1.452 ns
   clk_half   0.602 ns  0.934 ns  1.525 ns
   clk_qtr    0.682 ns  1.019 ns  1.627 ns
   ========== ========= ========= =========

Hold ECO and the netlist simulation
-----------------------------------

The hold ECO found three SRAM address pins under its margin of 0.03 ns at
the fast corner (+0.023, +0.013 and +0.006 ns) and put a delay cell ahead
of each. Sign-off of that layout with ``sg13g2_dlygate4sd1_1`` there passed
29 checks and failed the netlist simulation of the final partition::

   FAIL  gatesim      17 of 24 items passed, 1045 s
           fail final/test=skew: fails from seed3: BENCH FAIL 2 errors, after: 9859.1 ns ERROR track 13
                symbol 1163 of word 0 after its first start decoded 0 (lane 0xcebf)

The project's model of ``sg13g2_dlygate4sd1_1`` is written for the top's
matched clock delay: its output follows its input's edges only, so from a
random start state it holds a random value until the input first
toggles. One of the cells sat on read address bit 1 of track 1, which does
not toggle before the first read, and the first word after the first start
came from the wrong entry on track 13 (the same RTL passes with that random
start). The ECO now uses ``sg13g2_dlygate4sd2_1``, whose model is the
kit's, and the final database was rebuilt and the ECO run again.

Sign-off
--------

Sign-off of the final layout (six jobs, at commit 1f2f43c, whose RTL and
benches are those of adbf4a4)::

   PASS  slack        42 of 42 items passed, 720 s
   PASS  gatesim      24 of 24 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 1363 s
   PASS  mutants      2 of 2 items passed, 1363 s
   SIGNOFF PASS mtr_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks pass on that layout. ``quad-utilization`` gives 51.64 %.
``quad-clocks`` gives an insertion delay of at most 1.863 ns, a skew of at
most 0.408 ns in a domain (``clk_smp``) and crossings of -0.319 to
+0.313 ns at the slow corner, against 0.5 ns, in both modes. These figures
are read with the port drivers of the partition's constraints, as sign-off
reads them, and give ``clk_half`` 0.046 ns before ``clk_smp`` on the mean.

The table gives the figures of q17 after its ECO and of q18, from
sign-off.

============================== ========== ==========
Figure                         q17        q18
============================== ========== ==========
power, workload                78.48 mW   78.41 mW
setup slack, sign-off          +0.095 ns  +0.119 ns
hold slack, sign-off           +0.051 ns  +0.047 ns
cell area                      630,941    631,001 um2
synthesized cells              39,320     39,328
wire length                    1.46 m     1.46 m
utilization                    51.63 %    51.64 %
crossings, quad-clocks, slow   -0.453 to  -0.319 to
                               +0.489 ns  +0.313 ns
============================== ========== ==========

The mutant check over all modules catches 26 of 30, and the control draw
17 of 20. By the locked testbench alone the draw over all modules catches
70 %, which is what binds at a release. The figures were not recorded
(no ``--record``): the record check passed against those of q17.
