.. ===========================================================================
.. integration.rst
.. Notes for chip integration of Samburu-MTR
.. ===========================================================================

=================================
Samburu-MTR Integration Notes
=================================

1. Block
========

This edition describes the release 1.1 candidate of Samburu-MTR, which adds clock gating
to lower the block's power. The figures of release 1.0 are kept in the run
records of run t7.

Samburu-MTR is delivered as the hard macro ``mtr_top``. It holds four placed
copies of the partition ``mtr_quad`` and the spine between them, and its GDS
contains every cell of the block, the partitions' SRAMs included. Signals are
routed on Metal1 to TopMetal1. TopMetal2 carries the supply straps only. The
outline is given below.

=========================== ================================ ====================================
Figure                      Value                            Source
=========================== ================================ ====================================
die                         3084.48 x 2570.40 um, 1.2:1      run t11, pin report (Samburu-MTR
                                                             Physical Implementation, section 3.1)
area                        7.928 mm2                        run t11
partitions                  four of 1360.32 x 1254.96 um     run q14, LEF
standard cells of the spine 28,642 (399,540 um2), fill       run t11
                            aside, 1,993 of them antenna
                            diodes
signal pins                 826 on all four edges            run t11, pin report
supply pins                 VDD and VSS on TopMetal2         run t11, pin report
=========================== ================================ ====================================

The figures of this document come from run t11, a clean ``make signoff``
of the release 1.1 candidate (commit d6b1231). The final top of run t11 was built with three ECO rounds
(setup, sizing and hold) on the partition that the same run rebuilt, and
that partition is byte-identical to partition run q14. Sign-off of run t11
with q14 passes 28 checks at the top, timing, parasitics, IR drop and power
among them, with a worst setup slack of +0.070 ns, a worst hold slack of
+0.045 ns and no net over its 300 fF limit (291.3 fF worst, slow corner).
Every own check of the run passes, flat timing, flat clocks, the crossing
report and the scan flush included.

Release 1.1 is not yet released. Sign-off of run t11 passes every layout,
timing and electrical check at both levels. It misses the mutant bars of
the locked testbench (24 of 30 mutants caught at the partition and 25 of 30
at the top, against a bar of 26), which a second bench now meets in plain
runs but which sign-off's release bars count without that bench, and the
top's record, which compared with release 1.0 and now holds the figures of
run t11. Neither finding concerns the layout or its timing. The layouts of run t11
equal those of runs q14 and t9f, built earlier from the same scripts.

2. Pins
=======

2.1 Pins by edge
----------------

Every signal pin lies on a die edge. The pin counts below are read from the
top's database by ``make handoff-views`` (pin report ``mtr_top_pins.rpt``,
run t11).

====== ====== ================================================================================
Edge   Pins   Ports
====== ====== ================================================================================
north  235    clocks, resets, register port, ``wbus_in``, test and scan ports
south  197    servo port, ``wbus_out``
west   197    ``smp_w_data``, detector port west with ``det_w_clk``
east   197    ``smp_e_data``, detector port east with ``det_e_clk``
====== ====== ================================================================================

2.2 Pin positions
-----------------

The span of each port along its edge is given below, in um from the west end
of the north and south edges and from the south end of the west and east
edges (run t11). North and south pins are on Metal2, west and east pins on
Metal3.

