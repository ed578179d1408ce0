.. Written by 'make crossing-report' from the flat timing of partition run q14 and top run t11.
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
the top and all four partitions in one netlist. Each corner is timed in a
session of its own. The slow figures come from sign-off's slow extraction
of both levels (maximum RC) and the fast figures from its fast extraction
(minimum RC). The SPEF read for each level at each corner is listed below
with the capacitance unit of its header.

====== ========= === ======= ==================================================================================
Corner Level     Run C_UNIT  SPEF
====== ========= === ======= ==================================================================================
slow   partition q14 1.12 PF ``/work/rel11/build/signoff/flat_quad_parasitics/parasitics/slow_1p08V_125C.spef``
slow   top       t11 1.12 PF ``/work/rel11/build/signoff/flat_top_parasitics/parasitics/slow_1p08V_125C.spef``
fast   partition q14 0.88 PF ``/work/rel11/build/signoff/flat_quad_parasitics/parasitics/fast_1p32V_m40C.spef``
fast   top       t11 0.88 PF ``/work/rel11/build/signoff/flat_top_parasitics/parasitics/fast_1p32V_m40C.spef``
====== ========= === ======= ==================================================================================

The worst slack of each crossing is given below in ns.

=================== =========== =========== ========== ==========
Crossing            Setup, slow Setup, fast Hold, slow Hold, fast
=================== =========== =========== ========== ==========
clk_smp to clk_half +1.062      +2.764      +0.150     +0.045
clk_smp to clk_qtr  +1.073      +2.738      +0.119     +0.019
clk_half to clk_smp +0.071      +2.869      +0.249     +0.052
clk_half to clk_qtr +6.018      +8.831      +0.135     +0.050
clk_qtr to clk_smp  +0.521      +3.323      +0.331     +0.090
clk_qtr to clk_half +2.284      +7.554      +0.231     +0.061
=================== =========== =========== ========== ==========

The worst path of each crossing at the slow corner for setup and at the
fast corner for hold is listed below.

=================== =========== ================================================================ ======================================================================
Crossing            Check       Startpoint                                                       Endpoint
=================== =========== ================================================================ ======================================================================
clk_smp to clk_half setup, slow ``u_vloop.err_in[25]$_DFF_PN0_/Q``                               ``u_vloop.pair[37]$_DFF_PN0_/D``
clk_smp to clk_half hold, fast  ``u_vloop.loop_phase[48]$_DFF_PN0_/Q``                           ``u_dsk_ctrl.en_q[12]$_DFF_PN0_/SCD``
clk_smp to clk_qtr  setup, slow ``_42433_/Q``                                                    ``u_solver.fit_offset[5]$_DFFE_PN0P_/D``
clk_smp to clk_qtr  hold, fast  ``u_quad1/g_track[3].u_track.u_sync_det/since[6]$_DFFE_PN0P_/Q`` ``u_quad1/blk_len_q[9]$_DFF_PN0_/SCD``
clk_half to clk_smp setup, slow ``u_vloop.step[1]$_DFF_PN0_/Q``                                  ``u_vloop.loop_phase[31]$_DFF_PN0_/D``
clk_half to clk_smp hold, fast  ``u_quad3/g_track[0].u_fifo/drop_pos[9]$_DFFE_PN0P_/Q``          ``u_quad3/g_track[0].u_fifo/skip_smp[3]$_DFF_PN0_/SCD``
clk_half to clk_qtr setup, slow ``u_vloop.integ[16]$_DFF_PN0_/Q``                                ``u_regs.reg_rdata[4]$_DFFE_PN0P_/D``
clk_half to clk_qtr hold, fast  ``u_quad1/ovf_count[1]$_DFFE_PN0P_/Q``                           ``u_quad1/ovf_seen[1]$_DFF_PN0_/D``
clk_qtr to clk_smp  setup, slow ``u_quad0/off_shadow[0]$_DFF_PN0_/Q``                            ``u_quad0/g_track[0].u_track.u_phase_acc/offset_step[13]$_DFF_PN0_/D``
clk_qtr to clk_smp  hold, fast  ``u_solver.queue[70]$_DFF_PN0_/Q``                               ``u_vloop.loop_phase[12]$_DFF_PN0_/SCD``
clk_qtr to clk_half setup, slow ``u_regs.cfg_kp[1]$_DFFE_PN0P_/Q``                               ``u_vloop.prop[11]$_DFF_PN0_/D``
clk_qtr to clk_half hold, fast  ``u_solver.queue[173]$_DFF_PN0_/Q``                              ``u_dsk_ctrl.due_q[144]$_DFF_PN0_/SCD``
=================== =========== ================================================================ ======================================================================

2. Multicycle exceptions
========================

No constraint file of either level holds a multicycle exception, so no
crossing relies on a divider phase.

3. Inputs
=========

The flat timing read the files below. Kit files are named from
``$PDK_ROOT`` and ``$FLOW_HOME``, layouts by the run that built them,
parasitics by the extraction and run they come from, and constraints by
the commit that last changed them.

===================================================================================================== =====================================
File                                                                                                  Source
===================================================================================================== =====================================
``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib``                            ORFS platform
``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib``                            ORFS platform
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib`` PDK
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib`` PDK
``/work/rel11/build/signoff/flat_quad_parasitics/parasitics/fast_1p32V_m40C.spef``                    sign-off's fast extraction of run q14
``/work/rel11/build/signoff/flat_quad_parasitics/parasitics/slow_1p08V_125C.spef``                    sign-off's slow extraction of run q14
``/work/rel11/build/signoff/flat_top_parasitics/parasitics/fast_1p32V_m40C.spef``                     sign-off's fast extraction of run t11
``/work/rel11/build/signoff/flat_top_parasitics/parasitics/slow_1p08V_125C.spef``                     sign-off's slow extraction of run t11
``build/flow/mtr_quad/results/ihp-sg13g2/mtr_quad/base/6_final.v``                                    run q14
``build/flow/mtr_top/results/ihp-sg13g2/mtr_top/eco/6_final.v``                                       run t11
``constraints/mtr_top_func.sdc``                                                                      commit 98b1a05
===================================================================================================== =====================================
