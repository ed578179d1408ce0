.. ===========================================================================
.. own_checks.rst
.. Flat and top checks on bad inputs and first data
.. ===========================================================================

Flat and top checks
===================

Four scripts judge the figures that sign-off leaves out at the top. They
are run by the make targets of ``scripts/checks.mk`` listed below, and each
target fails where its script fails. Tables and logs go to ``build/flat``.

=================== ============================== =====================================================
Target              Script                         Judges
=================== ============================== =====================================================
``flat-timing``     ``scripts/flat_timing.tcl``    setup and hold of the top and its four partitions in
                                                   one netlist, both modes, both corners
``flat-clocks``     ``scripts/flat_clocks.tcl``    insertion delay (5.1 ns), skew within each domain
                                                   (0.6 ns) and at crossing registers (0.5 ns)
``crossing-report`` ``scripts/crossing_report.py`` deliverable 1, written to ``doc/crossing_report.rst``
``channels``        ``scripts/check_channels.tcl`` plain channels of at most 25 um
=================== ============================== =====================================================

The two flat scripts run in ``sta``, one mode and one corner a session,
because with several corners loaded a generated clock's latency mixes them.
They read the netlists of both levels with their antenna diodes, which
``make flat-netlists`` writes from the final databases as the hand-off
netlists are (``build/flat_netlists``), link ``mtr_top``, and read
sign-off's extraction of the corner: the top's SPEF, and the partition's
SPEF once for each instance (``read_spef -path u_quadN``). Either script
stops with a ``FAIL`` line when a file is missing, a cell has no Liberty
view, a SPEF line names an object that the netlists lack, the SDC warns, or
more than 50 loaded drivers are not fully annotated, partly or not at all.
Every such driver is listed, with the loads that its parasitics leave out,
in ``timing_MODE_CORNER_unannotated.tsv`` (``clocks_...`` for
``flat-clocks``) beside the tables, and the log shows the first ten.

The flow's final netlists (``6_final.v``) leave out the antenna diodes,
which the extraction names. Read with them, the scripts fail on the SPEF
lines that name the diodes.

Bad inputs
----------

Each script was run once on an input spoilt by hand outside the
repository. Every run below exited with status 1.

======================= ================================================ ============================================
Script                  Bad input                                        Rule that failed
======================= ================================================ ============================================
``flat_timing.tcl``     partition netlist of run q8 with the buffer      SPEF lines not read
                        ``fanout8221`` removed
``flat_timing.tcl``     ``FLAT_QUAD_SPEF`` naming a missing file         input not readable
``flat_clocks.tcl``     top netlist of the trial top after its tree,     skew within ``clk_smp`` in ``shift``
                        one ``sg13g2_buf_8`` of the ``clk_smp`` tree
                        swapped for ``sg13g2_dlygate4sd3_1``
``crossing_report.py``  a copy of the constraints with a                 multicycle exception without a divider
                        ``set_multicycle_path`` whose comment names no   phase
                        phase (``--root``)
``check_channels.tcl``  placed top with ``u_quad1`` moved 10 um south    channel between partitions
======================= ================================================ ============================================

The tools' own lines were:

::

   FLAT TIMING: 16 loaded drivers not fully annotated (limit 50)
   FLAT TIMING FAIL: func slow 24 SPEF lines not read

   FLAT TIMING FAIL: func slow cannot read /var/cache/samburu/build/h26/missing.spef

   shift  slow   clk_smp     19451   3.376   3.206   3.893   0.687  3.479
   FLAT CLOCKS FAIL: shift slow clk_smp skew 0.687 ns over 0.6 ns

   CROSSING REPORT FAIL: constraints/mtr_top_func.sdc:156 names no divider phase in its comment

   CHANNELS: between u_quad1/u_quad0         25.12 um
   CHANNELS FAIL: between u_quad1/u_quad0 is 25.12 um wide, over 25.0 um

The same top netlist as built passes the clock check in ``shift`` at the
slow corner with a ``clk_smp`` skew of 0.382 ns. The stale-table rule of the
crossing report and the unlinked-cell rule of the flat scripts were not
tried on a bad input.

First data
----------

No routed top existed while the scripts were written. They were first run
on the routed partition of run q8 and a trial top after its clock tree
(``4_cts.odb`` of a top flow against the q8 views), whose netlist was
written by OpenROAD and whose parasitics were estimated from placement. The
figures below are therefore estimates for the top's nets. The trial top
already has the present die, so its channel between the partitions of a
column is 90.72 um with the smaller q8 partition, and the channel check
fails on it.

