.. ===========================================================================
.. t1.rst
.. First top placement and the partition's abstract
.. ===========================================================================

Runs t1 and t2: top placement on a partition abstract
=====================================================

Run t1 placed ``mtr_top`` with the four partitions as the abstract of the
placed partition (``3_place``). Placement was legal, but every path into a
partition failed by 6 to 13 ns:

::

   5.39 ^ u_quad0/clk_smp (mtr_quad)
 -10.16   -4.77   macro clock tree delay
  -0.59   -5.35   library setup time
                  -8.08   slack (VIOLATED)

Before its clock tree the partition's clock nets are unbuffered, and
``write_timing_model`` puts their delay into the views as a clock insertion of
10.16 ns, which the top subtracts from every capture at an ideal clock. The
abstract is now written from the partition after its tree and the repair that
follows it (``4_cts``, run q6), whose views carry 1.4 to 1.7 ns. Run t2 placed
the same top on it.

The flow SDC of the top also still timed ``test_mode`` and ``scan_en`` at 25 %
of ``clk_smp``, so that 1,400 endpoints behind the test muxes of the reset
and clock control failed. They are bounded by one shift period in the flow
SDC now, as in the partition's.

================================= ================== ==================
Figure                            t1                 t2
================================= ================== ==================
partition views from              3_place            4_cts
WNS, TNS (slow, ideal clocks)     -12.71, -3041 ns   +0.509, 0 ns
failing endpoints                 1,682              0
global placement overflow         4.76 % of tiles    3.75 % of tiles
================================= ================== ==================

Both runs read the partition views with ideal top clocks. Where the overflow
of 3.75 % lies was not examined, and no global route has judged it yet. The
top's flow SDC leaves 28 asynchronous inputs without an
input delay (bounded by ``set_max_delay``) and the three forwarded clock
ports without an output delay, which the CI check of the partition would
report for the top. The early sign-off run passes the top's constraints.