================= ======= ======== ======= ============ ============
Port              Dir     Bits     Edge    From um      To um
================= ======= ======== ======= ============ ============
reg_ack           out     1        north   1330.08
reg_rdata         out     16       north   1331.04      1370.40
reg_wdata         in      16       north   1332.96      1367.52
reg_addr          in      8        north   1335.84      1369.44
reg_req           in      1        north   1342.56
reg_write         in      1        north   1358.88
wbus_in           in      146      north   1555.68      1698.72
clk_smp           in      1        north   1625.76
clk_bus           in      1        north   1626.72
rst_n             in      1        north   1627.68
bus_rst_n         in      1        north   1628.64
scan_in           in      20       north   1714.08      1953.12
scan_out          out     20       north   1729.44      1747.68
test_mode         in      1        north   1748.64
scan_en           in      1        north   1749.60
wbus_out          out     146      south   1385.76      1524.96
srv_slope         out     16       south   1714.08      1751.52
srv_offset        out     16       south   1716.00      1761.12
srv_lock          out     16       south   1716.96      1759.20
srv_loop_lock     out     1        south   1721.76
srv_update        out     1        south   1740.96
srv_clk           out     1        south   1762.08
det_w_data        out     128      west    618.66       1951.74
smp_w_data        in      64       west    632.10       1938.30
det_w_clk         out     1        west    648.06
det_w_valid       out     2        west    659.82       1910.58
det_w_ready       in      2        west    658.98       1911.42
det_e_*, smp_e_*                   east    as west
================= ======= ======== ======= ============ ============

Each west and east pin stands level with the partition pin that it serves,
so the pins of ``u_quad0`` and ``u_quad2`` lie in the upper half of their
edge and those of ``u_quad1`` and ``u_quad3`` in the lower half. The
forwarded detector clocks lie 648.06 um from the south die edge, level with
the ``clk_half`` pin of the south partition of their column (``u_quad1``
and ``u_quad3``).

3. Power
========

The block has one supply, VDD and VSS at 1.2 V. The SRAMs' array supply
joins VDD inside the block. Each net has 34 TopMetal2 straps of 5.0 um
running east-west over the whole die at a pitch of 75.6 um (run t11). The
lowest VSS strap starts at y = 21.28 um and the lowest VDD strap at
y = 31.28 um. Every strap is a pin at the west and at the east die edge, and the block must be
fed at both ends of every strap. The LEF blocks every routing layer over the
whole die, TopMetal2 included, so the chip routes no signal over the block.

The block's static IR-drop limit of 3 % per rail is shared between the two
levels, because their drops add. Each level has 1.5 % of VDD as its
sign-off limit. The worst drops measured by sign-off are listed below.

=========== ========== ==================== ===============
Level       Limit      Measured             Run
=========== ========== ==================== ===============
mtr_quad    1.5 %      0.21 % (2.48 mV)     q14
mtr_top     1.5 %      0.16 % (1.89 mV)     t11
block       3.0 %      0.36 % (4.37 mV)     q14 in t11
=========== ========== ==================== ===============

VDD is the worse rail at both levels, and the block row adds the two
levels' drops on it. The block therefore uses 0.36 % of its 3 % in its own
grids. A drop of the chip's grid up to the block's TopMetal2 pins adds to
it. Each partition draws 78.19 mW under the sign-off workload (run q14), and
the whole block 333.18 mW (run t11 with q14).

4. Clocks
=========

The block's clocks are listed below. Both input clocks enter on the north
edge next to the spine, where the trunk of the clock tree starts, and the
divided clocks are made at the die centre (run t11).

=========== ======== ============ ================ ======================================================
Clock       Pin      Edge         Frequency        Origin
=========== ======== ============ ================ ======================================================
clk_smp     in       north        180 MHz          the drive's sample PLL, root of every synchronous clock
clk_bus     in       north        100 MHz          the buffer manager, write-bus stages only
det_w_clk   out      west         90 MHz           ``clk_half`` forwarded
det_e_clk   out      east         90 MHz           ``clk_half`` forwarded
srv_clk     out      south        45 MHz           ``clk_qtr`` forwarded
=========== ======== ============ ================ ======================================================

Every divided rising edge is a rising edge of ``clk_smp``, and the divider
starts at the release of ``rst_n`` (Samburu-MTR Timing Recovery and Deskew, section 3.1).
The mean register latency of the spine from the clock pins is given below
in ns (run t11, pin driven ideally, one corner a session, as the top's
timing models are written).

=========== ========= ========= =========
Clock       Slow      Typical   Fast
=========== ========= ========= =========
clk_smp     3.644     2.276     1.520
clk_half    3.816     2.377     1.582
clk_qtr     3.956     2.459     1.635
clk_bus     0.565     0.356     0.240
=========== ========= ========= =========

