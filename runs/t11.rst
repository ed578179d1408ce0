.. ===========================================================================
.. t11.rst
.. Clean make signoff of commit d6b1231, release 1.1 candidate
.. ===========================================================================

Run t11: make signoff of d6b1231
================================

Run t11 is ``make signoff`` from a clean clone of commit d6b1231 in the
project's workspace, with an empty ``build`` folder, started at 00:39 UTC
on 2026-12-26. Nothing was pulled into it while it ran. It carries the ECO
of commit 9f303c9, which run t10 did not have. The run took 3 h 08 min
and ended with::

   make signoff: failed: mtr_quad mtr_top

Every own check passed. Both levels failed on sign-off items that the
layout does not decide: the mutant bars of the locked testbench at both
levels, and at the top the record of release 1.0 and the partition's
verdict.

What it rebuilt
---------------

* The partition, with five flow jobs, is identical to run q14: the final
  netlist, DEF, LEF and the three Liberty views compare equal byte for
  byte with those of run t10.
* The top's base layout, with eight flow jobs, is identical to that of runs
  t9d and t10, and the layout after its three ECO rounds is identical to
  run t9f (final netlist and DEF compare equal). The ECO of 9f303c9 thus
  rebuilds from a clean checkout.

Sign-off
--------

The verdicts of the run and of the runs that followed it in the same
checkout are given below.

=================================== =============================== =================================
Run                                 Verdict                         Not passed
=================================== =============================== =================================
``mtr_quad``, in ``make signoff``   SIGNOFF OPEN, 29 checks pass    mutants open (24 of 30, listed)
``mtr_top``, in ``make signoff``    SIGNOFF FAIL, 28 checks pass    record (release 1.0 figures);
                                                                    mutants open (25 of 30, listed);
                                                                    levels open (partition OPEN)
``mtr_quad`` ``--release``          SIGNOFF FAIL, 29 checks pass    mutants (24 of 30)
``mtr_top`` ``--record``            SIGNOFF OPEN, 28 checks pass,   mutants open (25 of 30, listed);
                                    record written                  levels open (partition OPEN)
``mtr_top`` ``--release``           SIGNOFF FAIL, 29 checks pass,   mutants (25 of 30);
                                    record compared                 levels (partition FAIL)
=================================== =============================== =================================

The top's record check compared with the figures of release 1.0 and failed
on power (333.18 against 394.06 mW), cell area (399,540 against 426,027
um2), wire length (2,275,121 against 2,328,810 um) and excepted endpoints
(712 against 804), which are the changes of release 1.1. A run with
``--record`` then wrote the 15 figures of run t11 into
``runs/signoff.csv``, and the top's release run compared against them and
passed its record check. Both release runs failed on the mutant bars alone,
with the top's check of its levels following the partition's verdict. Every
other check, the lock included, passed.

Sign-off figures::

   mtr_quad: power_mw=78.194 setup_slack_ns=0.096014 hold_slack_ns=0.032785 cell_area_um2=6.1697e+05
   mtr_top:  power_mw=333.18 setup_slack_ns=0.069843 hold_slack_ns=0.04534  cell_area_um2=3.9954e+05

Both power goals pass: 78.19 mW against 78.6 mW a partition and 333.18 mW
against 334.9 mW for the block. At the top, DRC, LVS, IR drop, the
electrical limits, gate-level simulation and equivalence pass.

Own checks
----------

Every own check passed. The flat checks read sign-off's extraction of
each corner for both levels.

======================== ======= ===============================================
Check                    Result  Figure
======================== ======= ===============================================
quad-utilization         pass    50.80 %
quad-clocks              pass
xcheck                   pass
channels                 pass
flat-timing              pass    ``func``: setup +0.071 ns slow, hold +0.019 ns
                                 fast, +0.119 ns slow; ``shift``: hold +0.030 ns
                                 fast, +0.169 ns slow
flat-clocks              pass    skew in a domain 0.521 ns (``func``), 0.546 ns
                                 (``shift``), crossings -0.381 to +0.381 ns, slow
crossing-report          pass    every crossing positive, worst hold +0.019 ns
                                 (``clk_smp`` to ``clk_qtr``, fast)
scan-sim                 pass    20 chains, 19,794 flip-flops, 2,144 shifts
deliverable2             pass    5,476 ``clk_smp`` cycles, 30 resets, 2 applies
                                 in all 16 tracks
deliverable2-fourstate   pass    Icarus, four-state
======================== ======= ===============================================

The flat misses of run t10 (hold -0.058 ns at fast on the partition's scan
hops from ``clk_smp`` into ``clk_qtr`` and ``clk_half``) are closed by the
``clk_smp`` lead at the partition pins that 9f303c9 sets in the ECO's
fast round. The crossing report of this run is the deliverable 1 document
(Samburu-MTR Crossing Report), written by ``make crossing-report
QUAD_RUN=q14 TOP_RUN=t11`` from the run's flat tables.

Hand-off views
--------------

``make handoff-views handoff-check interface-check`` in the run's checkout
wrote the views of both levels from the final databases and read them back
in 4 min 10 s:

* The top's LEF has every pin of the database on its edge, and VDD and VSS
  as TopMetal2 pins at the west and east edges.
* Every level, corner and mode reads without a warning (HANDOFF VIEWS
  PASS).
* The interface check passes for 32 top-level ports, 37 partition ports
  and 21 registers.

Power of release 1.0 and release 1.1
------------------------------------

