.. ===========================================================================
.. t13.rst
.. Top of the mended deskew control, stopped at global route
.. ===========================================================================

Run t13: top of the mended deskew control, stopped at global route
==================================================================

Run t13 built ``mtr_top`` from commit d1115df in the checkout of run q16,
with eight flow jobs, on the views of partition q16 that
``make -f flow/flow.mk quad-views`` wrote on sign-off's extraction of each
corner (the flow change of that commit)::

   [INFO FLW-0953] fast view timed on .../quad_parasitics/parasitics/fast_1p32V_m40C.spef
   [INFO FLW-0953] typ view timed on .../quad_parasitics/parasitics/typ_1p20V_25C.spef
   [INFO FLW-0953] slow view timed on .../quad_parasitics/parasitics/slow_1p08V_125C.spef

Synthesis gave the top 31,855 cells (3.91e+05 um2), against 23,719
(3.18e+05 um2) in the release run t12. The growth is the deskew control: a
generic synthesis of ``dsk_ctrl`` alone gives 6,415 cells against 2,265
before the change, most of them the four vote candidates, each compared
with all 16 dues and counted, and the 16 subtractors of the settled test
(Samburu-MTR Deskew and Partition Logic, section 4.2). Placement and the
clock tree completed. Global route did not converge: after its first 30
extra iterations it disabled the double-width rule of the ``clk_smp`` trunk
to reduce congestion and started again, and at the 15th iteration of the
second set its congestion report still listed 11,781 overflowing edges::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_smp_trunk_buffer_3_net
   violation type: Horizontal congestion
           comment: capacity:0 usage:1 overflow:1

Nearly all of them lie in the spine between x = 1,200 and 2,000 um and
y = 1,600 and 2,200 um, north of the die centre. Where the cells of the
deskew control were placed was not read. The run was stopped there, about
1 h 40 min after its start, so it has no routed database, no sign-off and
no flat checks.

The most likely cause is the size of the vote and settled logic. The next
step is to evaluate the round's due over the cycles in which a round
is open, one candidate a cycle, which keeps the found-to-start latency of 4
``clk_half`` cycles that the locked testbench's late-start run needs, and
to compare the settled test on fewer bits. The partition of run q16 does
not change with it.
