.. ===========================================================================
.. implementation.rst
.. Floorplan, power grid, clocks, constraints and scan
.. ===========================================================================

======================================
Samburu-MTR Physical Implementation
======================================

1. Design
=========

The block is implemented with OpenROAD-flow-scripts in two levels. The
partition ``mtr_quad`` is hardened once, with its four SRAMs, and its
abstract is placed four times in ``mtr_top``. The partitions stand two by two
around a spine that runs the full height of the die. Every figure below names
the flow run that produced it. The runs are listed in ``runs/runs.csv`` and
the ones that decided something have a record in ``runs/``.

The physical targets are those of the specification. Partition utilization is
52 % (50 to 54 %) of the core, counting standard cells and macros on the
routed database. The die is a 1.2:1 rectangle, wider than tall, and plain
channels are at most 25 um wide. Partitions route signals on Metal1 to Metal5
and the top on Metal1 to TopMetal1, and TopMetal2 carries power only.

2. Partition floorplan
======================

2.1 Size
--------

The core is derived from the routed cell area of run q8, scaled to the
synthesized area of the current RTL, at the planned routed utilization of
52 %. Run q8 grew from 524,353 um2 of synthesized standard cells to 635,073
um2 routed (scan flip-flops, tree, repair and port buffers, a factor of
1.211), and the same factor is applied to the current netlist. The
derivation is given below.

=============================================== ================
Quantity                                        Value
=============================================== ================
synthesized standard cells, run f2 (0e2bebb)    527,179 um2
routed growth, run q8                           1.211
expected routed cell area                       638,519 um2
SRAM area, four RM_IHPSG13_2P_256x16_c2_bm_bist 230,082 um2
core at 52 %                                    1,670,387 um2
core chosen (2802 sites by 328 rows)            1344.96 x 1239.84 um
expected routed utilization                     52.1 %
core margin, x and y                            7.68 um, 7.56 um
partition outline                               1360.32 x 1254.96 um
=============================================== ================

The width and height follow from the die ratio of section 3.1, which ties the
partition width to its height. The margins are 16 sites and two rows wide,
and they hold the pins. The outline of run q4 (1314.72 x 1217.16 um) was
derived from placed cell area with 5 % growth, and run q8 routed at 55.39 %
on it, because the RTL grew by 8.8 % and routing added 10.6 %.

2.2 SRAM rows
-------------

The four SRAMs stand in two rows of two, flush with the north and south core
edges and with the west core edge. The SRAM pins lie on one long edge of the
macro, so the north row is placed R0 and the south row MX, and both rows face
the logic band between them. The script finds the SRAMs by master name and
places them in instance-name order. Tracks 0 and 1 take the north row and
tracks 2 and 3 the south row, tracks 0 and 2 at the west end. The two SRAMs of
a row are 20 um apart.

Rows are cut 10 um beside every SRAM and 20 um before its pin edge. The logic
band between the keep-outs is 888 um high, and a column of 429 um east of the
SRAM rows runs the full core height beside the spine edge.

2.3 Pins
--------

Pins are placed by constraint in the floorplan, on Metal3 along the west and
east edges, at least four tracks apart. The west edge faces the die edge and
the east edge faces the spine (R0 view). The sides are given below.

======================================================== ======= ===============================
Ports                                                    Edge    Span
======================================================== ======= ===============================
``smp_data``, ``det_data``, ``det_valid``, ``det_ready`` west    logic band, tracks 0 to 3 from
                                                                 north to south
clocks and domain resets                                 east    mid-height, +-15 um
``cfg_*``, ``sts_*``, ``test_mode``, ``scan_*``          east    north half
``loop_*``, ``blk_*``, ``off_*``, ``dsk_*``              east    south half, from 20 um
``VDD``, ``VSS``                                         top     TopMetal1 straps
======================================================== ======= ===============================

In ``mtr_top`` the south half of a partition's east edge is its end nearest
the die centre in every orientation, because the south partitions are
mirrored.

2.4 Layout
----------

The routed partition of run q14 (rebuilt identically in run t11) is shown below. Cell density is the area
of standard cells per tile of four rows (15.12 um), with fill and decap
cells left out. Light grey marks rows that hold no cell, and the white
strips around the SRAMs are the row cuts of section 2.2. The dimmed lines
are the TopMetal1 straps.

.. figure:: layout_quad.png
   :alt: Routed mtr_quad of run q14 with its SRAMs, cell density and pins

   Routed ``mtr_quad`` of run q14 (SRAMs, cell density, signal pins)

The picture is generated by ``scripts/layout_picture.py`` from the routed
database with ``make picture`` and is committed as written.

3. Top floorplan
================

3.1 Outline
-----------

The die holds two partition columns, the spine between them and edge channels
on all four sides. With partition outline *w* x *h*, spine width *s*, edge
channels *e_x* and *e_y* and the channel *c* between the two partitions of a
column, the die is (2 *w* + *s* + 2 *e_x*) x (2 *h* + *c* + 2 *e_y*). The
ratio of 1.2 gives *w* = 1.2 *h* - 145.87 um with the figures below, and
section 2.1 solves this together with the core area for *h*. The spine is
then what the die's site grid leaves, 323.52 um against the planned 320 um.
The figures are given below.

============================= ==================================
Quantity                      Value
============================= ==================================
partition outline             1360.32 x 1254.96 um
edge channels, west and east  20.16 um (40 sites)
edge channels, north, south   22.68 um (6 rows)
channel between partitions    15.12 um (4 rows)
spine                         323.52 um (674 sites)
die                           3084.48 x 2570.40 um (1.2000)
die area                      7.928 mm2
============================= ==================================

3.2 Partitions
--------------

The partitions are placed by instance name as shown below. The top reads the
views of the routed partition (``quad-views``) from the partition's results
folder (``QUAD_RESULTS``), one Liberty view per corner, each written in a
session of its own on sign-off's extraction of that corner. The top's
targets never build the partition. An
abstract of the placed partition is not usable for timing, because its clock
nets are still unbuffered and its views carry a clock insertion of 10.2 ns
(run t1).

========= ============ =============
Instance  Position     Orientation
========= ============ =============
u_quad0   north-west   R0
u_quad1   south-west   MX
u_quad2   north-east   MY
u_quad3   south-east   R180
========= ============ =============

3.3 Pins
--------

The samples and detector ports of each partition lie on the west or east die
edge level with that partition's logic band, and the forwarded detector clock
is constrained to the channel between the two partitions. ``wbus_in`` with the
clock and reset inputs lies within the spine's span of the north edge, and
``wbus_out`` within its span of the south edge. The register port is on the
north edge west of the spine, the test ports east of it, and the servo port on
the south edge east of the spine.

