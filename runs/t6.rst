.. ===========================================================================
.. t6.rst
.. Top on the q10 views with banded spine taps, repair and ECO
.. ===========================================================================

Run t6: top with banded spine taps and its ECO
==============================================

Run t6 built ``mtr_top`` in ``build/flow/mtr_top`` from synthesis of RTL
commit 98b1a05 on the views of partition run q10, the partition that
sign-off judges. The RTL differs from the frozen commit 0e2bebb in two
places, each with its reason from a report: ``rst_ctrl`` takes ``rst_n``
into one two-stage reset synchronizer and nothing else (sign-off crossings,
reset/rst_n, run t5), and ``apply`` keeps its four ``off_apply`` strobe
flip-flops apart (synthesis had merged them into one, run t5).

Changes from run t5
-------------------

The changes and their reasons are listed below.

==================================== ===================================================
Change                               Reason in run t5
==================================== ===================================================
clock trunks on columns 15 um apart  every trunk ran on the centre line, global routing
                                     overflowed in that column, and the incremental
                                     route after repair did not end
spine registers of each clock in     one tree over the spine's 2.2 mm clocked
four bands, each with its own tap,   ``u_vloop.step`` (``clk_half``) at 4.35 ns and its
tree and padding                     load ``u_vloop.loop_phase`` (``clk_smp``) at
                                     3.38 ns at the slow corner, -0.499 ns of setup
the flow's repair at global route    no repair had run after global routing
and its incremental routes
``SLEW_MARGIN`` 20 %                 a routed slew 4 % over its limit
ECO stage ``top-eco``, two rounds of hold read -0.93 ns with both corners loaded and
one corner each                      -0.06 ns with one, as in sign-off
``SKIP_REPORT_METRICS`` in the       the global-route report did not end; it had been
configuration                        given on the command line
==================================== ===================================================

Clock tree
----------

Each clock's spine registers fell into four bands of 51 to 52
(``clk_smp``), 133 (``clk_half``) and 344 to 345 (``clk_qtr``) registers.
The builder made trees of depth 2 to 7 below the twelve taps, and each tap
was padded to its own target. The flow's lines are given below for the
first tap of each clock, with both corners loaded as in the flow.

::

   [INFO FLW-0994] clk_smp_tap_0_buffer: 3 padding cells, 3.419 / 1.530 ns against 3.388 / 1.564 ns
   [INFO FLW-0994] clk_half_tap_0_buffer: 1 padding cells, 3.116 / 1.974 ns against 3.118 / 1.997 ns
   [INFO FLW-0994] clk_qtr_tap_0_buffer: 1 padding cells, 3.321 / 2.079 ns against 3.218 / 2.034 ns

With one corner loaded at the slow corner and placement parasitics, the
partition pins see ``clk_smp`` at 1.98 ns, ``clk_half`` at 2.09 to 2.11 ns
and ``clk_qtr`` at 2.03 to 2.04 ns, and the spine's mean register latency
is 3.41, 3.49 and 3.62 ns. The padding loop took 16 minutes of the 19-minute
tree step, because each trial estimates the parasitics of the whole top.

Global and detailed routing
---------------------------

The first global route ended without overflow in 31 s, against 81 s and an
overflowed centre column in run t5. The flow's repair then ran with both of
its incremental routes, each of which ended in 6 s.

::

   [INFO RSZ-0059] Removed 15 buffers.
   [INFO RSZ-0040] Inserted 33 buffers.
   [INFO RSZ-0051] Resized 52 instances: 52 up, 0 up match, 0 down, 0 VT
   Took 6 seconds: global_route -end_incremental ... congestion_post_repair_timing.rpt

The global-route report of the flow had not ended 7 minutes after the
repair began in the first attempt, and the stage was run again with
``SKIP_REPORT_METRICS``, now in the configuration. A first attempt at an
own repair between two full routes stopped on ``EST-0104`` (inconsistent
parasitics state), and the flow's own repair replaced it.

Detailed routing went from 19,825 violations to none in nine rounds, and
four rounds of antenna repair took 121 nets to none. The routed top holds
29,838 standard cells in 422,733 um2, 2,012 of them antenna diodes. The
route step took 54 minutes.

Sign-off of the routed base
---------------------------

A whole sign-off run on the base variant (``-D variant=base``, 8 jobs,
1,075 s) passed 27 checks and failed three, as listed below. The reset
crossing, setup and slew now pass, and their pending rows were stale.

::

   FAIL  crossings    6 of 7 items passed, 68 s
           fail pending/reset/rst_n: nothing fails under the pending row mtr_top:crossings:reset/rst_n: remove the row
   FAIL  electrical   17 of 20 items passed, 114 s
           fail capacitance/func/slow_1p08V_125C: 9 pins over; worst place6773/X 325 fF (at most 300), _40634_/Y 324.7 fF (at most 300)
   FAIL  slack        32 of 37 items passed, 116 s
           fail hold/func/fast_1p32V_m40C: -0.057875 ns (at least 0), det_w_ready[0] to u_quad0/det_ready; 4 of 5421 endpoints miss, by 0.1025 ns in all
   PASS  drc          3 of 3 items passed, 1067 s
   PASS  mutants      2 of 2 items passed, 1075 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s

Setup passes at every corner. The hold misses are the detector-ready
inputs, whose hold the flow leaves out after the tree, and the capacitance
misses are long routed nets above the flow's estimate. Both are for the
ECO.

Flat clocks and timing of the base
----------------------------------

``make flat-clocks`` and ``make flat-timing`` ran on the base variant with
partition q10. Every clock figure passes, as listed below with those of
run t5.

