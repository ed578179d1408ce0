.. ===========================================================================
.. ci_checks.rst
.. CI checks seen to fail on bad inputs
.. ===========================================================================

CI checks on bad inputs
=======================

Each check was run once on a copy of the placed database of run q5, or of
its constraints, with one fault put in. The copies were made by hand in an
OpenROAD session and with ``sed``, outside the repository. The clean
database passes both checks (``make -f flow/flow.mk ci-quad-check
check-floorplan``). Every bad input below stopped make with an error.

================================ ============================================= ===========================
Fault                            Command                                       Check that failed
================================ ============================================= ===========================
output delays of ``loop_err``    ``ci-quad-check MTR_CONSTRAINTS=DIR``         unconstrained endpoint
and ``loop_act`` removed         ``CI_SDC=DIR/mtr_quad_flow.sdc``
``off_apply`` misspelt in its    as above                                      constraint that matches
input delays                                                                   nothing
SRAM of track 1 unfixed and      ``ci-quad-check CI_ODB=macro.odb``            illegal macro
moved onto track 0's, x =
200.002 um
``VDD`` of one cell              ``ci-quad-check CI_ODB=supply.odb``           unconnected supply
disconnected
north-west SRAM flipped to MX    ``check-floorplan CHECK_ODB=orient.odb``      macro orientation
================================ ============================================= ===========================

The tools' own lines were:

::

   Warning: There are 16 unconstrained endpoints.
   CI-CHECK FAIL: check_setup reports unconstrained or unclocked timing (see above)

   [WARNING STA-0366] port 'off_aply' not found.
   CI-CHECK FAIL: constraint matches nothing: get_ports off_aply
   CI-CHECK FAIL: check_setup reports unconstrained or unclocked timing (see above)

   CI-CHECK FAIL: macro g_track\[1\].u_fifo/u_sram/u_macro is not fixed (PLACED)
   CI-CHECK FAIL: macro g_track\[1\].u_fifo/u_sram/u_macro is off the manufacturing grid at 200.002 1072.63
   CI-CHECK FAIL: macro g_track\[1\].u_fifo/u_sram/u_macro overlaps g_track\[0\].u_fifo/u_sram/u_macro

   CI-CHECK FAIL: supply pin _374_/VDD is not on a supply net

   CHECK-FLOORPLAN FAIL: g_track\[0\].u_fifo/u_sram/u_macro in the north row must be R0 and
   flush with the core top (MX, top at 1209.60)

The first version of the query wrapper caught only a query in which every
pattern failed. A list with one bad pattern among good ones passed it, and a
misspelt bus pattern (``smp_dat[*]``) stopped the SDC read with a bare
``stoi`` error. The wrapper now tries each pattern on its own. The pin-side,
keep-out, scan-chain and routing-layer rules of the floorplan check were not
tried on a bad input.

Checks of the routed partition
------------------------------

The two scripts that judge the routed partition were also seen to fail on a
bad input. The utilization check was run on a copy of the global-route
database of run q7 from which the four SRAMs had been removed in an
OpenROAD session outside the repository. The clock check was run on the
first tree of run q7, whose delay cells had been judged without their
wires. Both stopped make with an error, and both pass on the database of
run q7 as built.

================================ ================================================= ===========================
Fault                            Command                                           Check that failed
================================ ================================================= ===========================
SRAMs removed                    ``quad-utilization UTIL_ODB=nosram.odb``          utilization out of range
``clk_half`` padded 1.0 ns late  ``quad-clocks CLOCK_ODB=4_cts.odb CLOCK_SPEF=``   crossing skew
================================ ================================================= ===========================

The tools' own lines were:

::

   UTILIZATION: cells 612968 um2, macros 0 um2, core 1561883 um2, 39.25 %
   UTILIZATION FAIL: utilization 39.25 % lies outside 50 to 54 %

   CLOCKS FAIL: func slow clk_half: insertion delay 2.699 ns over 2.0 ns
   CLOCKS FAIL: func slow clk_smp to clk_half: skew 0.883 to 1.157 ns beyond 0.5 ns

The unplaced-instance rule of the utilization check and the within-domain
skew rule of the clock check were not tried on a bad input.