After placement, every west and east pin whose net reaches a partition pin,
directly or through a port buffer, is moved level with that partition pin,
so that its route crosses the edge channel straight. The forwarding buffers
of ``det_w_clk`` and ``det_e_clk`` drive their pins directly, and before the
trunks are built their inputs are on the ``clk_half`` root net with the
partition clock pins. The move therefore put both detector clock pins level
with the ``clk_half`` pin of a south partition, 648 um from the south die
edge in run t5, and their trunks run about 640 um along the edge channel
from the channel between the partitions.

3.4 Spine cells
---------------

The spine's cells are placed by the global placer. Hard placement
blockages close the edge channels and the channel between the partitions
outside the spine's span while it runs, because it otherwise spreads spine
logic into them once the spine fills, and their nets then cross the
partitions. A script then removes the blockages and moves the cells listed
below, and detailed placement legalizes them.

=============================================== ===============================================
Cells                                           Place
=============================================== ===============================================
port buffers (816)                              beside their pins, in the edge channel rows
divider, matched delay, three clock muxes       die centre
``u_fwd_det_w``, ``u_fwd_det_e``, ``u_fwd_srv`` beside ``det_w_clk``, ``det_e_clk``, ``srv_clk``
=============================================== ===============================================

The global placer pulls a port buffer towards the partition pin that it
serves, which lies behind the partition's outline, so without the move most
of them would stand in the spine.

3.5 Layout
----------

The routed top of run t11 is shown below, with the routed partition of run
q14 drawn in each instance. Cell density is given per tile of eight rows
(30.24 um). The port buffers stand in the edge channels beside their pins,
and the clock trunks run from the north pin down the spine, along the
channels between the partitions and along the edge channels to the
forwarded clock pins. The dimmed lines are the TopMetal1 and TopMetal2
straps.

.. figure:: layout_top.png
   :alt: Routed mtr_top of run t11 with its four partitions, spine, port buffers and clock trunks

   Routed ``mtr_top`` of run t11 with partition run q14

The picture is generated by ``scripts/layout_picture.py`` with ``make
picture``, from the routed top database given by ``PICTURE_ODB`` and the
routed partition, and is committed as written.

4. Power grid
=============

The partition grid is listed below. ``VDDARRAY`` of every SRAM is joined to
``VDD``. Metal1 rails reach the upper grid through the Metal4 straps, because
with Metal5 straps in the grid pdngen builds no via stack from Metal1 to
TopMetal1 and stops on unrepaired channels (PDN-0179, run s1).

=============== ========= ========= ========= ========================================
Layer           Width     Pitch     Offset    Use
=============== ========= ========= ========= ========================================
Metal1          0.44 um   rows                rails
Metal4          1.0 um    75.6 um   13.6 um   under the TopMetal1 straps
Metal5          2.2 um    50.4 um   10.0 um   logic band
Metal5          2.2 um    20.16 um  4.0 um    over each SRAM, across its Metal4 pins
TopMetal1       3.2 um    75.6 um   13.6 um   straps and partition supply pins
=============== ========= ========= ========= ========================================

The top grid is listed below. TopMetal2 straps run east-west over the whole
die and are the top's supply pins at both die edges. They join the
partitions' TopMetal1 pins by a macro grid that holds only the via
connection.

=============== ========= ========= ========= ========================================
Layer           Width     Pitch     Offset    Use
=============== ========= ========= ========= ========================================
Metal1          0.44 um   rows                rails in the spine and edge channels
TopMetal1       2.2 um    74.325 um 2.04 um   one pair in each west and east edge channel, five pairs in the spine
TopMetal2       5.0 um    75.6 um   20.0 um   whole die, supply pins
=============== ========= ========= ========= ========================================

Rows are cut 1 um around each partition, so the spine, the four edge
channels and the channel between the two partitions of each column hold
rows. The rows of the north, south and middle channels run east-west across
the TopMetal1 straps of the spine and the edge channels, where their rails
are joined. Every TopMetal2 strap ends in a supply pin at the west and at
the east die edge, so the top is fed at both ends of every strap. Signals
route on Metal2 to TopMetal1.

5. Clocks and constraints
=========================

5.1 Clocks
----------

Each level has a functional SDC (``*_func.sdc``) and a shift SDC
(``*_shift.sdc``) for sign-off, and the flow reads a third one
(``*_flow.sdc``). The flow SDC sources the functional one with ``test_mode``
and ``scan_en`` left free, so that the scan paths are timed at the
functional periods and receive hold repair. Setup uncertainty is 3 % of each
period, hold uncertainty 50 ps, and derates are 5 % early and late on cells
and nets. After the clock tree the flow sources the SDC again with
``::clock_tree_built`` set, which propagates the clocks and counts the port
delays from the mean clock arrival at the registers.

In ``mtr_quad`` the three clocks are ports and are defined as clocks of their
own periods with their rising edges at time zero. Every divided rising edge
is then a ``clk_smp`` rising edge, and each of the six directed crossings is
timed as one period of the faster clock, as the specification requires. The
periods must be exact multiples at the four decimals that the flow's SDC
writer keeps, because periods that drift apart make OpenSTA time a crossing
against a 0.1 ps edge pair (run q3). The periods are given below.

========== ============= ==================
Clock      Partition     Top
========== ============= ==================
clk_smp    5.5555 ns     5.5556 ns, port
clk_half   11.1110 ns    divide by 2
clk_qtr    22.2220 ns    divide by 4
clk_bus                  10.0 ns, port
========== ============= ==================

In ``mtr_top`` the divided clocks are generated clocks on the outputs of the
clock muxes ``u_clk_ctrl.u_mux_half.u_cell/X`` and
``u_clk_ctrl.u_mux_qtr.u_cell/X``, with the ``clk_smp`` port as source. The
forwarded clocks ``det_w_clk``, ``det_e_clk`` and ``srv_clk`` are generated
clocks on their output ports, with the mux outputs as source in ``func`` and
the ``clk_smp`` port in ``shift``. Of the seven kit cells of ``clk_ctrl``, the
matched delay and the three forwarding buffers are kept from buffer removal
and sizing. The three clock muxes are left free (section 5.6).

5.2 Partition port budgets
--------------------------

Every partition port except clocks, resets, test ports and ``det_ready`` is
registered next to its pin, and at the top it meets a spine register across a
channel. The path outside the partition holds the spine register's
clock-to-output (0.5 ns), up to about 1.4 mm of buffered route from the spine
to the partition pin (2.1 ns at the slow corner) and an allowance for skew
between the spine and the partition. The path inside holds the port buffer,
the route to the pin register and its setup (1.1 ns in all). Each data port
therefore leaves 70 % of its clock period outside. ``det_ready`` reaches the
skid control without a register and keeps half of the period. Each domain
reset leaves a spine register beside the partition's clock pins and fans out
to all registers of its domain, so the partition keeps 75 % of the period for
its reset tree (2.4 ns measured in run q1). The budgets are given below, as
the larger input or output delay (the smaller is 0).

