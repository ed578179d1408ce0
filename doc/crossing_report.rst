.. Written by 'make crossing-report' from the flat timing of partition run q10 and top run t7.
.. ===========================================================================
.. crossing_report.rst
.. Worst slack of the six clock crossings
.. ===========================================================================

=============================
Samburu-MTR Crossing Report
=============================

1. Crossings
============

The six directed crossings among ``clk_smp``, ``clk_half`` and ``clk_qtr``
are timed flat in ``func`` as single-cycle paths at the faster clock, with
the top and all four partitions in one netlist and the parasitics listed
in section 3. Each corner is timed in a session of its own. The worst
slack of each crossing is given below in ns.

=================== =========== =========== ========== ==========
Crossing            Setup, slow Setup, fast Hold, slow Hold, fast
=================== =========== =========== ========== ==========
clk_smp to clk_half +0.694      +2.743      +0.219     +0.037
clk_smp to clk_qtr  +0.880      +2.629      +0.165     +0.035
clk_half to clk_smp +0.426      +2.860      +0.180     +0.034
clk_half to clk_qtr +4.849      +8.138      +0.168     +0.035
clk_qtr to clk_smp  +0.611      +3.354      +0.419     +0.106
clk_qtr to clk_half +1.509      +6.933      +0.861     +0.301
=================== =========== =========== ========== ==========

The worst path of each crossing at the slow corner for setup and at the
fast corner for hold is listed below.

=================== =========== ============================================================ ======================================================================
Crossing            Check       Startpoint                                                   Endpoint
=================== =========== ============================================================ ======================================================================
clk_smp to clk_half setup, slow ``u_vloop.act_in[5]$_DFF_PN0_/Q``                            ``u_vloop.act_pair[5]$_DFF_PN0_/D``
clk_smp to clk_half hold, fast  ``u_quad0/g_track[3].u_track.u_farrow/sum_4[9]$_DFF_PN0_/Q`` ``u_quad0/u_read/prime_pending$_DFF_PN0_/SCD``
clk_smp to clk_qtr  setup, slow ``_42353_/Q``                                                ``u_solver.solve_count[4]$_DFFE_PN0P_/D``
clk_smp to clk_qtr  hold, fast  ``u_quad3/g_track[3].u_track.u_sync_det/search$_DFF_PN1_/Q`` ``u_quad3/drop_thr_q[5]$_DFF_PN0_/SCD``
clk_half to clk_smp setup, slow ``u_vloop.step[0]$_DFF_PN0_/Q``                              ``u_vloop.loop_phase[47]$_DFF_PN0_/D``
clk_half to clk_smp hold, fast  ``u_quad1/g_track[0].u_fifo/wr_data[11]$_DFF_PN0_/Q``        ``u_quad1/g_track[0].u_fifo/pair_data[11]$_DFFE_PN0P_/SCD``
clk_half to clk_qtr setup, slow ``u_vloop.integ[16]$_DFF_PN0_/Q``                            ``u_regs.reg_rdata[4]$_DFFE_PN0P_/D``
clk_half to clk_qtr hold, fast  ``u_quad1/nomark_count[1]$_DFFE_PN0P_/Q``                    ``u_quad1/nomark_seen[1]$_DFF_PN0_/D``
clk_qtr to clk_smp  setup, slow ``u_quad3/off_shadow[1]$_DFF_PN0_/Q``                        ``u_quad3/g_track[0].u_track.u_phase_acc/offset_step[12]$_DFF_PN0_/D``
clk_qtr to clk_smp  hold, fast  ``u_quad2/drop_thr_q[3]$_DFF_PN0_/Q``                        ``u_quad2/stuff_count[10]$_DFFE_PN0P_/SCD``
clk_qtr to clk_half setup, slow ``u_regs.cfg_kp[2]$_DFFE_PN0P_/Q``                           ``u_vloop.prop[11]$_DFF_PN0_/D``
clk_qtr to clk_half hold, fast  ``u_quad0/nomark_seen[0]$_DFF_PN0_/Q``                       ``u_quad0/ovf_count[0]$_DFFE_PN0P_/SCD``
=================== =========== ============================================================ ======================================================================

2. Multicycle exceptions
========================

No constraint file of either level holds a multicycle exception, so no
crossing relies on a divider phase.

3. Inputs
=========

The flat timing read the files below. Kit files are named from
``$PDK_ROOT`` and ``$FLOW_HOME``, layouts by the run that built them and
constraints by the commit that last changed them.

===================================================================================================== ======================
File                                                                                                  Source
===================================================================================================== ======================
``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib``                            ORFS platform
``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib``                            ORFS platform
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib`` PDK
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib`` PDK
``/var/cache/samburu/release/build/flow/mtr_quad/results/ihp-sg13g2/mtr_quad/base/6_final.spef``      outside the repository
``/var/cache/samburu/release/build/flow/mtr_quad/results/ihp-sg13g2/mtr_quad/base/6_final.v``         outside the repository
``/var/cache/samburu/release/build/flow/mtr_top/results/ihp-sg13g2/mtr_top/eco/6_final.spef``         outside the repository
``/var/cache/samburu/release/build/flow/mtr_top/results/ihp-sg13g2/mtr_top/eco/6_final.v``            outside the repository
``/var/cache/samburu/release/constraints/mtr_top_func.sdc``                                           outside the repository
===================================================================================================== ======================
