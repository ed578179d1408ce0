.. ===========================================================================
.. q21.rst
.. Partition of the head, rebuilt for the top of run t21
.. ===========================================================================

Run q21: partition of the head
==============================

Run q21 built ``mtr_quad`` with eight flow jobs from commit 3c8bed2, in a
clean worktree of that commit with its own build folder
(``make -f flow/flow.mk quad-views FLOW_JOBS=8``). Its partition RTL, flow
and constraints equal those of commit 4d7db0c, from which run q20 was built,
and of commit f4bd8af, whose change lies in the spine's ``dsk_ctrl`` alone.
It was built again because the machine held no earlier build.

The flow took 76 minutes to the views, beside the deskew unit and bench
builds, with the same diodes and root balance as q20::

   [INFO FLW-0951] 166 antenna diodes beside the input pins
   [INFO FLW-0954] antenna diodes: 715 at SRAM inputs, 64 at gates driven by SRAMs
   [INFO FLW-0932] mean latency at slow, before the swaps: clk_smp 1.460 clk_half 1.533 clk_qtr 1.644 ns
   [INFO RSZ-0033] No hold violations found.

Each view was written in a session of its own on sign-off's extraction of
its corner, and gives the mean register latencies of q20:

   ========== ========= ========= =========
   Clock      fast      typical   slow
   ========== ========= ========= =========
   clk_smp    0.605 ns  0.911 ns  1.461 ns
   clk_half   0.602 ns  0.936 ns  1.533 ns
   clk_qtr    0.686 ns  1.026 ns  1.640 ns
   ========== ========= ========= =========

Sign-off
--------

``signoff run signoff/mtr_quad.toml -j 4`` at commit f4bd8af, whose deskew
bench holds the run oldflag, gives **SIGNOFF PASS** with 29 checks passed
in 3,566 s. The lock check was not applicable, because the worktree lies
outside the project's workspace. Every figure printed equals that of q20:

   ======================== ============
   Figure                   q21
   ======================== ============
   setup, slow              +0.047 ns
   hold, fast               +0.039 ns
   power                    78.39 mW
   cell area                634,193 um2
   mutants, all             26 of 30
   mutants, control         16 of 20
   ======================== ============

Own checks
----------

Run at commit 3c8bed2, whose check scripts equal those of f4bd8af:

============================ ==================================================
Check                        Result
============================ ==================================================
``antenna-quad``             0 gates above 200, 0 above 220, pass
``quad-utilization``         cells 634,193 um2, macros 230,082 um2, 51.83 %, pass
``quad-clocks``              pass in both modes; crossings -0.326 to +0.326 ns at slow, -0.145 to +0.145 ns at fast
============================ ==================================================

The layout picture of q20 (``runs/q20_layout.png``) stands for this one;
no new picture was drawn.