=============================================== ================= =================
Figure, slow corner                             run t5            run t6 base
=============================================== ================= =================
latest insertion delay                          4.021 ns          3.747 ns
skew in a domain, ``clk_smp`` / ``clk_half``     0.240 / 0.587 ns  0.223 / 0.308 ns
crossing skew ``clk_half`` to ``clk_smp``       -0.566 to 0.008   -0.299 to 0.047
crossing skew ``clk_smp`` to ``clk_half``       -0.034 to 0.523   -0.069 to 0.281
``clk_smp`` skew in ``shift``                   0.644 ns          0.365 ns
flat setup, slow                                -0.293 ns         +0.287 ns
flat hold, fast                                 -0.092 ns         -0.117 ns
=============================================== ================= =================

Flat hold misses at four endpoints. The worst are the detector-ready paths
into ``u_read/out_select`` of ``u_quad0`` and ``u_quad2`` (-0.117 and
-0.084 ns at the fast corner), the same miss as at the top. Two more lie
on scan hops, ``u_quad0/u_read/prime_pending`` (``clk_smp`` to
``clk_half``, -0.032 ns) and ``u_regs.cfg_drop_thr[6]`` (``clk_smp`` to
``clk_qtr``, -0.018 ns). The partition pins see ``clk_half`` about 0.1 ns
after ``clk_smp``, which the partition's own hold margin does not cover on
its shortest crossing hops.

ECO
---

The ECO was run four ways, each reading sign-off's extraction of the
layout. The results are listed below, all at the slow corner on the
extraction of the result, with the layout in ``build/flow/mtr_top``.

=========================================== ============ ================ ===============================
ECO                                         Setup, slow  Nets over 300 fF Other
=========================================== ============ ================ ===============================
none (base)                                 +0.09 ns     9 (325 fF)       hold -0.058 ns fast
slow round on the extraction alone          -0.29 ns     6 (410 fF)       4 pins over the slew limit
fast round alone (hold)                     +0.093 ns    9 (325 fF)       hold +0.074 ns, sign-off OPEN
slow round on the estimate, 40 % margin     +0.10 ns     2 (340 fF)       no slew miss
=========================================== ============ ================ ===============================

The slow round on the extraction alone read the annotated nets through
wire-load models (``EST-0027 no estimated parasitics``) and put 46 buffers
on 111 nets without their wires. The same attempt left five ``clk_smp``
trunk nets, which carry a non-default rule, open at their drivers after the
router's rip-up, with no violation reported. Sign-off's extraction found
them (``5 of 28937 loaded nets have no or partial parasitics``), and the
ECO now routes those nets afresh.

The slow round on the global-route estimate found 99 capacitance
violations at the 40 % margin and put in 108 buffers, with no setup
violation after them. Its result is the ``eco_setup`` variant, and the fast
round runs on it.

::

   [INFO RSZ-0036] Found 99 capacitance violations.
   [INFO RSZ-0038] Inserted 108 buffers in 114 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO FLW-0972] 217 nets routed again
   [INFO FLW-0973] 1 rounds of antenna repair after the ECO route

The fast round alone on the base layout, which sign-off judged OPEN with
its figures recorded, is given below.

::

   before the ECO (fast)
   worst slack min -0.06
   [INFO RSZ-0046] Found 9 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% |  -0.058 |  -0.103 | u_quad0/det_ready
   final |       0 |       9 |            0 |    +0.0% |   0.074 |   0.000 | u_solver.off_data[155]$_DFFE_PN0P_/SCD
   [INFO FLW-0972] 26 nets routed again

Sign-off of the final top
-------------------------

The whole sign-off run on the ``eco`` variant (8 jobs, recorded with
``--record``) ended OPEN. Every check passes but the capacitance items of
``electrical``, which the pending row covers.

::

   OPEN  electrical   15 of 19 items passed, 90 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout9623/X 342.9 fF (at most 300), fanout9634/X 327.1 fF (at most 300)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst fanout9623/X 308.6 fF (at most 300)
   PASS  slack        36 of 36 items passed, 90 s
   SIGNOFF OPEN mtr_top (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

The figures before and after are listed below.

============================ ================== ================== ==================
Figure                       t5                 t6 base            t6 with ECO
============================ ================== ================== ==================
setup, slow                  -0.499 ns          +0.09 ns           +0.099 ns
hold, all corners            -0.060 ns          -0.058 ns          +0.073 ns
nets over 300 fF             13 (366 fF)        9 (325 fF)         2 (343 fF)
slew misses                  1                  0                  0
reset crossing               fail               pass               pass
checks passed                26                 27                 29
standard-cell area           414,052 um2        422,733 um2        425,200 um2
power                        393 mW             394 mW             394 mW
============================ ================== ================== ==================

On the final layout the own checks give the figures below, with partition
q10.

=========================== ===================================================
Check                       Result
=========================== ===================================================
``make flat-clocks``        pass in both modes and at both corners
``make flat-timing``        setup +0.294 ns; hold -0.031 ns at the fast corner
                            on the scan hop into ``u_quad0/u_read/prime_pending``
``make crossing-report``    written, fails on the hold of ``clk_smp`` to
                            ``clk_half`` (-0.031 ns) and ``clk_qtr`` (-0.009 ns)
``make channels``           pass
``make scan-sim``           pass, 20 chains, 19,792 flip-flops
``make deliverable2``       pass, four Verilator starts
``make handoff-views``      every view of both levels, read back without a
                            warning by ``make handoff-check``
``make interface-check``    pass
=========================== ===================================================

Deliverable 2 also ran four-state in Icarus (``D2_SIM=icarus``) on the
routed netlist of the fast round alone (the layout that preceded the final
one by the slow round) and passed. It was not repeated on the final
netlist.

Not run on the final layout: the stricter antenna deck of the kit's rules,
and a release run from a clean checkout.