The clock figures at the slow corner in ``func`` are given below in ns.

=================== ======== ======== ======== ===================
Clock               Mean     Earliest Latest   Skew in the domain
=================== ======== ======== ======== ===================
``clk_smp``         3.353    3.206    3.400    0.194
``clk_half``        4.254    4.102    4.421    0.319
``clk_qtr``         4.283    4.123    4.342    0.219
=================== ======== ======== ======== ===================

Insertion delay and skew within each domain pass, but both divided clocks
reach their registers about 0.9 ns after ``clk_smp``, and every crossing
between ``clk_smp`` and a divided clock misses the 0.5 ns target (0.72 to
1.13 ns). Most of it comes from the divider's own register. ``div_half_q`` is an
``sg13g2_sdfrbpq_1`` with a fan-out of five, so its clock-to-output is
0.83 ns with a 0.90 ns output slew, and the clock mux after it takes
0.43 ns. The matched ``clk_smp`` branch (``sg13g2_dlygate4sd1_1`` and its
mux) takes 0.52 ns. Flat timing on the same data shows the cost, at the
slow corner and then at the fast one:

::

   setup  clk_half   clk_smp       -0.747  u_vloop.loop_phase[33]$_DFF_PN0_/D
   hold   clk_smp    clk_qtr       -0.804  u_quad3/off_shadow[27]$_DFF_PN0_/SCD

   hold   clk_smp    clk_qtr       -0.318  u_quad3/off_shadow[32]$_DFF_PN0_/SCD

At the fast corner the crossing skew stays within 0.49 ns and the clock
check passes. In ``shift`` every register is on ``clk_smp``, and its skew
over the die is 0.382 ns.

Run q9 with the top after its tree
----------------------------------

The targets ``flat-timing`` and ``flat-clocks`` were then run whole on the
routed partition of run q9 and the top of the main flow after its clock
tree (``4_cts.odb``, built on the q9 views), again with the top's netlist
written by OpenROAD and its parasitics estimated from placement. Only eight
drivers of the partitions are partly annotated there. The channel check
passes on this top, with 15.12 um between the partitions of each column,
22.68 um at the north and south edges and 20.16 um at the west and east
edges.

The clock figures are given below in ns. Skew at crossings is the widest
capture less launch latency over the six directed crossings.

====== ====== =================== =================== ==================== ================
Mode   Corner Latest register     Skew, ``clk_smp``   Skew, divided clocks Crossing skew
====== ====== =================== =================== ==================== ================
func   slow   3.850               0.213               0.396, 0.248         -0.538 to 0.460
func   fast   1.786               0.096               0.290, 0.131         -0.271 to 0.269
shift  slow   3.799               0.516                                    none
shift  fast   1.759               0.290                                    none
====== ====== =================== =================== ==================== ================

Only ``clk_qtr`` to ``clk_smp`` at the slow corner misses its target, with
``clk_qtr`` registers up to 0.538 ns after the ``clk_smp`` registers they
feed. The divided clocks now follow ``clk_smp`` by 0.01 to 0.32 ns on the
mean at both corners, against 0.9 ns on the trial top. The worst slacks
are given below in ns.

====== ====== ========== ========== ==========================================
Mode   Corner Setup      Hold       Worst hold path
====== ====== ========== ========== ==========================================
func   slow   +0.061     -0.095     ``clk_smp`` to ``clk_qtr``,
                                    ``u_quad3/blk_err[29]``
func   fast   +2.091     -0.076     the same endpoint
shift  slow   +14.332    -0.016
shift  fast   +18.868    -0.043
====== ====== ========== ========== ==========================================

The hold misses rest on parasitics of the top estimated from placement,
so they are no verdict on the routed top.

Run q10 with the top after its tree
-----------------------------------

The partition was routed again as run q10, and the top of the main flow
was built again on its views. Both targets were run whole on run q10 and
that top after its tree, with the top's parasitics again estimated from
placement. Twelve drivers of the partitions are partly annotated, and the
channel check passes with the widths given above.

The clock figures are given below in ns.

====== ====== =================== =================== ==================== ================
Mode   Corner Latest register     Skew, ``clk_smp``   Skew, divided clocks Crossing skew
====== ====== =================== =================== ==================== ================
func   slow   3.748               0.209               0.462, 0.296         -0.361 to 0.354
func   fast   1.775               0.103               0.315, 0.138         -0.266 to 0.265
shift  slow   3.672               0.462                                    none
shift  fast   1.744               0.315                                    none
====== ====== =================== =================== ==================== ================

