.. ===========================================================================
.. q8.rst
.. Second routed mtr_quad and its whole sign-off run
.. ===========================================================================

Run q8: routed partition with the q7 fixes
==========================================

Run q8 took RTL commit 9186a40, exported from the repository, from
synthesis to GDS and views with the fixes that run q7 called for. The RTL
had grown since the outline was derived (run q4). Synthesis gave 36,629
cells without the 1,492 ABC buffers and 754,435 um2 with the SRAMs, where
run q4 had 33,442 cells and 711,887 um2. Placement reached 52.9 %
utilization before the tree.

Changes from run q7
-------------------

The changes and their reasons are listed below.

================================ ================================================
Change                           Reason in run q7
================================ ================================================
delay cells and their nets       a wire and a cell of one name broke the
named apart                      netlist for sign-off
buffer at each ``scan_in``       ports were buffered before the chains existed
``HOLD_SLACK_MARGIN`` 0.1 ns     hold -0.024 ns at the fast corner, 5 endpoints
``CAP_MARGIN`` 20 %              SRAM ``B_DOUT[6]`` net at 71.5 fF against 64 fF
``CTS_BUF_LIST`` buf_8, buf_4    1,092 ``sg13g2_buf_16`` in the tree (49,533 um2)
================================ ================================================

The tree builder used ``sg13g2_buf_8`` throughout, 1,179 of them in
27,809 um2, so the tree lost 21,700 um2. The mean register latencies after
padding were 1.648, 1.665 and 1.611 ns at the slow corner, with one
``sg13g2_dlygate4sd1_1`` on ``clk_half`` and an ``sd3_1`` and an ``sd2_1``
on ``clk_qtr``. Hold repair after the tree added 346 buffers at the larger
margin.

Routing
-------

Global routing ended without overflow at WNS -0.105 ns, on
``g_track[1].u_track.u_phase_acc/recentre_pending``, an RTL path that the
recentre change of the new RTL added. Layer use was 49.4 % on Metal2 and
41.3 % on Metal3. Detailed routing took 12 minutes to no violation, and one
round of antenna repair followed.

Results
-------

The figures of both routed runs are given below, from the flow's own
extraction and the project's checks.

================================= ==================== ====================
Figure                            q7                   q8
================================= ==================== ====================
RTL commit                        9e1da81              9186a40
WNS, TNS (slow)                   +0.082 ns, 0         +0.083 ns, 0
worst hold (fast)                 -0.014 ns            +0.067 ns
router violations, antennas       0, 0                 0, 0
wire length                       1,309,490 um         1,418,627 um
clock tree buffers                1,092 buf_16         1,179 buf_8
hold buffers (tree, route)        237, 8               346, 27
cell area, fill aside             612,979 um2          635,073 um2
utilization (own check)           53.98 %              55.39 %
insertion delay, latest (slow)    1.542 ns             1.600 ns
skew within a domain (slow)       0.174 ns             0.207 ns
crossing skew, worst (slow)       0.214 ns             0.227 ns
IR drop, VDD (flow)               1.22 %               1.14 %
================================= ==================== ====================

The clock figures come from the clock check at both corners. They are the
same in ``func`` and ``shift``, because the SDCs differ only in periods and
case analysis.

Utilization fails its check at 55.39 %. The smaller tree saved 1.4 points,
but the new RTL added 2.7 points at placement. The outline of section 2.1
of the implementation document was derived from run q4 with 5 % growth
after placement. The measured growth was 10.6 % in run q7 and 6.4 % in run
q8 (596,624 to 635,073 um2). A routed 52 % with the q8 netlist needs a core
of 1,664,000 um2, 6.5 % more than now, which moves the top's die as well.

Sign-off
--------

The whole sign-off run on the q8 database ended as follows:

::

   PASS  slack        42 of 42 items passed, 150 s
   PASS  routing      6 of 6 items passed, 310 s
   PASS  lvs          10 of 10 items passed, 360 s
   PASS  drc          3 of 3 items passed, 1292 s
   SIGNOFF FAIL mtr_quad (not signed off): 21 passed; failed: bench, coverage,
   mutants, gatesim, rtl, structure, crossings, record

Every q7 finding is gone: the netlist reads, no net lacks parasitics, hold
and capacitance pass at every corner and every port has its buffer.
Sign-off read setup +0.053 ns and hold +0.062 ns, against +0.083 and
+0.067 ns from the flow's single extraction.

The RTL moved on during the run (commits 8497926 and c0dc4ef changed the
deskew unit), so the rtl check compared the layout with a newer RTL than
the one built. The bench runs that fail do so on the RTL, and coverage and
mutants stop on them. The gate simulations fail from reset on the
synthesized and the final netlist alike, with the spine's outputs wrong as
well, so their cause is not in the layout and was not found here. Structure
and crossings need entries in the partition's sign-off configuration, and
record needs a first recorded run. Each failing item stands in
``signoff/pending``, with the utilization of the project's own check.

A second whole run on the same database, with the pending rows in place,
recorded the figures in ``runs/signoff.csv`` and ended as follows:

::

   SIGNOFF FAIL mtr_quad (not signed off): 21 passed; failed: bench; open:
   coverage, mutants, gatesim, rtl, structure, crossings

The bench failed only on pending rows of runs that pass on the newer RTL,
which were then removed. The rtl check then found 676 of 4,415 registers
changed, with four RTL commits past the layout.