The latest clock pin of the block, partitions and SRAMs included, is
reached 4.20 ns after the ``clk_smp`` pin at the slow corner and 1.70 ns
at the fast corner (flat clocks of run t11 with q14, ``func``, each corner
on sign-off's own extraction of that corner).

A port on a divided clock is timed against the forwarded clock of its
interface at the block's pin. The detector ports are timed against
``det_w_clk`` and ``det_e_clk``, and the servo port against ``srv_clk``, so
the receiver must capture them with these clocks and not with a copy of
``clk_smp`` taken outside the block. At chip level each forwarded clock is a
generated clock on its pin of the macro, divided by 2 (detector) or by 4
(servo) from the macro's ``clk_smp`` pin. The register port outputs come
from ``clk_qtr`` flip-flops and are asynchronous to the controller.
``reg_rdata`` is loaded on the edge on which ``reg_ack`` rises, so it is
stable once the controller has synchronized ``reg_ack``.

5. Resets
=========

Both resets are active low and asynchronous at the pin, and each reaches its
logic through a synchronizer inside the block. They may be asserted and
released at any time and in any order. Their minimum low times are those of
Samburu-MTR Timing Recovery and Deskew, section 3.2, and are given below.

=========== ============================================ ================================
Reset       Clears                                       Minimum low time
=========== ============================================ ================================
rst_n       all logic on clk_smp, clk_half and clk_qtr   16 clk_smp cycles (89 ns), with clk_smp running
bus_rst_n   the two write-bus stages                     3 clk_bus cycles (30 ns), with clk_bus running
=========== ============================================ ================================

The chip times neither release, because the block synchronizes both. A
register request that is high when ``rst_n`` ends is served as a new
request (Samburu-MTR Spine Control Units, section 3.1).

6. Port budgets
===============

The budgets below are the block's constraints, in ns, as the largest input
or output delay that the chip may use. The smallest is 0 on every port.
Budgets named at the mean arrival count from the clock edge at the mean of
the block's registers of that clock, and the hand-off SDC of run t11 names
the register used. Both modes assume an ``sg13g2_buf_4`` driver on every
input and 20 fF on every output. The budgets of ``func`` are listed below.

=========================================== ====== ============================== =========
Ports                                       Dir    Reference                      Budget
=========================================== ====== ============================== =========
``smp_w_data``, ``smp_e_data``              in     clk_smp, mean arrival          2.5
``det_*_data``, ``det_*_valid``             out    ``det_*_clk`` at its pin       4.4
``det_*_ready``                             in     ``det_*_clk`` at its pin       4.4
``srv_*``                                   out    ``srv_clk`` at its pin         11.0
``reg_ack``, ``reg_rdata``                  out    clk_qtr, mean arrival          5.556
``reg_req``, ``reg_write``, ``reg_addr``,   in     none, no hold check            22.2223
``reg_wdata``
``rst_n``                                   in     none, no hold check            5.5556
``bus_rst_n``                               in     none, no hold check            10.0
``wbus_in``                                 in     clk_bus, mean arrival          4.5
``wbus_out``                                out    clk_bus, mean arrival          4.0
``scan_in``, ``scan_out``, bits 17 to 0     both   clk_smp, mean arrival          1.389
``scan_in``, ``scan_out``, bits 19 and 18   both   clk_bus, mean arrival          2.5
``test_mode``, ``scan_en``                  in     held at 0                      static
=========================================== ====== ============================== =========

A budget without a reference is the longest path allowed from the pin to
its first register, counted without clock latency.

In ``shift`` every clock runs at 25 MHz (40 ns), ``test_mode`` and
``scan_en`` are held at 1, and every clock inside the block is ``clk_smp``.
Each port is then given 10.0 ns, 25 % of the period (hand-off SDC of run
t11), against the clock of its interface: ``clk_smp`` for the samples, the
register outputs and scan bits 17 to 0, the forwarded clocks for the
detector and servo ports, and ``clk_bus`` for the write bus and scan bits
19 and 18. The register port
inputs and both resets are bounded by 22.2223 ns without a hold check.

7. Scan
=======

``test_mode`` and ``scan_en`` are high in scan shift. ``test_mode`` holds
every internal reset inactive and makes every internal clock a copy of
``clk_smp``. The block has 20 scan chains, listed below as traced through
the hand-off netlists of run t11 with q14.

============ ================= ============ ===============================================
Chains       Clock in shift    Flip-flops   Content
============ ================= ============ ===============================================
0 to 15      clk_smp           1,086        chain 4p + k is chain k of ``u_quad<p>``
                               or 1,087     (1,087 for k = 3)
16           clk_smp           1,060        spine, from ``u_vloop`` to ``u_regs``
17           clk_smp           1,060        spine, from ``u_regs`` to ``u_srv_out``
18           clk_bus           147          write-bus stages 1 (87) and 2 (60)
19           clk_bus           147          write-bus stages 1 (59) and 2 (86), and the
                                            two flip-flops of the ``bus_rst_n``
                                            synchronizer
============ ================= ============ ===============================================

The chains hold 19,794 flip-flops, which are every scan flip-flop of the
netlists. The scan flush of ``make scan-sim`` passes on the final netlists
of run t11 with q14, with 1,024 bits through every chain and no wrong or
unknown bit.

8. Write bus
============

``wbus_out`` is ``wbus_in`` delayed by exactly two ``clk_bus`` cycles. Both
stages are cleared by ``bus_rst_n`` and by nothing else. Their placement and
the output budget of ``wbus_out`` are given in Samburu-MTR Spine Control
Units, section 5. The bounding boxes of the flip-flops of both stages as
placed in run t11 are given below, in um (pin report).

======= =========== ============ ============ ============ ============
Stage   Flip-flops  West         South        East         North
======= =========== ============ ============ ============ ============
1       146         1396.80      2332.26      1686.24      2555.28
2       146         1401.60      2324.70      1671.36      2536.38
======= =========== ============ ============ ============ ============

The route from stage 2 to ``wbus_out`` crosses the die inside the block, and
the chip may use the budgets of section 6 as they stand.

9. Hand-off views
=================

9.1 Views
---------

The views of both levels are written by ``make handoff`` into
``build/handoff/mtr_quad`` and ``build/handoff/mtr_top``. The views of one
level are listed below, with ``<level>`` for ``mtr_quad`` or ``mtr_top``.

=============================== ==================================================================
File                            Content
=============================== ==================================================================
``<level>.gds``                 final GDS, the top's with the partitions merged
``<level>.lef``                 abstract, every occupied layer blocked, supply pins on TopMetal1
                                (partition) or TopMetal2 (top)
``<level>_<corner>.lib``        timing model at the slow, typical and fast corner, each written in
                                a session of its own
``<level>.v``                   final netlist with the antenna diodes, without fill and decap
``<level>_<corner>.spef``       sign-off's extraction of the corner (section 9.3)
``<level>_<mode>.sdc``          constraints of ``func`` and ``shift`` as resolved on the layout
``mtr_top_pins.rpt``            pins by edge, port spans, supply pins and write-bus stages
=============================== ==================================================================

The partition's LEF and Liberty are the views that the top was built on
(``make -f flow/flow.mk quad-views``). Both LEF files are written with
``write_abstract_lef -bloat_occupied_layers``, so each layer that a level
uses is blocked by one rectangle over its outline. Without the option the
top's abstract lists its blockages shape by shape (7,730 rectangles in the
file against 1,875, run t11), with gaps between the top's wires that the
chip router could not use. ``make handoff-views`` checks the top's LEF
against its database. On run t11 the LEF has all 828 pins of the database,
every signal pin on its edge and VDD and VSS as TopMetal2 pins at the west
and east edges.