Every clock target is met in both modes at both corners. The worst slacks
are given below in ns.

====== ====== ========== ==========
Mode   Corner Setup      Hold
====== ====== ========== ==========
func   slow   +0.047     +0.059
func   fast   +2.134     -0.006
shift  slow   +14.421    +0.130
shift  fast   +18.974    +0.024
====== ====== ========== ==========

The one miss is the hold of ``clk_smp`` to ``clk_qtr`` at the fast corner,
at the scan input of ``u_quad3/drop_thr_q[5]``. The crossing report
(``doc/crossing_report.rst``) lists it with the other crossings from these
data.

Final run
---------

The routed top of run t5 (``6_final`` of 10:31 UTC) appeared at 10:39 UTC,
and every target was run on it with the partition of run q10 (final
netlist and SPEF of 08:19 UTC), both as found under ``build/flow``. The
run table names the q9 views for run t5, while the partition folder held
run q10 from 08:22 UTC, so which views the top was built on was not
checked. The top's diodes are named ``partition_antenna_*``, which the
first diode rule missed (9,649 SPEF lines not read), so the rule now takes
any name holding ``antenna``. 126 drivers are then partly annotated and
none lacks parasitics, so partly annotated drivers are now held to 500.

The channel check passes with the widths given above. The clock figures
are given below in ns.

====== ====== =================== =================== ==================== ================
Mode   Corner Latest register     Skew, ``clk_smp``   Skew, divided clocks Crossing skew
====== ====== =================== =================== ==================== ================
func   slow   4.021               0.240               0.587, 0.433         -0.566 to 0.523
func   fast   1.901               0.102               0.372, 0.219         -0.379 to 0.362
shift  slow   3.943               0.644                                    none
shift  fast   1.869               0.389                                    none
====== ====== =================== =================== ==================== ================

At the slow corner both directions between ``clk_smp`` and ``clk_half``
miss the 0.5 ns crossing target, and in ``shift`` the skew of ``clk_smp``
over the die is 0.644 ns. The worst slacks are given below in ns.

====== ====== ========== ========== =============================================
Mode   Corner Setup      Hold       Worst path
====== ====== ========== ========== =============================================
func   slow   -0.293     -0.048     setup ``clk_half`` to ``clk_smp``,
                                    ``u_vloop.loop_phase[15]``
func   fast   +2.206     -0.092
shift  slow   +12.735    -0.048
shift  fast   +18.435    -0.092
====== ====== ========== ========== =============================================

The worst hold at the slow corner is ``det_e_clk`` to ``clk_half`` at
``u_quad2/u_read/out_select``. Every target fails on the routed top except
channels, and the crossing report was written from these data. The
figures were taken at commit aa29963 with the script change above.

Annotation limit on a bad input
-------------------------------

The limit of 50 loaded drivers not fully annotated was tried in run f4
(``runs/f4.rst``) on the layouts of the release run, partition and top
after its ECO, with the netlists of ``make flat-netlists`` and sign-off's
extraction of both levels. With those inputs no loaded driver lacks any
parasitics in any mode or corner. ``flat_timing.tcl`` was then run in
``func`` at the slow corner with ``FLAT_QUAD_SPEF`` naming a copy of the
partition's slow SPEF in the build folder (``build/f4``), each copy
named ``slow_1p08V_125C.spef``, and once with the flow's netlists in place
of those of ``make flat-netlists``. A ``*D_NET`` section was dropped from a
copy, header and name map kept, for the first nets of the file with a
driver and a load.

=========================================== ==== =============== ============================================
Bad input                                   Exit Not fully       Rule that failed
                                                 annotated
=========================================== ==== =============== ============================================
partition SPEF without the net ``_000_``    0    4 without       none (4 is within the limit)
partition SPEF without ``_000_`` to         1    52 without      drivers not fully annotated, over 50
``_012_`` (13 nets)
flow's ``6_final.v`` of both levels         1    138 partly      drivers not fully annotated, over 50;
                                                                 16,304 SPEF lines not read
=========================================== ==== =============== ============================================

The third column gives the drivers without parasitics or partly
annotated. A net of the partition counts four times, once for each
instance. The lines of the second and third rows were:

