.. ===========================================================================
.. q20.rst
.. Partition with the last deskew mends and SRAM antenna diodes
.. ===========================================================================

Run q20: partition with the last deskew mends
=============================================

Run q20 built ``mtr_quad`` from commit 4d7db0c with eight flow jobs, in a
clean worktree of that commit with its own build folder. Its RTL carries
the deskew FIFO's lead judged at the spine's read count (Samburu-MTR Deskew
and Partition Logic, section 1.4), and its flow the SRAM antenna diodes of
run q19::

   [INFO FLW-0951] 166 antenna diodes beside the input pins
   [INFO FLW-0954] antenna diodes: 715 at SRAM inputs, 64 at gates driven by SRAMs

The flow took 62 min to the views (clock tree 14 min 18 s, global route
3 min 47 s, detailed route 13 min 19 s), with no overflow, no routing
violation and no antenna violation after one repair round. The root
balance swapped nothing, with ``clk_smp`` 0.184 ns before ``clk_qtr`` and
no root cell of its own, and the hold ECO found no pin under its margin
(worst hold +0.04 ns at fast on the extraction)::

   [INFO FLW-0932] mean latency at slow, before the swaps: clk_smp 1.460 clk_half 1.533 clk_qtr 1.644 ns
   [INFO RSZ-0033] No hold violations found.

The views give these mean register latencies:

   ========== ========= ========= =========
   Clock      fast      typical   slow
   ========== ========= ========= =========
   clk_smp    0.605 ns  0.911 ns  1.461 ns
   clk_half   0.602 ns  0.936 ns  1.533 ns
   clk_qtr    0.686 ns  1.026 ns  1.640 ns
   ========== ========= ========= =========

Sign-off
--------

``signoff run signoff/mtr_quad.toml -j 6`` at commit b9c33d9, whose
partition inputs equal those of 4d7db0c and whose deskew bench holds the
three new runs, gives **SIGNOFF PASS** with 29 checks passed. The lock
check was not applicable, because the worktree lies outside the project's
workspace. The figures against q18:

   ======================== ============ ============
   Figure                   q18          q20
   ======================== ============ ============
   setup, slow              +0.119 ns    +0.047 ns
   hold                     +0.047 ns    +0.039 ns
   power                    78.41 mW     78.39 mW
   cell area                631,001 um2  634,190 um2
   mutants, all             26 of 30     26 of 30
   mutants, control         17 of 20     16 of 20
   ======================== ============ ============

The worst setup path is ``loop_phase[11]`` to ``loop_phase_q[11]``. The
survivors are the due of a track that is not aligned
(``age_limited[3]`` stuck at 0), the late start's ``start`` inverted, the
Farrow ``not`` of ``save_h1`` and the starved flag's ``fill[6]`` stuck at
1, and in the control draw ``keep_drop``'s ``drop_count != 0`` at 1,
``suspect`` held at 1, bit 1 of the stuff count's increment and the SRAM
read's ``sram_odd`` load at 1, as in earlier draws of this RTL.

Own checks
----------

============================ ==================================================
Check                        Result
============================ ==================================================
``antenna-quad``             0 gates above 200, 0 above 220, pass
``quad-utilization``         cells 634,193 um2, macros 230,082 um2, 51.83 %, pass
``quad-clocks``              pass in both modes; ``clk_smp`` skew 0.457 ns at slow, crossings -0.326 to +0.326 ns at slow
============================ ==================================================

Layout
------

``runs/q20_layout.png`` was made by ``scripts/layout_picture.py`` from a
DEF of the final database (``scripts/write_def.tcl``). The SRAMs sit at
the top and bottom edges with their pins facing the logic, and the cells
fill the middle at 0.57 of a 15 um tile on the mean.

.. image:: q20_layout.png