The netlists are written from the final databases with the antenna diodes
kept, because the SPEF names them. With the flow's netlist, which leaves
them out, sta warns on 11,044 lines of the top's typical SPEF that name
nothing (run t11). The SDC files are the mode constraints read on the
routed layout and written back, so they need none of the sign-off command's
procedures and name the reference register of each budget.

``make interface-check`` compares the ports and registers of the interface
document (Samburu-MTR Ports and Registers) with the RTL, the hand-off
netlists, the top's LEF and the register file. It passes on run t11 with
q14 for 32 top-level ports, 37 partition ports and 21 registers. The reset
values of LOCK, DROP, SOLVE, FREQ, FIT_OFFSET and FIT_SLOPE are not
compared, because these registers are driven from outside the register
file.

9.2 Timing models
-----------------

Each Liberty file is written from the final database with sign-off's
extraction of that corner (section 9.3), the slow model with the
maximum-RC SPEF, the typical model with the typical SPEF and the fast model
with the minimum-RC SPEF, and with the flow constraints of the level,
without input drivers, because the model writer would count a driver into
every arc. With several corners loaded the fast model takes the slow
clock-to-output and hides hold misses, so each corner has a session of its
own. The partition's models are written so by ``make -f flow/flow.mk
quad-views`` before the top is built, so the top's clock tree, which pads
the spine's registers to the partition's insertion delay in these models,
its ECO and its sign-off all read the partition at sign-off's parasitics of
each corner.