Sign-off's power check of each level on the workload, broken down by
``scripts/power_breakdown.py`` as in the power document (Samburu-MTR
Power, section 1.6), into ``build/power_t11`` of the run's checkout.
Release 1.0 is runs q10 and t7. The figures equal those of run t10 to the
digits given, because the partition is the same and the ECOs of t10 and
t11 changed no cell's activity class.

Partition by class:

================== ========== ========== ==========
Class              1.0 (q10)  t11        Change
================== ========== ========== ==========
flip-flops         40.92 mW   39.17 mW   -1.75 mW
clock tree         23.11 mW   10.69 mW   -12.42 mW
logic              15.27 mW   15.18 mW   -0.09 mW
SRAMs              10.92 mW   10.92 mW   0
data buffers       2.08 mW    2.05 mW    -0.03 mW
port buffers       0.18 mW    0.18 mW    0
total              92.48 mW   78.19 mW   -14.29 mW
================== ========== ========== ==========

Partition by unit, four tracks together:

=============================== ========== ==========
Unit                            1.0 (q10)  t11
=============================== ========== ==========
``g_track.u_track.u_farrow``    37.65 mW   37.49 mW
clock tree                      23.11 mW   10.69 mW
``g_track.u_fifo.u_sram``       11.14 mW   11.11 mW
``g_track.u_fifo``              6.14 mW    5.36 mW
``g_track.u_track.u_sync_det``  4.50 mW    4.46 mW
``g_track.u_track.u_ted``       2.76 mW    2.75 mW
``g_track.u_track.u_phase_acc`` 2.00 mW    1.62 mW
partition's own registers       1.99 mW    1.98 mW
``g_track.u_track.u_blk_err``   1.65 mW    1.22 mW
``g_track.u_track.u_dropout``   0.96 mW    0.95 mW
port buffers                    0.18 mW    0.18 mW
``u_read``                      0.16 mW    0.15 mW
flow buffers                    0.13 mW    0.13 mW
``g_track.u_track``             0.12 mW    0.13 mW
=============================== ========== ==========

Top by class:

================== ========== ========== ==========
Class              1.0 (t7)   t11        Change
================== ========== ========== ==========
partitions         369.92 mW  312.78 mW  -57.14 mW
flip-flops         9.39 mW    8.63 mW    -0.76 mW
clock tree         8.44 mW    6.21 mW    -2.23 mW
data buffers       4.32 mW    3.55 mW    -0.77 mW
logic              1.44 mW    1.44 mW    0
port buffers       0.56 mW    0.57 mW    +0.01 mW
spine              24.14 mW   20.40 mW   -3.74 mW
total              394.06 mW  333.18 mW  -60.88 mW
================== ========== ========== ==========

Spine by unit, sub-units counted in their parent:

================= ========== ==========
Unit              1.0 (t7)   t11
================= ========== ==========
clock tree        8.44 mW    6.21 mW
flow buffers      4.27 mW    3.51 mW
``u_vloop``       4.08 mW    4.01 mW
``u_wbus_pipe``   2.25 mW    2.34 mW
``u_solver``      2.03 mW    1.62 mW
``u_dsk_ctrl``    1.42 mW    1.48 mW
``u_regs``        0.76 mW    0.33 mW
port buffers      0.56 mW    0.57 mW
``u_clk_ctrl``    0.11 mW    0.11 mW
``u_srv_out``     0.09 mW    0.09 mW
``u_apply``       0.08 mW    0.08 mW
``u_rst_ctrl``    0.06 mW    0.06 mW
================= ========== ==========

The block draws 84.55 % of release 1.0. The partition's clock tree gave the
most (-12.42 mW a partition, -49.7 mW in all), then the gated flip-flops
(-1.75 mW a partition). At the top the trunk and leaf trees gave 2.23 mW,
the offset gates of the solver and register file 0.84 mW of unit power,
and the data buffers 0.77 mW, most of it the hold cells that the flow no
longer places (1,290 in run t7, 91 placed by the ECO here).

Why t11 is not the release
--------------------------

The mutant checks of this commit count only the locked testbench, which
catches 24 of 30 at the partition and 25 of 30 at the top against a bar of
26. Commit 0324194 adds a second bench beside the locked one
(Samburu-MTR Verification, section 5.4), which catches partition
mutants 9 and 11 and top mutant 15. With it the plain mutant checks pass
at both levels (26 of 30 each), so its two rows leave the open-items list.
Sign-off does not count a second bench at a release, so ``--release``
stays at 24 and 25 of 30 on any commit while the testbench is locked. The
release run is therefore a clean ``make signoff`` of a commit with that
bench and the record of this run, which should give SIGNOFF PASS at both
levels in its plain runs, and fail the release bars on mutants alone.

Sign-off of the later configuration on the t11 layouts
------------------------------------------------------

To see what that release run should give, the run's checkout was moved to
commit 1295515 (second bench, empty open-items list, record of t11) once
the runs above had ended, and sign-off was run again on the layouts of
t11, which that commit does not change. This is a check of the
configuration, not a clean run.

=================================== =============================== =================================
Run                                 Verdict                         Mutants
=================================== =============================== =================================
``mtr_quad``                        SIGNOFF PASS, 30 checks         26 of 30, 19 of 20 in control
``mtr_top``                         SIGNOFF PASS, 31 checks         26 of 30, 16 of 20 in control
=================================== =============================== =================================

The top's record check compared the 17 figures with the record of t11 and
passed, and its check of the levels read the partition's PASS. Both runs
took about 20 minutes on 6 and 12 threads. The release run must still be
a clean ``make signoff`` of one commit.