====================================================== ======== =========== ===========
Ports                                                  Clock    Share       Delay
====================================================== ======== =========== ===========
``smp_data``, ``loop_phase``, ``off_apply``            clk_smp  70 %        3.889 ns
``loop_err``, ``loop_act``                             clk_smp  70 %        3.889 ns
``dsk_start``, ``dsk_pos``, ``dsk_cadence``            clk_half 70 %        7.778 ns
``dsk_window``                                         clk_half 70 %        7.778 ns
``det_data``, ``det_valid``, ``dsk_mark``              clk_half 70 %        7.778 ns
``dsk_have``, ``dsk_found``, ``dsk_aligned``           clk_half 70 %        7.778 ns
``det_ready``                                          clk_half 50 %        5.556 ns
``off_data``, ``cfg_*``                                clk_qtr  70 %        15.556 ns
``blk_err``, ``blk_drop``, ``blk_done``, ``sts_*``     clk_qtr  70 %        15.556 ns
``rst_smp_n``, ``rst_half_n``, ``rst_qtr_n``           own      25 %        1.389, 2.778, 5.556 ns
``scan_in``, ``scan_out``                              clk_smp  25 %        1.389 ns
every port in ``shift``                                own      25 %        10.0 ns
====================================================== ======== =========== ===========

Driver and load are ``sg13g2_buf_4`` and 20 fF at every port. Sign-off holds
the SDC to these budgets through the ``[[timing.port]]`` entries of the
partition's configuration.

5.3 Top port budgets
--------------------

The top budgets are those of the interface table. Sample and write-bus ports
and the register port outputs count from the mean clock arrival at their
registers. Detector and servo ports count from the forwarded clock at its
pin. Other ports are at 25 % of their clock's period. Scan chains 0 to 17 are
timed on ``clk_smp`` and chains 18 and 19 on ``clk_bus``.

The flow SDC leaves ``test_mode`` and ``scan_en`` free, bounded by one shift
period, so that the shift paths are timed at the functional periods and get
hold repair, and it holds the three clock-mux selects at 0. After the clock
tree the flow sources it again with ``::clock_tree_built`` set, so that the
budgets count from the mean arrival at the padded spine registers.

5.4 Exceptions
--------------

The exceptions of all SDCs are listed below.

================ ========================================= ================================================
SDC              Exception                                 Reason
================ ========================================= ================================================
quad, top func   ``set_case_analysis 0`` on test inputs    both are low in ``func``
quad, top shift  ``set_case_analysis 1`` on test inputs    both are high in ``shift``
top func         ``set_max_delay 22.2223`` and hold false  register port inputs, synchronized on
                 path from ``reg_*`` inputs                ``clk_qtr`` and held while the request is high
top func         ``set_max_delay 5.5556`` and hold false   ``rst_n`` reaches only the two stages of its
                 path from ``rst_n``                       synchronizer on ``clk_smp`` and clears them at
                                                           once
top func         ``set_max_delay 10.0`` and hold false     ``bus_rst_n`` reaches only its synchronizer
                 path from ``bus_rst_n``
top shift        ``set_max_delay 22.2223`` and hold false  asynchronous inputs, held through a shift
                 path from ``reg_*``, ``rst_n`` and
                 ``bus_rst_n``
quad, top flow   ``set_max_delay 40.0`` and hold false     static test inputs, sized for one shift period
                 path from the test inputs
top flow         ``set_case_analysis 0`` on the three      the clock muxes pass the divided clocks while
                 clock-mux selects                         ``test_mode`` is left free
================ ========================================= ================================================

5.5 Partition clock trees
-------------------------

The three partition clocks are built as separate trees, one from each clock
port, with leaf clusters of at most eight sinks, because the kit's Liberty
allows a fanout of eight on clock nets too. From release 1.1 the tree is
sized for power (Samburu-MTR Power, section 2.2): every leaf is an
``sg13g2_buf_2``, the roots are ``sg13g2_buf_4``, the branches keep
``sg13g2_buf_8`` with a buffer every 200 um, and no load cells balance the
branches. Each clock gate is a sink of its domain's tree and the root of a
tree of its own, whose latency the builder counts as the gate's insertion
delay, so the gated registers land within the spread of the others. The tree builder would give the SRAM clock pins a macro tree of
their own, which clocked them 0.41 ns before the ``clk_half`` registers in
run q6. Their pins are therefore taken off the net before the tree is built,
and both pins of each SRAM are then joined to the nearest ``clk_half`` leaf
net that stays within the fanout limit. That leaf's buffer becomes an
``sg13g2_buf_8``, because behind an ``sg13g2_buf_2`` the SRAM clock pins saw
173 ps at typical, over the 150 ps of sign-off.

The trees are then padded to one target latency, the longest mean register
latency of the three at the slow corner. Delay cells are put in series
between the clock port and the tree's root buffer, beside the root buffer.
Every chain of up to three cells from ``sg13g2_dlygate4sd3_1``,
``sg13g2_dlygate4sd2_1``, ``sg13g2_buf_2`` and ``sg13g2_buf_1`` is tried, and
the one that lands nearest the target is kept. ``sg13g2_dlygate4sd1_1`` is
left out of the partition, because its simulation model is that of the top's
matched ``clk_smp`` delay. The results of run q10 are given below.

=================== =========== =========== =========== ===================================
Clock               Before      After       Fast        Padding
=================== =========== =========== =========== ===================================
``clk_smp``         1.796 ns    1.796 ns    0.698 ns    none (target)
``clk_half``        1.479 ns    1.774 ns    0.687 ns    ``sd2_1``
``clk_qtr``         0.748 ns    1.716 ns    0.719 ns    ``sd3_1``, ``sd2_1``, ``buf_2``
=================== =========== =========== =========== ===================================

