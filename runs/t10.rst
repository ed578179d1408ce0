.. ===========================================================================
.. t10.rst
.. Clean make signoff of commit b6c91f7, the candidate for release 1.1
.. ===========================================================================

Run t10: make signoff of b6c91f7
================================

Run t10 is ``make signoff`` from a clean clone of commit b6c91f7 in the
project's workspace, with an empty ``build`` folder, started at 20:07 UTC
on 2026-12-25; nothing was pulled into it while it ran. It is the
candidate for release 1.1 and is not a release: it does not give SIGNOFF
PASS at either level, and two own checks fail. A first clean run of
commit bc23dbd was stopped after 50 minutes, in the partition's flow,
because the tap search of that commit's ECO had been seen to run for over
half an hour in its sizing round (run t9e); b6c91f7 mends that. The run
took 3 h 10 min and ended with::

   make signoff: failed: mtr_quad flat-timing mtr_top crossing-report

What it rebuilt
---------------

* The partition, with five flow jobs, is identical to run q14: the final
  netlist and DEF compare equal byte for byte.
* The top's base layout, with eight flow jobs, is identical to that of run
  t9d, and the layout after its three ECO rounds is identical to run t9e
  (final netlist and DEF compare equal). The figures of t10 at the top are
  therefore those of t9e.

Sign-off
--------

========== ============================================ ===================================
Level      Verdict                                      Not passed
========== ============================================ ===================================
mtr_quad   SIGNOFF OPEN, 29 checks pass                 mutants open (24 of 30, listed)
mtr_top    SIGNOFF FAIL, 28 checks pass                 record (release 1.0 figures);
                                                        mutants open (25 of 30, listed);
                                                        levels open (partition OPEN)
========== ============================================ ===================================

The top's record check compared with the figures of release 1.0 (run t7)
and failed on power (333.18 against 394.06 mW), cell area (399,714 against
426,027 um2), wire length and excepted endpoints, which are the changes of
release 1.1. The lock check passed at both levels. Sign-off figures::

   mtr_quad: power_mw=78.194 setup_slack_ns=0.096014 hold_slack_ns=0.032785 cell_area_um2=6.1697e+05
   mtr_top:  power_mw=333.18 setup_slack_ns=0.18069 hold_slack_ns=0.032005 cell_area_um2=3.9971e+05

Both power goals pass: 78.19 mW against 78.6 mW a partition and 333.18 mW
against 334.9 mW for the block.

Own checks
----------

======================== ======= ===============================================
Check                    Result  Figure
======================== ======= ===============================================
quad-utilization         pass    50.80 %
quad-clocks              pass
xcheck                   pass
channels                 pass
flat-timing              FAIL    hold -0.058 ns func fast, -0.051 ns func slow,
                                 -0.012 ns shift fast; setup +0.134 ns
flat-clocks              pass
crossing-report          FAIL    clk_smp to clk_qtr hold -0.058 ns (fast),
                                 clk_smp to clk_half hold -0.019 ns (fast)
scan-sim                 pass    20 chains, 19,794 flip-flops, 2,144 shifts
deliverable2             pass    5,476 clk_smp cycles, 30 resets, 2 applies
deliverable2-fourstate   pass    Icarus, four-state
======================== ======= ===============================================

The flat and crossing misses are the partition's scan hops from
``clk_smp`` into ``clk_qtr`` and ``clk_half`` registers, on which the top's
clock trunks take about 0.09 ns at fast (analysis in ``runs/t9.rst``, run
t9e, and ``runs/q15.rst``).

Power of release 1.0 and of this candidate
------------------------------------------

Sign-off's power check of each level on the workload, broken down by
``scripts/power_breakdown.py`` as in the power document (Samburu-MTR
Power, section 1.6), into ``build/power_r11`` of the run's checkout.
Release 1.0 is runs q10 and t7.

Partition by class:

================== ========== ========== ==========
Class              1.0 (q10)  t10        Change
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
Unit                            1.0 (q10)  t10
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
Class              1.0 (t7)   t10        Change
================== ========== ========== ==========
partitions         369.92 mW  312.78 mW  -57.14 mW
flip-flops         9.39 mW    8.63 mW    -0.76 mW
clock tree         8.44 mW    6.20 mW    -2.24 mW
data buffers       4.32 mW    3.55 mW    -0.77 mW
logic              1.44 mW    1.44 mW    0
port buffers       0.56 mW    0.57 mW    +0.01 mW
spine              24.14 mW   20.40 mW   -3.74 mW
total              394.06 mW  333.18 mW  -60.88 mW
================== ========== ========== ==========

Spine by unit, sub-units counted in their parent:

================= ========== ==========
Unit              1.0 (t7)   t10
================= ========== ==========
clock tree        8.44 mW    6.20 mW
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

The block draws 84.5 % of release 1.0. The partition's clock tree gave the
most (-12.42 mW a partition, -49.7 mW in all), then the gated flip-flops
(-1.75 mW a partition); at the top the trunk and leaf trees gave 2.24 mW,
the offset gates of the solver and register file 0.84 mW of unit power,
and the data buffers 0.77 mW, most of it the hold cells that the flow no
longer places (1,290 in run t7, 102 placed by the ECO here).
