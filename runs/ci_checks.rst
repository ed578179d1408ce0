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

Run time of make ci
-------------------

``make ci`` ran its parts one after another, each signoff run with four
threads. On a clean clone at commit fbd32d5 it took 28 min 30 s, of which the
top's mutants took 13 min and the partition flow through placement 6.4 min.
``check-floorplan`` ran twice, once within ``ci-quad-place`` and once more as
a part of its own. The partition's mutants were not run.

The parts now run at once, each in a make of its own that writes its own log
to ``build/ci``. The target names of the parts are ``mutants-top``,
``mutants-quad``, ``early-quad`` (the partition through placement with both
checks and its early run), ``early-top`` (the top's synthesis and its early
run), ``coverage-top``, ``coverage-quad``, ``bench-top``, ``bench-quad`` and
``lint``. A failed part stops no other part, and ``make ci`` prints the log
of every failed part at the end and then fails. The partition's mutants were
added, and ``check-floorplan`` runs once. Each signoff run keeps its own
``--out`` folder. The flow's copies of the sources are made before the parts
start, so the two flow parts only read them.

The part times below come from three trials on a clean clone with an empty
``HOME``. The before column ran the targets of the old ``make ci`` one by
one, in its order, with four threads each. The other two ran ``.ci/run``. The
4-thread trial ran three parts at once, the top's mutants with two threads
and every other part with one. The 8-thread trial ran four parts at once, the
top's mutants with four threads, the partition's with two and every other
part with one. Other jobs ran on the machine during every trial. In the
8-thread trial the load average was 14.3 on average and 18.1 at most, so
other jobs held about nine of the 15 cores. The bench gained its twelfth run
between the 4-thread and the 8-thread trial, which lengthens every bench,
coverage and mutant part of the latter.

In the before column the partition's mutants ran with three threads after
``make ci``. Its partition row adds the second ``check-floorplan`` (3 s) and
the partition's early run (30 s) to ``ci-quad-place``, and its top row holds
the rest of ``early``. The table gives each part's time.

======================== ================ ================ ================
Part                     Before (s)       4 threads (s)    8 threads (s)
======================== ================ ================ ================
mutants, top             792              1,383            939
mutants, partition       402              988              562 (failed)
partition to placement   417              482              619
top synthesis and early  123              107              107
coverage, top            124              287              364
coverage, partition      111              239              333
bench, top               67               123              159
bench, partition         61               137              152
lint                     13               17               18
**make ci**              **1,710**        **1,384**        **939**
======================== ================ ================ ================

The trials ran these commits with the new ``Makefile`` copied in.

================ ======== ================== ============ ===========
Trial            Commit   Wall time          CPU in use   Exit status
================ ======== ================== ============ ===========
before           fbd32d5  28 min 30 s        not recorded 0
4 threads        5cae51a  23 min 4 s         361 %        0
8 threads        8a8d751  15 min 40 s        543 %        2
================ ======== ================== ============ ===========

In the 8-thread trial every part passed except ``mutants-quad``. The
twelve-run bench of commit 8a8d751 catches 26 of 30 partition mutants and
15 of 20 in control logic, which meets both bars, so the pending row
``mtr_quad:mutants`` no longer covers a failure, and signoff fails the run
until the row is removed:

::

   mutants-quad: FAIL  mutants      2 of 3 items passed, 561 s
   mutants-quad:         fail pending/*: nothing fails under the pending row mtr_quad:mutants: remove the row
   ci: mutants-quad FAILED in 562 s
   make ci: 939 s
   make ci: failed: mutants-quad

The default thread counts are set for the CI machine's 15 cores: nine for the
top's mutants, three for the partition's, three for the partition flow and
two for every other signoff run, all nine parts at once. The top's mutants
then take an estimated 8 min (about 3.5 min of model build and the last
proofs, which do not divide over threads, plus about 2,400 thread-seconds of
runs), and the partition flow about 7 min, so ``make ci`` should take about
9 min. This figure was not measured, because no trial could use the whole
machine.

The part wrapper was seen to fail once on a bad input. With the period of
``clk_bus`` set to 20 ns in a copy of ``constraints/mtr_top_func.sdc``,
``make ci CI_PART_LIST="early-top bench-quad lint"`` went on to pass
``bench-quad`` and ``lint``, then printed the log of ``early-top`` and
failed:

::

   early-top: FAIL  sdc          21 of 23 items passed, 44 s
   ci: early-top FAILED in 100 s
   ci: bench-quad passed in 125 s
   ==== build/ci/early-top.log
   ...
           fail period/func: clk_bus: 20 ns (at most 10, [[timing.clock]] period_ns)
   ...
   make ci: failed: early-top