The model writer relates every arc to a port on which a clock is defined.
The top's divided clocks are defined inside the block, so the top's model
has arcs only for the ports on ``clk_smp`` and ``clk_bus`` (samples, write
bus, scan, test and reset inputs). The detector, servo and register ports
have no arcs, and the arcs of ``det_w_clk``, ``det_e_clk`` and ``srv_clk``
are related to the pins themselves, which Liberty readers drop (OpenSTA
warning 1212). These ports must be timed against the budgets of section 6,
or with the top's netlist, SPEF and SDC. The partition's three clocks are
ports, so its model has arcs on every signal port except ``test_mode``.

9.3 Parasitics
--------------

The SPEF of each level and corner is sign-off's extraction of that corner
(``make -f flow/flow.mk quad-parasitics top-parasitics``, into
``build/signoff/quad_parasitics`` and ``build/signoff/top_parasitics``),
the same files from which the partition's models are written and which the
flat checks read. Sign-off extracts with the kit's reference rule set for
OpenRCX (``IHP_rcx_patterns.rules``, the flow's ``rcx_patterns.rules``),
which is nominal, and writes the typical corner as extracted, with
``*C_UNIT 1 PF``. The slow and fast files hold the same values with
``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``, so every capacitance is scaled
by 1.12 at the slow corner (maximum RC) and by 0.88 at the fast corner
(minimum RC), and the resistance is as extracted at every corner. A reader
that takes only 1, 10 or 100 as the unit's factor must apply the scale
itself. The partition's instance names hold ``/``, so its files give
``|`` as the hierarchy divider; the top's give ``/``.

The kit's three rule sets generated with open tools (min, nom, max) extract
2.2 to 2.8 times the capacitance of the reference set, so they are not used
themselves. Their spread on the partition of run q14 is given below, and
sign-off's factors of 1.12 and 0.88 are its capacitance spread to two
places. The resistance spreads by about 2 %, which sign-off leaves out.

==================== ============ ============= ============ ============
Rule set             Capacitance  Resistance    C factor     R factor
==================== ============ ============= ============ ============
reference            205.9 pF     5.874 Mohm    typical      typical
open nom             517.9 pF     5.886 Mohm    1            1
open max             577.3 pF     5.997 Mohm    1.115        1.019
open min             454.9 pF     5.775 Mohm    0.878        0.981
==================== ============ ============= ============ ============

The typical SPEF equals the flow's own extraction (``6_final.spef``) net
for net, so the partition's typical model is the one that the flow's
extraction gives.

9.4 Timing with the views
-------------------------

``make handoff-check`` reads each level's netlist, SPEF and SDC together in
sta, one corner and mode a session, and fails on any warning. On the
layouts of the release run, whose sign-off figures equal those of run t11
(run f4, ``runs/f4.rst``), it passes, and every session reads without a
warning. The worst slacks are given below in ns.

=========== ====== ========== ========== ==========
Level       Mode   Corner     Setup      Hold
=========== ====== ========== ========== ==========
mtr_quad    func   slow       +0.101     +0.210
mtr_quad    func   typical    +0.643     +0.100
mtr_quad    func   fast       +0.940     +0.033
mtr_quad    shift  slow       +25.049    +0.210
mtr_quad    shift  typical    +26.481    +0.100
mtr_quad    shift  fast       +27.306    +0.033
mtr_top     func   slow       +0.070     +0.119
mtr_top     func   typical    +2.079     +0.083
mtr_top     func   fast       +2.341     +0.045
mtr_top     shift  slow       +13.905    +0.169
mtr_top     shift  typical    +17.443    +0.108
mtr_top     shift  fast       +19.388    +0.051
=========== ====== ========== ========== ==========

The top is timed here on the partition's model, so these figures are those
of the top alone.

The same sessions give the worst slack of each port group of the top
against its budget of section 6. The figures of ``func`` are given below in
ns, setup at the slow corner and hold at the fast corner, where each is
worst.

=============================== ========== ==========
Ports                           Setup      Hold
=============================== ========== ==========
``smp_w_data``, ``smp_e_data``  +1.590     +0.133
``det_*_ready``                 +3.612     +0.259
``det_*_data``, ``det_*_valid`` +3.894     +0.577
``srv_*``                       +7.308     +0.543
register port inputs            +13.905    no check
``reg_ack``, ``reg_rdata``      +14.299    +0.265
``rst_n``, ``bus_rst_n``        +3.872     no check
``wbus_in``                     +4.352     +0.059
``wbus_out``                    +2.423     +0.540
``scan_in``                     +1.694     +0.104
``scan_out``                    +0.872     +0.200
=============================== ========== ==========

Every port group meets its budget in ``func`` at every corner (run f4). In
``shift`` every group keeps at least 13.905 ns of setup slack (register
port inputs, slow corner) and 0.059 ns of hold slack (``wbus_in``, fast
corner).

Flat timing (``make flat-timing``) reads the partitions' netlists and SPEF
in place of their model. On the layouts of run f4 it passes in both modes
at both corners, with the worst slacks given below in ns.

====== ========== ========== ==========
Mode   Corner     Setup      Hold
====== ========== ========== ==========
func   slow       +0.070     +0.119
func   fast       +2.180     +0.019
shift  slow       +13.905    +0.169
shift  fast       +19.388    +0.029
====== ========== ========== ==========

Flat timing and flat clocks read the netlists of both levels with their
antenna diodes, written from the final databases as the hand-off netlists
are, and the SPEF of section 9.3 for both levels, so that every extracted
net keeps its whole RC tree. The hand-off views, flat timing and sign-off
therefore read the same parasitics at each corner: the top's worst setup at
the slow corner is +0.070 ns in the hand-off check, in flat timing and in
sign-off (+0.0698 ns).

10. Rebuild
===========

The views are rebuilt by the make targets below. Each view has its own
rule, so a target redoes only what its inputs changed.

============================= ====================================================================
Target                        Result
============================= ====================================================================
``make handoff``              both levels through the flow and the top's ECO, then the views (hours)
``make handoff-views``        the views from the results as they stand, with sign-off's extraction of
                              each level where it is not up to date (about 1.5 minutes a level with
                              ``-j 4``), and the top's views in about 2 minutes on 2 threads
``make handoff-check``        the views read back in sta, 12 sessions, about 2 minutes
``make interface-check``      the interface document against the RTL, the hand-off netlists, the
                              top's LEF and the register file
============================= ====================================================================

The top's views are made from its ECO variant. ``TOP_FINAL`` and
``QUAD_RESULTS`` name the results folders of the two levels, and
``HANDOFF`` the output folder, so that the views can be written from a copy
of a database, as in
``make handoff-views TOP_FINAL=build/top_copy HANDOFF=build/handoff_copy``.
``QUAD_PARASITICS`` and ``TOP_PARASITICS`` can name the parasitics folder
of a finished sign-off run, whose SPEF are then taken as they stand.
``HANDOFF_THREADS`` sets the threads of each session (2).