::

   FLAT TIMING: 52 loaded drivers not fully annotated (limit 50), 52 without parasitics and 0 partly annotated, all in .../bad_13/out/timing_func_slow_unannotated.tsv
     u_quad0/_466_/Y (none)
   FLAT TIMING FAIL: func slow 52 loaded drivers not fully annotated, over 50

   Warning 1650: .../top_parasitics/parasitics/slow_1p08V_125C.spef line 118855, net partition_antenna_1098 not found.
   FLAT TIMING: 138 loaded drivers not fully annotated (limit 50), 0 without parasitics and 138 partly annotated, all in .../flow_netlists/out/timing_func_slow_unannotated.tsv
     _30002_/Y (partly)
   FLAT TIMING FAIL: func slow 16304 SPEF lines not read
   FLAT TIMING FAIL: func slow 138 loaded drivers not fully annotated, over 50

The limit was not tried on ``flat_clocks.tcl``, which reads its inputs
through ``flat_timing.tcl``.

Hand-off views and interface
============================

Three checks guard the hand-off views and the interface document. Each
runs from ``flow/handoff.mk`` and fails where its script fails.

======================== ================================== ==================================================
Target                   Script                             Judges
======================== ================================== ==================================================
``handoff-views``        ``flow/scripts/mtr_top_abstract``  every pin of the top's database in its LEF on the
                         ``.tcl``                           same die edge, VDD and VSS as TopMetal2 pins with
                                                            the database's count of shapes at the west and
                                                            east edges
``handoff-check``        ``flow/scripts/handoff_check.tcl`` each level's netlist, SPEF and SDC read in sta
                                                            without a warning, every corner and mode
``interface-check``      ``scripts/check_interface.py``     port tables of the interface document against the
                                                            RTL, the hand-off netlists and the LEF's edges,
                                                            the register table against ``rtl/regs.sv``
======================== ================================== ==================================================

The interface check reads the reset value of a register from the register
file only. LOCK, DROP, SOLVE, FREQ, FIT_OFFSET and FIT_SLOPE read logic
outside it, so their reset values are listed as not checked on every run.

Bad inputs
----------

Each check was run once on a spoilt input, on the routed top of run t5
(``6_final`` of 10:31 UTC, copied before the work) and the partition of run
q10. Every run below exited with status 1.

======================== ================================================ ============================================
Check                    Bad input                                        Rule that failed
======================== ================================================ ============================================
LEF check                the top's LEF with the pin ``det_w_clk`` deleted pin missing from the LEF
LEF check                the top's LEF without the VSS shapes at the      supply pin edges and shape count
                         west edge
``handoff-check``        the flow's ``6_final.v`` of the top, which       warnings on SPEF lines, six top sessions
                         leaves out the antenna diodes, as the hand-off
                         netlist
``interface-check``      ``tests/cases/interface/interface_renamed_port`` port and reset value
                         ``.rst``, with ``det_w_ready`` renamed and the
                         reset of KP altered
``interface-check``      a copy of the interface document with            pin edge against the LEF
                         ``srv_clk`` on the north edge
======================== ================================================ ============================================

The tools' own lines were:

::

   [ERROR FLW-0986] LEF CHECK FAIL: .../bad_pin.lef, 1 findings, first: pin det_w_clk missing from the LEF

   LEF CHECK FAIL: pin VSS on 'east' in the LEF, 'east west' in the database
   LEF CHECK FAIL: supply pin VSS has 0 west and 34 east TopMetal2 shapes in the LEF, 68 68 in the database

   HANDOFF VIEWS: mtr_top  func  typ  setup   1.732 ns  hold  -0.050 ns
   HANDOFF VIEWS FAIL: mtr_top typ func, exit 0, 11547 warnings or errors in .../check_mtr_top_typ_func.log

   INTERFACE CHECK FAIL: top-level ports: det_w_rdy is not a port of rtl/mtr_top.sv
   INTERFACE CHECK FAIL: top-level ports: port det_w_ready of rtl/mtr_top.sv is not in the document
   INTERFACE CHECK FAIL: register KP resets to 0x0040 in the document, 0x0020 in the register file

   INTERFACE CHECK FAIL: top-level ports: srv_clk on the north edge in the document, south in .../mtr_top.lef

With the hand-off netlist, which keeps the diodes, all twelve sessions of
``handoff-check`` pass, and the interface check passes on the interface
document. The partition sessions passed in the bad run too, since only the
top's netlist was spoilt.
