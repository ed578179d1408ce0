.. Written by 'make crossing-report' from the flat timing of partition run q10 and top run t6.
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
clk_smp to clk_half +0.719      +2.765      +0.040     -0.031
clk_smp to clk_qtr  +0.783      +2.400      +0.037     -0.009
clk_half to clk_smp +0.302      +2.864      +0.322     +0.081
clk_half to clk_qtr +4.245      +7.904      +0.161     +0.028
clk_qtr to clk_smp  +0.482      +3.389      +0.569     +0.166
clk_qtr to clk_half +1.495      +6.907      +0.816     +0.287
=================== =========== =========== ========== ==========

The worst path of each crossing at the slow corner for setup and at the
fast corner for hold is listed below.

=================== =========== ============================================================ ======================================================================
Crossing            Check       Startpoint                                                   Endpoint
=================== =========== ============================================================ ======================================================================
clk_smp to clk_half setup, slow ``u_vloop.err_in[25]$_DFF_PN0_/Q``                           ``u_vloop.pair[27]$_DFF_PN0_/D``
clk_smp to clk_half hold, fast  ``u_quad0/g_track[3].u_track.u_farrow/sum_4[9]$_DFF_PN0_/Q`` ``u_quad0/u_read/prime_pending$_DFF_PN0_/SCD``
clk_smp to clk_qtr  setup, slow ``u_vloop.loop_phase[15]$_DFF_PN0_/Q``                       ``u_regs.cfg_lock_thr[8]$_DFFE_PN0P_/SCD``
clk_smp to clk_qtr  hold, fast  ``u_quad3/g_track[3].u_track.u_sync_det/search$_DFF_PN1_/Q`` ``u_quad3/drop_thr_q[5]$_DFF_PN0_/SCD``
clk_half to clk_smp setup, slow ``u_vloop.step[2]$_DFF_PN0_/Q``                              ``u_vloop.loop_phase[15]$_DFF_PN0_/D``
clk_half to clk_smp hold, fast  ``u_quad1/g_track[0].u_fifo/wr_data[11]$_DFF_PN0_/Q``        ``u_quad1/g_track[0].u_fifo/pair_data[11]$_DFFE_PN0P_/SCD``
clk_half to clk_qtr setup, slow ``u_vloop.integ[19]$_DFF_PN0_/Q``                            ``u_regs.reg_rdata[7]$_DFFE_PN0P_/D``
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

===================================================================================================== ==============
File                                                                                                  Source
===================================================================================================== ==============
``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib``                            ORFS platform
``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib``                            ORFS platform
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib`` PDK
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib`` PDK
``build/flow/mtr_quad/results/ihp-sg13g2/mtr_quad/base/6_final.spef``                                 run q10
``build/flow/mtr_quad/results/ihp-sg13g2/mtr_quad/base/6_final.v``                                    run q10
``build/flow/mtr_top/results/ihp-sg13g2/mtr_top/eco/6_final.spef``                                    run t6
``build/flow/mtr_top/results/ihp-sg13g2/mtr_top/eco/6_final.v``                                       run t6
``constraints/mtr_top_func.sdc``                                                                      commit 98b1a05
===================================================================================================== ==============