Latencies are register means from the clock port, at the slow corner before
and after padding as the flow estimates them from placement, and at the fast
corner on the routed database (the project's clock check). The port
constraints are read again once the tree is built, so that the port budgets
count from the padded mean, and timing repair follows at both corners with a
hold margin of 0.1 ns.

5.6 Top clock tree
------------------

The top's trunks are placed by script before the tree builder runs, and the
builder makes only the leaf trees below the spine's tap nets and
``clk_bus``. The trunk cells are ``sg13g2_buf_16`` at most 250 um apart.
Each trunk runs on a column of its own, 15 um from the next, from 30 um
west of the die centre (the ``clk_smp`` input trunk) to 30 um east of it
(``srv_clk``). With every trunk on the centre line, global routing
overflowed in that one column and its incremental route after repair did
not end (run t5). The trunks are listed below from the clock pins to the
leaves.

=============================== ==============================================================
Trunk                           Path
=============================== ==============================================================
``clk_smp``                     north pin straight down the spine to the die centre, on the
                                non-default rule ``clk_trunk`` (double width and spacing,
                                Metal1 to TopMetal1), to the matched delay and the divider
clock roots                     divider, matched delay and the three clock muxes at the die
                                centre, each mux driving one centre buffer
partition trunks                from each centre buffer north and south along the spine to
                                the partitions' mid-height, the last buffer driving the clock
                                pins of both partitions of its row
spine taps                      from each centre buffer along its column to four tap buffers
                                (``sg13g2_buf_8``), each through its own padding, whose nets
                                ``clk_smp_tap_0`` to ``clk_qtr_tap_3`` take the spine
                                registers of one band of the spine's height
``det_w_clk``, ``det_e_clk``    from the ``clk_half`` centre buffer along the channel between
                                the partitions of each column to the forwarding buffer beside
                                the pin
``srv_clk``                     from the ``clk_qtr`` centre buffer down the spine and along the
                                south edge channel to the forwarding buffer beside the pin
``clk_bus``                     built by the tree builder from the port
=============================== ==============================================================

The spine registers of each clock are cut by height into four bands of
equal count, and each band has its own tap and leaf tree. In run t5 one
tree took all spine registers of a clock over the spine's 2.2 mm, its
level-4 nets spanned up to 900 um, and the velocity loop's ``clk_half``
registers were clocked 0.7 ns after the ``clk_smp`` registers that they
feed, which cost 0.5 ns of setup. The leaf trees are built by
``clock_tree_synthesis -clk_nets`` with the twelve tap nets and ``clk_bus``, clusters of at most eight sinks and a buffer
at least every 100 um, because the kit's fanout limit of eight holds on clock
nets too. A net left out of the list is not buffered again, so the trunks
stay as placed. Each divider flip-flop drives its mux directly and every
other load through a buffer beside it. With the divider, apply and reset
logic and a scan hop on its output, the divider's clock-to-output was
0.92 ns at the slow corner against 0.27 ns for the matched delay, and the
divided clocks reached the spine 1 ns after ``clk_smp`` (run t3). The
matched delay and the three forwarding buffers are kept from buffer removal.
The clock muxes are left free, because a kept select pin stops the repair
of the ``test_mode`` net (RSZ-3006), and repair does not touch clock-network
cells.

The partition is signed off with its three clocks arriving together at its
pins. On the tree of run t6 the divider's flip-flop put ``clk_half`` at the
partition pins 0.116 ns (slow) and 0.048 ns (fast) after ``clk_smp``, and
flat timing found hold misses of up to -0.031 ns on the partition's
shortest scan hops from ``clk_smp`` into ``clk_half`` and ``clk_qtr``
registers at the fast corner. The ``clk_smp`` and ``clk_qtr`` trunks to
each side's partition pins are therefore padded ahead of their first buffer
to the mean ``clk_half`` arrival at that side's pins, at both corners, with
the cells and the rule of the tap padding below. The flow times both
corners in one session, in which OpenSTA mixes the corners in the source
latency of the divided clocks: at the partition pins of run t7 the session
read ``clk_half`` 0.363 ns early at the slow corner and 0.401 ns late at the
fast one, and ``clk_smp`` as with one corner loaded. The hook therefore
writes a copy of its database, reads the pins with one corner loaded in a
session a corner (``mtr_top_pin_arrivals.tcl``), and corrects its own
figures of each clock by the difference, which lies upstream of every
padding cell. The results of run t7, with one corner loaded, are given
below.

=========================== ==================== ==================== =======
Partition pins              Before, slow / fast  After, slow / fast   Cells
=========================== ==================== ==================== =======
``clk_smp``                 1.982 / 0.931 ns     2.119 / 0.982 ns     1 a side
``clk_half``                2.098 / 0.979 ns     2.098 / 0.979 ns     0
``clk_qtr``                 2.048 / 0.955 ns     2.048 / 0.955 ns     0
=========================== ==================== ==================== =======

One ``sg13g2_buf_2`` on each ``clk_smp`` side trunk is the nearest that the
cells come: ``clk_smp`` is then 0.021 ns (slow) and 0.003 ns (fast) after
``clk_half``. ``clk_qtr`` stays 0.050 ns and 0.024 ns before it, because
the smallest cell would overshoot further.

The spine's registers are padded to the partition's pin-to-register
latency. For each clock and corner, the target is the mean clock arrival at
the four partition pins plus the partition's latency from its Liberty view,
the mean of the ``min_clock_tree_path`` and ``max_clock_tree_path`` rise
values. Delay cells go in series ahead of each tap buffer. Each step tries
``sg13g2_dlygate4sd3_1``, ``sd2_1``, ``sg13g2_buf_2`` and ``buf_1`` and
keeps the one that brings the worse corner nearest its target, and the
chain ends when no cell brings it nearer. Each tap is padded on the mean of
its own registers, which are found by walking up from each register's
clock pin through the tree's buffers. ``sg13g2_dlygate4sd1_1`` is kept
out of the flow, because its simulation model serves the matched delay
alone. The mixed corners put the same error on a tap's registers and on the
partition pins of its clock, so the tap padding needs no correction,
although the flow's figures of ``clk_half`` and ``clk_qtr`` below are not
sign-off's. The latencies are checked with one corner loaded
in the table below.

The results of run t6 are given below for the first tap of each clock.
The target and padded figures are the flow's, with both corners loaded.
The other taps lie within 0.05 ns of their targets, except
``clk_qtr_tap_0`` at 0.10 ns above its slow target.

==================== ==================== ==================== =======
Tap                  Target, slow / fast  Padded, slow / fast  Cells
==================== ==================== ==================== =======
``clk_smp_tap_0``    3.388 / 1.564 ns     3.419 / 1.530 ns     3
``clk_half_tap_0``   3.118 / 1.997 ns     3.116 / 1.974 ns     1
``clk_qtr_tap_0``    3.218 / 2.034 ns     3.321 / 2.079 ns     1
==================== ==================== ==================== =======

Flat over the die with one corner loaded (``make flat-clocks``, run t7
after its first ECO rounds, with partition q10), the latest register is
clocked at 3.76 ns against the 5.1 ns limit, the skew in each domain is at
most 0.32 ns in ``func`` and 0.35 ns in ``shift``, and the skew at crossing
registers lies within -0.27 and 0.24 ns, all at the slow corner. In run t6,
before the partition pins were padded, the crossing skew was -0.35 to
0.28 ns, and flat hold missed by 0.031 ns on the partition's shortest
``clk_smp`` to ``clk_half`` scan hops. In run t7 flat hold is +0.034 ns in
``func`` and +0.018 ns in ``shift`` at the fast corner.

After the padding the flow SDC is read again with ``::clock_tree_built``
set, and timing is repaired at both corners with a hold margin of 0.1 ns.
The error in the divided clocks' fast latency makes the flow report hold
misses from ``clk_smp`` into ``clk_half`` and ``clk_qtr`` registers that
are not there with one corner loaded, so hold is judged with one corner
at a time. The forwarded clocks carry the same error, and repair put 1,056
delay cells on the detector and servo ports, which filled the edge channels
(run t5). The flow therefore leaves the hold checks of those ports out
after the tree and at global route. Their hold is repaired in the fast
round of the ECO (section 7), which loads one corner and the constraints
without those exceptions.

6. Scan
=======

``scan_replace`` swaps every flip-flop for its mux-D twin in the floorplan
step (``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``), ahead of the power grid,
because it crashes on IHP once the grid is built. After global placement a
script stitches four chains by location. The scan flip-flops are ordered in
a serpentine over 20 um bands from south to north and cut into four equal
runs, ``scan_in[k]`` feeds the first of run *k*, and a buffer drives
``scan_out[k]`` from the last one in place of the tie cell of the RTL. A chain
that would end on the first stage of a synchronizer (``*sync*q1*``) ends one
flip-flop earlier. Every scan enable pin is on ``scan_en``. In run q5 the
chains hold 1,025 and 1,026 flip-flops, 4,103 in all (ten of the 4,113
synthesized flip-flops are removed as dead logic in the floorplan step).

At the top, chains 0 to 15 pass through the partitions as the RTL wires them
(``scan_in[4p+k]`` to chain *k* of ``u_quad<p>`` to ``scan_out[4p+k]``).
The spine's flip-flops, the write-bus stages and the divider included, are
swapped in the floorplan step as in the partition. After global placement a
script sorts them by clock: the registers of ``clk_bus``, found by
``all_registers -clock clk_bus``, take chains 18 and 19, and every other one
chains 16 and 17, so that no chain mixes ``clk_bus`` with the synchronous
clocks. Each group is ordered in a serpentine over 20 um bands from north to
south and cut in two, the northern half taking the lower chain. The scan
inputs are buffered beside their pins, a buffer drives each ``scan_out``
from the last flip-flop in place of the constant of the RTL, and a chain that
would end on a synchronizer's first stage ends one flip-flop earlier. Every
scan enable is on the net after the ``scan_en`` port buffer. The chains of
run t5 are given below.

====== ============= =========== ==============================================
Chain  Clocks        Flip-flops  First and last
====== ============= =========== ==============================================
16     synchronous   1,056       ``u_vloop``, ``u_regs``
17     synchronous   1,057       ``u_solver``, ``u_srv_out``
18     ``clk_bus``   147         write-bus stage 1
19     ``clk_bus``   147         write-bus stage 1, stage 2
====== ============= =========== ==============================================

7. Flow
=======

The flow runs from ``flow/flow.mk``, which the top-level Makefile includes.
The ORFS work folders lie under ``build/flow/mtr_quad`` and
``build/flow/mtr_top``. The targets are listed below.

==================== =================================================================
Target               Result
==================== =================================================================
``quad-synth``       partition netlist and per-module cell report (``synth_stat.txt``)
``quad-floorplan``   outline, SRAM rows, pins, scan flip-flops, power grid
``quad-gp``          global placement with the chains stitched (``3_3_place_gp.odb``)
``quad-place``       placement through detailed placement (``3_place.odb``)
``quad-cts``         clock tree, padding and repair after it (``4_cts.odb``)
``quad-grt``         global route, repair and antenna repair (``5_1_grt.odb``)
``quad-route``       detailed route with fill cells (``5_route.odb``)
``quad-final``       final database, netlist, DEF, SPEF and GDS (``6_final.*``)
``quad-eco``         clock root balance on sign-off's slow extraction and hold ECO on its
                     fast extraction, whose final files replace the base's
``quad-views``       ``quad-eco``, then ``quad-view-files``
``quad-parasitics``  sign-off's extraction of the routed partition at the slow, typical
                     and fast corners (``build/signoff/quad_parasitics``)
``quad-view-files``  ``quad-parasitics``, then the LEF and the slow, typical and fast
                     Liberty of the routed partition as it stands, each on its corner's
                     SPEF
``quad-abstract``    LEF and slow and fast Liberty of the partition after its tree
``top-synth``        top netlist with the partitions as black boxes
``top-floorplan``    top outline, partitions, pins, rows and grid
``top-place``        placement with edge pins aligned, port buffers and clock cells
                     moved and the spine chains stitched (``3_place.odb``)
``top-cts``          clock trunks, leaf trees, tap padding and repair after the tree
                     (``4_cts.odb``)
``top-grt``          global route with antenna diodes at the partition inputs
                     (``5_1_grt.odb``)
``top-route``        detailed route with fill cells and antenna repair (``5_route.odb``)
``top-final``        final database, netlist, SPEF and GDS with the partitions merged
                     (``6_final.*``)
``top-eco``          three ECO rounds on the routed top, slow, slow and fast, and the final
                     database, netlist, SPEF and GDS of the ``eco`` variant, which is
                     the top's result
``top-parasitics``   sign-off's extraction of the ``eco`` variant at the slow, typical and
                     fast corners (``build/signoff/top_parasitics``)
``ci-quad-check``    constraint, macro and supply checks on the placed partition
``check-floorplan``  floorplan and scan targets on the placed partition
``ci-quad-place``    ``quad-place``, then both checks
``quad-utilization`` utilization of the routed partition
``quad-clocks``      insertion delay and skew of the routed partition, both modes
``channels``         plain channel widths around the partitions of the routed top
``antenna-quad``     strict antenna check of the partition's GDS with its SRAMs
``antenna-top``      strict antenna check of the top's GDS with its partitions
``antenna-case``     the strict antenna check on two small layouts, one that must fail
``flat-netlists``    netlists of both levels with their antenna diodes, written from the
                     final databases (``build/flat_netlists``)
``flat-timing``      flat setup and hold of the routed top with its partitions, both
                     modes and corners, on ``flat-netlists`` and each corner's SPEF of
                     ``quad-parasitics`` and ``top-parasitics``
``flat-clocks``      flat insertion delay and skew over the die, both modes and corners,
                     on the inputs of ``flat-timing``
``crossing-report``  the crossing report from the ``func`` tables of ``flat-timing``
``picture``          layout pictures of the routed partition and top (sections 2.4, 3.5)
==================== =================================================================

The strict antenna check runs the kit's antenna deck on the whole GDS,
edited at run time so that a diode or a driver protects only the metal at
and above the layer that joins it to the gate. The kit's deck protects a
gate with any diffusion on its net, and check_antennas reads no metal or
gate inside an SRAM or a partition, so both pass nets whose lower metal
reaches a gate before any diode. A gate fails above a ratio of 220 against
the deck's 200, which allows for the strict reading, and every gate above
200 is listed. ``antenna-case`` builds two layouts with
``tests/cases/antenna/make_case.py``. In the first, one gate has 40 um2 of
Metal2 and no diode, and another has the same with a diode that only Metal3
joins, which the kit's deck passes. Both fail at ratios of 309.8 and 310.8.
The second layout joins the diode on Metal1 and passes.

Each partition stage starts again, with every later stage, when one of its
own hook scripts or constraints is newer than its database. ORFS does not
track ``config.mk``, so after a change there the stage to start from is
named, as in ``make quad-route QUAD_FROM=cts``. The top's stages restart in
the same way, with ``TOP_FROM``, and the top also restarts from its clock
tree when the partition's Liberty views change. ``MTR_RTL`` points the
synthesis at an exported commit, so that a run builds the committed RTL and
not a working tree.

Synthesis maps against the slow corner with the ABC area script, which maps
for delay on this kit, and keeps modules above 100 NAND2 equivalents so that
cells are counted per unit. The flow times both corners (``CORNERS = slow
fast``, each with the SRAM's Liberty), and global placement is timing-driven.
Buffers added by repair get their supplies in a hook after detailed
placement.

Global routing keeps 65 % of the Metal2 tracks, 50 % of Metal3 and 15 % of
Metal4 and Metal5 for the detailed router, because Metal2 carries the pin
escapes. Placement still reads a flat 0.3 on every layer. Signals route on
Metal2 to Metal5 and Metal1 serves pin access only. Ahead of global routing,
an ``sg13g2_antennanp`` diode is placed beside every input pin, because the
partition's abstract carries no antenna gate area and the top's router
cannot see the gates behind a partition input. A diode is also placed
beside every SRAM input and beside every gate that an SRAM output drives,
up to the Liberty fanout limit of 8 on each net. The SRAM's own wire behind
an address pin takes up to 41 % of the antenna limit in the GDS, while the
LEF gives check_antennas only its pin's share. Antenna repair then runs
after global and after detailed routing. Fill cells without decap
(``sg13g2_fill_1`` to ``_8``) are placed before detailed routing, so that
the router routes around them.

The top's global route keeps 25 % of the Metal2 tracks and 30 % of Metal3,
and none of the layers above. A reserve takes whole tracks off each 7.2 um
edge, and the nets of the deskew control's vote between the north and south
partitions need more than 28 upright tracks an edge in the spine. The
reserves give 29 (11 of Metal2, 15 of Metal4 and 3 of TopMetal1), with
which run t16 routed globally with no overflow. Clock nets are routed from
Metal3 up. On Metal2 the ``clk_smp`` trunk's last net, with its double
width and spacing, ran 200 um over the spine's logic, whose cells reach
their pins on Metal2, and detailed routing spent 75 minutes on one thread
around it (run t16; 1 h 39 min for the whole route stage in run t17
against 3 h 30 min). Before global routing, a diode is also
placed beside every gate more than 400 um from its driver, the farthest
first and within the fanout limit of 8, because the long nets of the spine
reach their far gates on the upper layers and failed the antenna check only
after detailed routing (run t15). The top repairs at global route with the flow's own repair and
incremental routes, which end in seconds once the trunks are off the
centre column. The routed partition passes through a clock root balance
and a hold ECO (``quad-eco``) before its views are written. The balance
(``flow/scripts/mtr_quad_balance.tcl``) reads sign-off's slow extraction
as the views do, without port drivers, and swaps the masters of the tree
step's root delay cells until each clock's mean register latency lies
within 0.02 ns of the latest, because the padding on placement estimates
left ``clk_half`` 0.34 ns after ``clk_smp`` on the extraction of run q17.
A swap keeps every net and its extraction, and the nets of cells that
legalization moves are routed again by the hold ECO. A clock without a
root delay cell is reported and left. The hold ECO
(``flow/scripts/mtr_quad_eco.tcl``) works on sign-off's fast extraction. A
macro input under the margin of 0.03 ns gets an ``sg13g2_dlygate4sd2_1``
of its own first, because the flow's repair times the nets it touches on
estimates (run q17), and the repair then takes the rest. The routed top then passes through an ECO stage
(``top-eco``, ``flow/scripts/mtr_top_eco.tcl``) in three rounds. Each round
reads sign-off's extraction of the layout at one corner, repairs, lets only
new and resized cells move in legalization, removes the wires of every net
whose pins changed or moved and of the non-default-rule trunk nets, and
routes those nets again with an incremental global route and the detailed
router. Without the trunk nets in that list, the router had left five of
them open at their drivers with no violation reported. The incremental
route keeps the clocks off Metal2 and the flow's reserves. The routed nets
around the touched ones hold more of the spine's tracks than their guides
did, so it ends with congestion, which the detailed router clears (run
t17). The antenna repair's own route marks the guides that stay over
capacity as congested, and the detailed router refuses a database with
such a mark, so the marks are cleared before each detailed route.

The first round loads the slow corner. Its ``repair_design`` reads the
global-route estimate with capacitance and slew margins of 40 %, and its
setup repair the extraction. On the extracted nets alone the repair fell back to
wire-load models (EST-0027), and its 46 new buffers took setup from
+0.09 ns to -0.29 ns (run t6). The estimate lies below the extraction on
long nets, which is why the margin is twice the flow's. The buffers of
that round get only a placement estimate, and on run t7 one of them, an
``sg13g2_buf_1``, routed to 354 fF and took sign-off setup to -0.20 ns. The
second round therefore loads the slow corner again and repairs setup on the
extraction by sizing alone (``repair_timing -skip_buffering
-skip_gate_cloning -skip_buffer_removal``), which keeps every net and so
its extracted parasitics. The third round loads the fast corner and
repairs hold with a margin of 0.05 ns.

Neither slow round swaps pins (``-skip_pin_swap``). A swap moves a load to
another pin of its gate, and the net is then estimated anew without its
route. On the base layout of run t9d the ``step[1]`` net of the velocity
loop read 154 fF after a swap, against 223 fF on its global route and
279 fF extracted, and the two slow rounds of t9d ended at +0.05 and
+0.21 ns on such gains where sign-off read -0.128 ns. The slew margin of
the first round is 40 % because extracted long nets (over 50 fF) carry a
median 1.27 times, and one in ten 1.49 times, the wire capacitance of the
global-route estimate on that layout: an ``sg13g2_o21ai_1`` net of 116 fF
on the estimate extracted at 165 fF and a 2.71 ns slew, over the 2.51 ns
limit, and the 20 % margin had let it through.

The second round first trims the padding of late spine taps. The tree step
pads each tap to the partition latency on placement estimates, and the
extraction moves taps by up to 0.16 ns against each other: in run t9d the
133 registers of ``clk_half_tap_1``, under the spine's deepest leaf tree
(seven buffers from the tap), arrived at 4.19 ns on the mean against 4.03
to 4.12 ns for the other ``clk_half`` taps and 3.88 ns for
``clk_smp_tap_1``, and the velocity loop's ``step`` registers on that tap
launched into ``clk_smp`` at -0.128 ns, which neither sizing nor buffering
recovered (-0.115 ns on the repair's own estimate without pin swaps).
After the sizing, a tap whose launched paths miss 0.05 ns on the
extraction gives back one pad cell at a time: the pad is swapped to
another cell of the padding list, the smallest swap that brings the
launched slack to 0.05 ns, or else the one that most improves the worse of
the launched and captured slacks, as long as the captured slack stays
above 0.3 ns. A swap keeps every net and its extracted parasitics, so the
slack read after it is the extraction's. The hold that the earlier clock
costs is left to the third round. With a margin of 0.1 ns the trim took
0.31 ns of padding at slow from ``clk_half_tap_1`` in run t9e, and those
registers became the earliest of the ``shift`` domain at slow (0.502 ns
from the latest).

The third round first sets the lead of ``clk_smp`` at the partition pins.
The partition is signed off with its clocks arriving together, and its
shortest scan hops from ``clk_smp`` into ``clk_qtr`` and ``clk_half``
registers hold by +0.033 ns. In run t9e ``clk_smp`` reached the pins 0.02
to 0.05 ns before the divided clocks at fast and about 0.1 ns at slow, and
flat timing, which derates the three trunks from the divider on, missed
hold on those hops by up to 0.058 ns (``runs/t9.rst``). On the fast
extraction, the pad ahead of each side's ``clk_smp`` trunk to the partition
pins is swapped to the cell that gives ``clk_smp`` the smallest lead of at
least 0 ns, and at most 0.1 ns, over the later of ``clk_half`` and
``clk_qtr`` at that side's pins. One
corner is loaded a session, because with both loaded OpenSTA takes the
slow corner's latency up to the divider into the divided clocks at the
fast corner too. On the routed top of run t5, hold read -0.93 ns with both
corners loaded and -0.06 ns with the fast corner alone, as sign-off found.
The flow's own repair at the tree and at global route loads both corners,
so its hold figures for the divided clocks are not used.

The views are written from the final database with sign-off's extraction
of their corner (``quad-parasitics``): the slow view with the maximum-RC
SPEF, the typical view with the typical SPEF and the fast view with the
minimum-RC SPEF. Each corner has a session of its own, because with several
corners loaded every view takes the slow clock-to-output. They are timed from the flow SDC with ``::mtr_no_drivers``
set, which leaves out the port drivers, because ``write_timing_model``
counts the clock port's driver into every arc. The source latency is set to
zero, so that the views carry the partition's own insertion delay. The files
are ``mtr_quad.lef``, ``mtr_quad_slow.lib``, ``mtr_quad_typ.lib``,
``mtr_quad_fast.lib`` and the netlist ``6_final.v`` in the partition's
results folder.

8. Checks
=========

``flow/scripts/ci_check.tcl`` fails on any of the following in the placed
partition:

* an object query of the SDC that matches nothing;
* an unconstrained endpoint, an unclocked register, a port without delay, a
  combinational loop or a bad generated clock (``check_setup``);
* a macro that is not fixed, lies outside the core, is off the manufacturing
  grid or overlaps another macro;
* a supply pin that is not on a supply net, or a supply net that
  ``check_power_grid`` does not pass.

``scripts/check_floorplan.tcl`` holds the placed partition and the flow's
settings to the floorplan and scan targets:

* utilization at placement between 40 and 54 %;
* SRAM rows R0 flush with the core top and MX flush with the core bottom, on
  the manufacturing grid;
* no cell inside the SRAM keep-outs;
* every pin on its side and span, supply pins on TopMetal1 and no signal pin
  above Metal5;
* four chains from ``scan_in`` to ``scan_out`` that hold every scan flip-flop,
  differ by at most two flip-flops and do not end on a synchronizer's first
  stage, every scan enable driven from ``scan_en`` and no plain flip-flop left;
* ``MAX_ROUTING_LAYER`` of Metal5 and no supply shape on TopMetal2.

Two scripts judge the routed partition:

* ``scripts/check_utilization.tcl`` fails when standard cells and macros,
  without fill and decap cells, cover less than 50 % or more than 54 % of
  the core, or when an instance is not placed;
* ``scripts/check_clocks.tcl`` reads the routed database with sign-off's
  extraction of each corner, slow and fast, in one mode (``CLOCK_MODE``). It reports every clock's register and SRAM
  latencies from its port and fails when the latest register exceeds the
  partition's insertion budget of 2.0 ns, when the spread within a domain
  exceeds 0.6 ns, or when capture less launch latency on a path between
  ``clk_smp`` and a divided clock exceeds 0.5 ns either way.

How each check was seen to fail on a bad input is recorded in
``runs/ci_checks.rst``.

9. Results
==========

9.1 Cells per unit
------------------

Synthesis of RTL commit 62f80db (runs q4 and q5) gives the cells below for
one instance of each unit, as synthesized and before the flow removes the
1,126 ABC buffers. Areas leave out the SRAMs.

=============== ========== =========== ============= =============
Unit            Instances  Cells each  Flip-flops    Area each
=============== ========== =========== ============= =============
farrow          4          5,274       504           67,967 um2
deskew_fifo     4          1,197       158           17,739 um2
sync_det        4          623         98            9,774 um2
phase_acc       4          550         59            7,424 um2
blk_err         4          307         41            4,367 um2
dropout         4          222         13            2,493 um2
ted             4          172         48            3,520 um2
dsk_read        1          546         24            6,026 um2
mtr_quad (own)  1          687         405           22,749 um2
total                      34,568      4,113         711,887 um2
=============== ========== =========== ============= =============

The total includes the four SRAMs (230,140 um2 in synthesis) and is 33,442
cells without the ABC buffers, against the plan's 17,000. The four Farrow
interpolators hold 61 % of the cells. The top's spine synthesizes to 23,749
cells (run t2).

9.2 Placement and clock tree
----------------------------

The figures of the last runs are given below. Timing is at the slow corner
with 5 % derates; placement figures have ideal clocks.

================================= =============== =============== ===============
Figure                            q5 (placed)     q6 (tree)       t2 (top placed)
================================= =============== =============== ===============
instances                         37,126                          25,096
standard-cell area                555,577 um2                     331,742 um2
utilization                       50.3 %
WNS                               +0.130 ns       +0.026 ns       +0.509 ns
TNS                               0               0               0
worst hold slack                  -0.419 ns       +0.050 ns       549 endpoints
global placement overflow         0.67 % tiles                    3.75 % tiles
================================= =============== =============== ===============

In run q6 the mean register latency after the tree at the slow corner was
1.60 ns on ``clk_smp``, 1.53 ns on ``clk_half`` and 0.73 ns on ``clk_qtr``,
before the trees were padded (section 5.5).

9.3 Routing
-----------

Runs q7 and q8 took the partition to GDS. The figures below come from the
flow's extraction and from the two checks of section 8. Run q8 carries a
newer RTL and the fixes that run q7 and its sign-off called for (records
``runs/q7.rst`` and ``runs/q8.rst``).

================================= ==================== ====================
Figure                            q7                   q8
================================= ==================== ====================
RTL commit                        9e1da81              9186a40
synthesized cells, no ABC buffers 33,105               36,629
global route overflow             0                    0
WNS, TNS (slow)                   +0.082 ns, 0         +0.083 ns, 0
worst hold (fast)                 -0.014 ns            +0.067 ns
router violations, antennas       0, 0                 0, 0
wire length                       1,309,490 um         1,418,627 um
cell area, fill aside             612,979 um2          635,073 um2
utilization                       53.98 %              55.39 %
insertion delay, latest (slow)    1.542 ns             1.600 ns
skew within a domain (slow)       0.174 ns             0.207 ns
crossing skew, worst (slow)       0.214 ns             0.227 ns
IR drop, VDD (flow)               1.22 %               1.14 %
================================= ==================== ====================

The cell area grew 10.6 % (q7) and 6.4 % (q8) from placement to routing,
against the 5 % of section 2.1, and the synthesized area without the SRAMs
grew 8.8 % after run q4. Run q8 is therefore 1.4 points over the 54 %
limit, although its clock tree of ``sg13g2_buf_8`` is 21,700 um2 smaller
than the ``sg13g2_buf_16`` tree of run q7. A routed 52 % with the q8 netlist needs a core of
1,664,000 um2, 6.5 % more than the present one.

9.4 Sign-off
------------

The first whole sign-off run of the partition judged the database of run q8
against the RTL and bench of the working tree at the time of the run. The
checks are listed below by result.

=============== ===================================================================
Result          Checks
=============== ===================================================================
passed          lock, design, size, equiv, placement, macros, grid, antenna,
                routing, power, ir, drc, lvs, corners, parasitics, slack,
                clocks, electrical, sdc, constrained, exceptions
failed          bench, coverage, mutants, gatesim, rtl, structure, crossings,
                record
not applicable  frozen, rebuilt, levels, goals, faults
=============== ===================================================================

Sign-off's own figures are given below.

================================= ====================
Figure                            q8
================================= ====================
setup slack (all modes, corners)  +0.053 ns
hold slack (all modes, corners)   +0.062 ns
cell area                         635,070 um2
wire length                       1,418,600 um
power (workload)                  92.4 mW
static IR drop                    0.26 %
utilization                       55.39 %
clock latency, skew               1.608 ns, 0.216 ns
port skew                         0.149 ns
clock slew (typical)              83 ps
timed endpoints                   26,730
================================= ====================

The layout checks and the timing checks pass. Of the failures, rtl compares
the layout with a newer RTL (the deskew unit changed during the run), bench,
coverage and mutants fail on RTL bench runs, gatesim fails alike on the
synthesized and the final netlist, and structure and crossings need entries
in the partition's sign-off configuration (unread inputs, and the fixed
phase of the three clocks). Each failing item stands in
``signoff/pending``. A second run on the same database, with those rows in
place, left bench as the one failed check (rows of runs that passed by
then) and recorded the figures in ``runs/signoff.csv``. Density was not
checked.

9.5 Top routing
---------------

Run t5 took the top from synthesis of RTL commit 0e2bebb through detailed
routing, antenna repair and GDS, on the views of partition run q9. Its
figures are given below. The timing at global route comes from sessions with
one corner loaded, and the sign-off figures from the whole sign-off run,
which had not ended on every check when the run record was written.

================================= ============================================
Figure                            t5
================================= ============================================
global route overflow             0 (29.6 % of the tracks in use)
WNS, TNS at global route (slow)   -0.63 ns, -4.67 ns
worst hold at global route (fast) -0.17 ns, 40 endpoints
router violations                 1,432 to 0 in five rounds
antenna nets                      136 to 0 in two rounds of repair
cells, fill aside                 29,436, of them 2,077 antenna diodes
cell area, fill aside             414,052 um2
setup slack, sign-off             -0.499 ns on 15 spine endpoints
hold slack, sign-off              -0.060 ns on six scan and crossing endpoints
nets over 300 fF, sign-off        13
================================= ============================================

The checks of that sign-off run are listed below by result.

=============== ===================================================================
Result          Checks
=============== ===================================================================
passed          structure, antenna, placement, equiv, grid, parasitics, corners,
                routing, lvs, macros
failed          crossings, electrical, slack
not reported    drc, power, ir, clocks, levels, rtl, gatesim, bench, record
=============== ===================================================================

The setup, hold and capacitance misses follow from the missing repair after
global routing. The crossings check fails on the release registers of the
reset controller, which it takes as first synchronizer stages of ``rst_n``.
RTL commit 98b1a05 has since changed the reset controller so that ``rst_n``
enters one synchronizer only, and the layout of run t5 predates it.
The run has no row in ``runs/signoff.csv``, so the top's sign-off figures
are not recorded there. Each miss stands in ``signoff/pending``.

9.6 Release
-----------

Sections 9.2 to 9.5 keep the figures of the runs that decided the flow.
The release run t7 built both levels from a clean checkout with the flow
described above. The partition it built is bit-identical to run q10, and
both levels give SIGNOFF PASS with ``--release``. Its figures, verdicts and
timings are in its run record (``runs/t7.rst``). No sign-off item stands
open in ``signoff/pending``.
