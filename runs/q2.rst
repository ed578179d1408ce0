.. ===========================================================================
.. q2.rst
.. Placement with the corrected budgets, and the CI supply check
.. ===========================================================================

Run q2: corrected budgets and unconnected repair buffers
=======================================================

With the reset and scan-enable budgets of run q1 corrected, placement of RTL
commit 6c1cb03 ended with WNS -0.38 ns and TNS -5.92 ns. Only RTL paths were
left:

::

   10   -0.375  clk_smp>clk_half g_track[*].u_track.u_dropout > g_track[*].u_fifo
   32   -0.285  clk_smp>clk_smp g_track[*].u_track.u_farrow > g_track[*].u_track.u_farrow

The CI check then failed on the placed database:

::

   CI-CHECK FAIL: supply pin g_track\[2\].u_fifo/wire9757/VDD is not on a supply net
   ...
   CI-CHECK FAIL: 2004 more supply pins are not on a supply net

The buffers that ``repair_design`` adds after global placement have no supply
connection until a later ORFS step runs ``global_connect``. A hook now runs
``global_connect`` after detailed placement (and after the tree), and the
check passed on the same database after detailed placement was repeated.

================================= ============ ============
Figure                            before       after
================================= ============ ============
supply pins off a supply net      2,024        0
``check_power_grid`` VDD, VSS     pass         pass
================================= ============ ============

``check_power_grid`` alone did not see these buffers.
