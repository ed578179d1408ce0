.. ===========================================================================
.. t12.rst
.. Release run of release 1.1, make signoff of d16450a
.. ===========================================================================

Run t12: release run of release 1.1
===================================

Run t12 is ``make signoff`` from a clean clone of commit d16450a in the
project's workspace, with an empty ``build`` folder, started at 15:43 UTC
on 2026-12-26 on a machine whose build cache was empty. Nothing was pulled
into it while it ran. The commit carries the second bench (commit 0324194),
an empty open-items list and the record of run t11 in ``runs/signoff.csv``.
Other layout runs and checks ran beside it, so its time is no measure of
the flow. It ended with::

   SIGNOFF PASS mtr_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mtr_top: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff: every level and own check passed

   real    288m19.505s

Both levels
-----------

Both levels gave SIGNOFF PASS, and every own check passed.

=================== =============================== ==========================================
Level               Verdict                         Notes
=================== =============================== ==========================================
``mtr_quad``        SIGNOFF PASS, 30 checks         mutants 26 of 30 and control passing with
                                                    the second bench, 24 of 30 by the locked
                                                    testbench alone
``mtr_top``         SIGNOFF PASS, 31 checks         record of t11 compared and passed, levels
                                                    passed, mutants 26 of 30, 25 by the locked
                                                    testbench alone
=================== =============================== ==========================================

The sign-off figures equal those of run t11 to every digit printed, and
those of the partition equal run q14's::

   mtr_quad: power_mw=78.194 setup_slack_ns=0.096014 hold_slack_ns=0.032785 cell_area_um2=6.1697e+05 synth_cells=37790
   mtr_top:  power_mw=333.18 setup_slack_ns=0.069843 hold_slack_ns=0.04534  cell_area_um2=3.9954e+05 synth_cells=23715

The layouts of t11 are not on this machine, so the final netlists and DEF
were not compared byte for byte. The figures, the 712 excepted endpoints
and every own-check figure below repeat those of t11.

Own checks
----------

======================== ======= ===============================================
Check                    Result  Figure
======================== ======= ===============================================
quad-utilization         pass    50.80 %
quad-clocks              pass
xcheck                   pass
channels                 pass
flat-timing              pass    ``func``: setup +0.071 ns slow, hold +0.019 ns
                                 fast, +0.119 ns slow
flat-clocks              pass
crossing-report          pass    every crossing positive
scan-sim                 pass    20 chains, 19,794 flip-flops, 2,144 shifts
deliverable2             pass    5,476 ``clk_smp`` cycles, 30 resets, 2 applies
                                 in all 16 tracks
deliverable2-fourstate   pass    Icarus, four-state
======================== ======= ===============================================

These flat checks are those of commit d16450a, which read the flow's
netlists without the antenna diodes. Run f4 read the same layouts with the
diodes kept and every driver not fully annotated held to 50: no driver was
left unannotated, and the figures moved by at most 10 ps (flat setup
+0.070 ns, hold +0.019 ns at fast, every crossing positive,
``runs/f4.rst``).

Release bars
------------

After the run, ``signoff run --release`` at each level in the run's
checkout (six jobs each, side by side) failed on the mutant bar alone,
because a release counts only the locked testbench::

   mtr_quad: fail all: 80 % (at least 85), 24 of 30 caught
             SIGNOFF FAIL mtr_quad (not signed off): 29 passed; failed: mutants
   mtr_top:  fail all: 83.333 % (at least 85), 25 of 30 caught
             SIGNOFF FAIL mtr_top (not signed off): 30 passed; failed: mutants

Every other check passed, the top's record and levels included. The same
bars failed in the same way on run t11. They cannot pass while the
testbench is locked.

The hand-off views of these layouts were written and read back with the
flow of commit d1115df in run f4 (``make handoff-views handoff-check
interface-check``, which passed in 4 min 3 s), on sign-off's extraction of
each corner. Those of the commit's own flow were made on the t11 layouts
(``runs/t11.rst``).
