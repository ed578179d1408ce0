.. ===========================================================================
.. power.rst
.. Power of the released layouts by class and unit
.. ===========================================================================

=====================
Samburu-MTR Power
=====================

1. Release 1.0
==============

Release 1.0 draws 394.06 mW on the workload bench at the typical corner
(1.20 V, 25 C). Each of the four partitions of run q10 draws 92.48 mW and
the spine of run t7 draws 24.14 mW, so the partitions take 93.9 % of the
block. The figures are those of the sign-off power check on the released
layouts, computed with the kit's typical Liberty, sign-off's typical
extraction and the activity of every pin in the workload test on the final
netlist (10,376 ``clk_smp`` cycles at 5.556 ns). That simulation has no cell
delays, so glitch power is not included.

1.1 Classes
-----------

Every leaf cell of a level is put in exactly one class, as listed below.
Flip-flops, clock tree and SRAMs or partitions match the sequential, clock
and macro groups of the power report, and logic, data buffers and port
buffers together match its combinational group.

================== ==========================================================
Class              Cells
================== ==========================================================
flip-flops         every register the timer finds (``sg13g2_sdfrbpq_1``, ``_2``)
clock tree         every cell whose outputs all carry a clock: tree and load
                   cells of the tree builder, latency padding, the top's
                   trunk, tap and forwarding buffers and the clock muxes
                   and matched delay of ``u_clk_ctrl``
logic              synthesized cells other than buffers, inverters included
SRAMs              the four ``RM_IHPSG13_2P_256x16_c2_bm_bist`` of a partition
data buffers       buffers and delay cells off the clock tree (repair
                   buffers and hold delay cells)
port buffers       input, output and scan port buffers
partitions         the four ``mtr_quad`` of the top, at 92.48 mW each
tie, antenna, fill tie cells, antenna diodes and fill, which draw no power
================== ==========================================================

Release 1.0 has no clock gate. Units are the RTL instance paths kept in the
cell names, with the four tracks of a partition added together. A cell
with a flat synthesis name goes to the unit named by the net it drives, or
else to the unit whose registers it feeds, or, if it feeds none, to the unit
that feeds it. A repair buffer without a unit in its name is counted as a
flow buffer.

1.2 Partition
-------------

The power of partition run q10 by class is given below.

================== ======== ========== ========
Class              Cells    Power      Share
================== ======== ========== ========
flip-flops         4,345    40.92 mW   44.2 %
clock tree         1,530    23.11 mW   25.0 %
logic              32,483   15.27 mW   16.5 %
SRAMs              4        10.92 mW   11.8 %
data buffers       3,378    2.08 mW    2.2 %
port buffers       382      0.18 mW    0.2 %
tie, antenna, fill 75,468   0          0
total              117,590  92.48 mW   100 %
================== ======== ========== ========

The clock tree holds 1,058 ``sg13g2_buf_8`` tree buffers (21.24 mW), 468
load cells (1.87 mW) and the four padding cells of ``clk_half`` and
``clk_qtr`` (0.01 mW). Of the tree's power, ``clk_smp`` takes 20.56 mW,
``clk_half`` 2.29 mW and ``clk_qtr`` 0.27 mW.

The power by unit is given below, for the four tracks together.

=============================== ============== ========== =============== ========== ==========
Unit                            Module         Flip-flops Flip-flop power Other      Total
=============================== ============== ========== =============== ========== ==========
``g_track.u_track.u_farrow``    farrow         2,108      24.23 mW        13.42 mW   37.65 mW
clock tree                                     0          0               23.11 mW   23.11 mW
``g_track.u_fifo.u_sram``       sram_2p_256x16 0          0               11.14 mW   11.14 mW
``g_track.u_fifo``              deskew_fifo    748        4.70 mW         1.44 mW    6.14 mW
``g_track.u_track.u_sync_det``  sync_det       392        3.92 mW         0.58 mW    4.50 mW
``g_track.u_track.u_ted``       ted            192        2.41 mW         0.36 mW    2.76 mW
``g_track.u_track.u_phase_acc`` phase_acc      244        1.85 mW         0.15 mW    2.00 mW
partition's own registers       mtr_quad       395        1.84 mW         0.15 mW    1.99 mW
``g_track.u_track.u_blk_err``   blk_err        164        1.21 mW         0.44 mW    1.65 mW
``g_track.u_track.u_dropout``   dropout        52         0.51 mW         0.45 mW    0.96 mW
port buffers                                   0          0               0.18 mW    0.18 mW
``u_read``                      dsk_read       34         0.14 mW         0.02 mW    0.16 mW
flow buffers                                   0          0               0.13 mW    0.13 mW
``g_track.u_track``             mtr_track      16         0.12 mW         0          0.12 mW
=============================== ============== ========== =============== ========== ==========

The interpolators hold almost half of the partition's flip-flops and draw
40.7 % of its power. The SRAM unit carries 0.22 mW of buffers and logic
beside the 10.92 mW of the macros.

1.3 Top
-------

The power of top run t7 by class is given below. The spine's share is its
own 24.14 mW.

================== ======== ========== ========
Class              Cells    Power      Share
================== ======== ========== ========
partitions         4        369.92 mW  93.9 %
flip-flops         2,412    9.39 mW    2.4 %
clock tree         923      8.44 mW    2.1 %
data buffers       4,096    4.32 mW    1.1 %
logic              19,872   1.44 mW    0.4 %
port buffers       656      0.56 mW    0.1 %
tie, antenna, fill 62,257   0          0
total              90,220   394.06 mW  100 %
================== ======== ========== ========

The spine's clock tree holds 604 tree buffers of the tree builder
(6.04 mW), 90 trunk, tap and forwarding buffers (2.07 mW), 33 padding cells
(0.16 mW), 189 load cells (0.13 mW) and the seven cells of ``u_clk_ctrl``
(0.04 mW). Of the data buffers, the 1,290 hold delay cells draw 0.89 mW.

The spine's power by unit is given below. Sub-units are counted in their
parent (``u_div_a`` and ``u_div_b`` in ``u_solver``, the synchronizers in
``u_regs`` and ``u_rst_ctrl``).

================= ========== ========== =============== ========== ==========
Unit              Module     Flip-flops Flip-flop power Other      Total
================= ========== ========== =============== ========== ==========
clock tree                   0          0               8.44 mW    8.44 mW
flow buffers                 0          0               4.27 mW    4.27 mW
``u_vloop``       vloop      384        3.26 mW         0.82 mW    4.08 mW
``u_wbus_pipe``   wbus_pipe  292        2.25 mW         0          2.25 mW
``u_solver``      solver     904        1.61 mW         0.42 mW    2.03 mW
``u_dsk_ctrl``    dsk_ctrl   339        1.26 mW         0.16 mW    1.42 mW
``u_regs``        regs       424        0.75 mW         0.00 mW    0.76 mW
port buffers                 0          0               0.56 mW    0.56 mW
``u_clk_ctrl``    clk_ctrl   2          0.03 mW         0.08 mW    0.11 mW
``u_srv_out``     srv_out    50         0.09 mW         0          0.09 mW
``u_apply``       apply      8          0.08 mW         0.00 mW    0.08 mW
``u_rst_ctrl``    rst_ctrl   9          0.06 mW         0          0.06 mW
================= ========== ========== =============== ========== ==========

The spine's repair buffers carry no unit in their names and are counted as
flow buffers. Several spine registers carry the name of the port they
drive: the solver's ``offset`` is ``off_data``, the velocity loop's
``phase`` is ``loop_phase``, the second write-bus stage is ``wbus_out`` and
the register file's control registers are ``cfg_*``.

1.4 Register activity
---------------------

The toggle rate of a flip-flop is the number of changes of its Q per cycle
of its own clock in the workload. The flip-flops that change in under 5 %
of their cycles, and those that never change, are given below.

======= ====================== ====================== ======================
Run     All flip-flops         Under 5 % of cycles    Never
======= ====================== ====================== ======================
q10     4,345, 40.92 mW        1,531, 9.24 mW         458, 2.90 mW
t7      2,412, 9.39 mW         1,799, 4.41 mW         443, 1.04 mW
======= ====================== ====================== ======================

No register of the interpolator has a load enable, and every one is loaded
on every ``clk_smp`` edge. Its skip pipeline (``skip_1`` to ``skip_9``,
``y_skip``, 80 flip-flops) never changes in the workload, and its valid
pipeline (``valid_1`` to ``valid_9``, ``y_valid``) is high in 99.6 % of the
cycles.

1.5 Idle flip-flops and clock tree per sink
-------------------------------------------

The energy that a flip-flop draws in a cycle in which its Q does not change
is read from the run as the median of the flip-flops whose Q never changes.
It is given below with the clock-pin energy of the Liberty at the run's
clock slew (58 ps in q10, 110 ps in t7).

======= ================== ========== ============ ==============
Run     Cell               Idle cells From the run Clock pin
======= ================== ========== ============ ==============
q10     sg13g2_sdfrbpq_1   458        43.19 fJ     20.89 fJ
q10     sg13g2_sdfrbpq_2   0          43.19 fJ     20.93 fJ
t7      sg13g2_sdfrbpq_1   431        43.14 fJ     20.61 fJ
t7      sg13g2_sdfrbpq_2   12         43.13 fJ     20.66 fJ
======= ================== ========== ============ ==============

None of the partition's five ``sg13g2_sdfrbpq_2`` is idle, so they take the
median of all idle flip-flops. The run charges an idle flip-flop about twice
the clock-pin energy, because the power engine also counts internal energy
of the clock-to-Q arcs while Q stays. An estimate that is to be compared
with sign-off should take the run's figure, which is 7.77 uW at
``clk_smp``, 3.88 uW at ``clk_half``, 1.94 uW at ``clk_qtr`` and 4.31 uW at
``clk_bus`` (the workload's clock rates of 180.0, 89.8, 44.9 and
100.0 MHz).

The clock tree's power per sink is given below. Sinks are the clock pins of
registers, of the SRAMs (two each) and of the partitions. The leaf columns
take only the tree cells that drive sinks directly.

======= ========== ========== ====== ========== ========== ============
Run     Clock      Tree       Sinks  Per sink   Leaf       Leaf per sink
======= ========== ========== ====== ========== ========== ============
q10     clk_smp    20.56 mW   3,513  5.85 uW    12.66 mW   3.60 uW
q10     clk_half   2.29 mW    637    3.59 uW    1.42 mW    2.22 uW
q10     clk_qtr    0.27 mW    203    1.32 uW    0.18 mW    0.87 uW
t7      clk_smp    2.36 mW    211    11.19 uW   1.00 mW    4.76 uW
t7      clk_half   3.13 mW    536    5.84 uW    1.46 mW    2.72 uW
t7      clk_qtr    2.25 mW    1,383  1.63 uW    1.34 mW    0.97 uW
t7      clk_bus    0.70 mW    294    2.37 uW    0.48 mW    1.62 uW
======= ========== ========== ====== ========== ========== ============

The top's ``clk_smp``, ``clk_half`` and ``clk_qtr`` trees include the
trunks to the partition pins and the forwarded clocks, so their figures per
sink are higher than those of their leaves. The median load of a leaf
``sg13g2_buf_8``, from its switching power, is 32.7 fF in q10 and 37.6 fF
in t7.

1.6 Commands
------------

The tables were made from the release run's sign-off folders, from the root
of the release checkout. ``clock_cells.tcl`` writes every cell with its
class as the timer sees it, its clocks and its connections, and
``power_breakdown.py`` reads that table with the run's instance power,
activity and report and writes the tables in ``build/power_r10``. The
macros are read with their timing views, because the macro views in the
power folder have their clock-to-output arcs made combinational, which
would carry the clocks into the SRAM read data. ::

   LIB=/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
   SRAM=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib
   QUAD=build/flow/mtr_quad/results/ihp-sg13g2/mtr_quad/base/mtr_quad_typ.lib
   OUT=build/power_r10

   POWER_SIGNOFF=build/signoff/mtr_quad POWER_MACROS="$SRAM" \
       POWER_CELLS=$OUT/mtr_quad_cells.tsv \
       openroad -no_splash -threads 4 -exit scripts/clock_cells.tcl
   python3 scripts/power_breakdown.py build/signoff/mtr_quad \
       --cells $OUT/mtr_quad_cells.tsv --liberty $LIB --rtl rtl \
       --classes $OUT/mtr_quad_classes.tsv --units $OUT/mtr_quad_units.tsv \
       --registers $OUT/mtr_quad_registers.tsv --gating $OUT/mtr_quad_gating.tsv

   POWER_SIGNOFF=build/signoff/mtr_top POWER_MACROS="$SRAM $QUAD" \
       POWER_CELLS=$OUT/mtr_top_cells.tsv \
       openroad -no_splash -threads 4 -exit scripts/clock_cells.tcl
   python3 scripts/power_breakdown.py build/signoff/mtr_top \
       --partition mtr_quad=build/signoff/mtr_quad \
       --cells $OUT/mtr_top_cells.tsv --liberty $LIB --rtl rtl \
       --classes $OUT/mtr_top_classes.tsv --units $OUT/mtr_top_units.tsv \
       --registers $OUT/mtr_top_registers.tsv --gating $OUT/mtr_top_gating.tsv

The script stops with an error on a missing file, an unparsed line of the
power table, activity or cell table, a cell without a class or without
power, a partition whose own run is not given, and class totals that differ
from the report's groups by more than 0.05 %. The SPEF is not read, because
the instance power already includes it.

2. Measures of release 1.1
==========================

Release 1.1 must draw at most 78.6 mW a partition and 334.9 mW in all on
the same workload, which is 85 % of release 1.0. A partition must lose
13.9 mW. Section 1 shows where that can come from: the flip-flops draw
40.9 mW, but only 1,531 of them hold for most cycles, and the clock tree
draws 23.1 mW, of which its own buffers take 14.2 mW of internal power. The
measures and the saving expected of each, derived from the figures of
section 1, are listed below.

2.1 Clock gates
---------------

A gated flip-flop that holds saves its idle energy (43.2 fJ a cycle, 7.77 uW
at ``clk_smp`` and 3.88 uW at ``clk_half``) and its share of the leaf tree
(3.60 and 2.22 uW a sink), less the gate's own 14.8 fJ a cycle on its clock
pin (2.7 uW at ``clk_smp``). The 20 gates of a partition (Samburu-MTR Clock
Gating, section 2.1) cover 220 ``clk_smp`` and 40 ``clk_half`` flip-flops
whose enables are high in fewer than 0.2 % of cycles.

======================================== =========== ============
Part                                     Expected    Run q11
======================================== =========== ============
flip-flops, idle energy                  -1.86 mW    -1.43 mW
leaf tree, 260 sinks fewer               -0.88 mW    +0.34 mW
gates                                    +0.06 mW    (in tree)
total                                    -2.68 mW    -1.18 mW
======================================== =========== ============

Run q11 is the gated RTL with the tree of release 1.0 (sign-off power
check on its routed layout). The tree did not shrink, because the tree
builder gave each gated net its own buffers and added 39 load cells to
balance them, which the tree measures of section 2.2 remove.

2.2 Clock tree
--------------

The tree of release 1.0 is built from ``sg13g2_buf_8`` alone. The
breakdown of its 23.1 mW by level is given below, from run q10.

============================================= ====== ======== ========= ========
Level                                         Cells  Internal Switching Total
============================================= ====== ======== ========= ========
roots                                         3      0.02 mW  0.01 mW   0.04 mW
branches                                      344    4.01 mW  3.70 mW   7.71 mW
leaves                                        711    8.33 mW  5.16 mW   13.49 mW
load cells                                    468    1.87 mW  0         1.87 mW
root padding                                  4      0.01 mW  0         0.01 mW
============================================= ====== ======== ========= ========

A leaf drives at most eight flip-flops, about 29 fF, and its buffer's own
internal energy (73 fJ a cycle) exceeds the energy of the net it drives.
The tree builder sizes the leaf for a wire across the whole core and then
falls back to its largest buffer. An ``sg13g2_buf_2`` draws 20 fJ a cycle
and an ``sg13g2_buf_4`` 37 fJ. The load cells balance only the pin load of
sibling branches and moved no latency by more than 0.01 ns. With buffers
every 100 um the branches have 11 to 12 levels on ``clk_smp``, and at 200 um
a third of them go. The measures were judged one at a time on the placed
database of q10 after the tree and its repair, with placement estimates at
the typical corner, as given below.

==================================== ========== =========== ============ =============
Tree                                 Tree power Mean        Skew (slow,  SRAM clock
                                                latency     smp / half)  slew (typ)
                                                (slow, smp)
==================================== ========== =========== ============ =============
release 1.0                          23.52 mW   1.796 ns    0.214 /      65 ps
                                                            0.292 ns
no load cells                        20.74 mW   1.791 ns    0.209 /      61 ps
                                                            0.292 ns
and ``sg13g2_buf_4`` leaves          15.79 mW   1.814 ns    0.242 /      102 ps
                                                            0.328 ns
and ``sg13g2_buf_2`` leaves          13.69 mW   1.816 ns    0.242 /      173 ps
                                                            0.334 ns
``buf_4`` leaves, buffers every      14.24 mW   1.496 ns    0.239 /      102 ps
200 um                                                      0.298 ns
==================================== ========== =========== ============ =============

An ``sg13g2_buf_2`` leaf that also drives two SRAM clock pins gives them
173 ps at typical, over the 150 ps of sign-off, so the hook that hangs the
SRAM clock pins on a ``clk_half`` leaf makes that leaf's buffer an
``sg13g2_buf_8``. The combination of no load cells, ``sg13g2_buf_2`` leaves and
buffers every 200 um is expected at about 12.2 mW, a saving of about 11 mW,
with about 0.3 ns less latency. Smaller branch buffers
(``-tree_buf sg13g2_buf_4``) added 0.5 ns of latency, over the partition's
share of 2.0 ns, and were not taken.

2.3 Results
-----------

The measures were then built to GDS with the gated RTL and signed off for
power on the routed layouts, as given below. Each run is recorded in
``runs/``.

====== ======================================= ========== ========== ========== ==========
Run    Tree                                    Power      Tree       Skew smp   Crossing
                                                                     (slow)     skew
====== ======================================= ========== ========== ========== ==========
q10    release 1.0, no gates                   92.48 mW   23.11 mW   0.222 ns   0.228 ns
q11    release 1.0                             91.30 mW   23.45 mW
q12    no load cells, ``buf_2`` leaves, 200 um 79.39 mW   11.85 mW   0.272 ns   0.278 ns
q13    q12, 100 um clusters, ``buf_4`` roots   77.00 mW   9.58 mW    0.432 ns   0.434 ns
q14    q12, ``buf_4`` roots                    78.19 mW   10.69 mW   0.316 ns   0.248 ns
====== ======================================= ========== ========== ========== ==========

Run q14 is the partition of release 1.1, 0.41 mW under its goal of 78.6 mW.
The tree drew 12.4 mW less than in release 1.0 and the gates 1.8 mW less in
flip-flops. Run q13 drew less still, but its wider clusters spread the
``clk_smp`` registers over 0.43 ns and missed hold on one scan hop, so they
were not taken. The block's goal of 334.9 mW then leaves the spine
22.1 mW against its 24.1 mW of release 1.0. The spine's leaf trees take the
same ``sg13g2_buf_2`` leaves and no load cells.

The top of run t8, on the partition of run q12 and before its ECO, gave the
spine figures below against run t7.

================== ========== ==========
Class              t7         t8
================== ========== ==========
flip-flops         9.39 mW    9.28 mW
clock tree         8.44 mW    7.78 mW
data buffers       4.32 mW    4.58 mW
logic              1.44 mW    1.39 mW
port buffers       0.56 mW    0.56 mW
spine              24.14 mW   23.58 mW
================== ========== ==========

With four partitions of run q14 the block comes to about 336.4 mW, 1.5 mW
over its goal. The spine's tree is mostly trunk, tap padding and taps, so
its leaves gave back only 0.66 mW. The spine's largest holding groups are
the solver's 256 offset bits (loaded four groups at a time on ``write``)
and the register file's 256 offset bits (loaded on ``srv_update``), both on
``clk_qtr``, which section 1 puts at about 0.74 mW each with their leaves.
Gating them is the next measure. The top's leaf trees are built only on the
listed tap nets, so the gated nets need trees of their own, balanced with
the taps, before the flat skew targets can hold.

A second measure at the top is the trunk itself. Its 83 buffers are
``sg13g2_buf_16`` (2.06 mW in run t8), each driving about 50 fF of trunk
segment in 0.12 ns. An ``sg13g2_buf_8`` draws half the internal energy and
drives that load in about 0.15 ns, so the trunk would give back about
0.8 mW for about 0.3 ns more latency to the partition pins, which the
insertion limit of 5.1 ns allows (3.82 ns flat in run f3).

2.4 Spine measures
------------------

Three measures at the top followed, each built to a routed base layout on
the views of partition run q14 and measured by sign-off's power check on
that base layout, before the ECO. Sign-off counted the spine alone there,
so the block is the spine plus four times run q14 (78.19 mW).

======================================= ======= ============================================
Measure                                 Run     Change
======================================= ======= ============================================
trunk buffers ``sg13g2_buf_8``          t9a     the 83 trunk buffers of ``sg13g2_buf_16``
spine offset gates                      t9b     five gates on the 512 ``clk_qtr`` offset
                                                bits (Samburu-MTR Clock Gating, section 2.2),
                                                with the trunk of t9a
setup repair alone before the ECO       t9c     the flow's repair at the tree and at global
                                                route leaves hold to the ECO's fast session
======================================= ======= ============================================

Run t9a was stopped at global routing once t9b was under way, so its trunk
is measured in t9b and t9c. The spine's power by class is given below.

================== ========== ========== ==========
Class              t8         t9b        t9c
================== ========== ========== ==========
flip-flops         9.28 mW    8.61 mW    8.64 mW
clock tree         7.78 mW    6.27 mW    6.27 mW
data buffers       4.58 mW    4.43 mW    3.48 mW
logic              1.39 mW    1.45 mW    1.46 mW
port buffers       0.56 mW    0.57 mW    0.57 mW
spine              23.58 mW   21.31 mW   20.42 mW
block (estimate)   336.36 mW  334.09 mW  333.20 mW
================== ========== ========== ==========

The trunk drew 1.31 mW in t9c against 2.04 mW in t8, and the tree builder's
buffers 4.60 mW against 5.45 mW, because the gated registers' leaves switch
only on a solve. The gated flip-flops gave back 0.64 mW. In t8 the flow's
hold repair, with both corners loaded, had placed 1,228 delay cells in the
spine. With one corner loaded, sign-off's fast corner timed 1,079 of them on
paths with over 0.5 ns of hold slack, because the divided clocks took the
slow corner's latency up to the divider in the flow's session. Run t9c
repairs hold in the ECO's fast session only. Its base layout holds no
hold delay cell, against 1,521 in t9b, and leaves 22 hold endpoints at the
fast corner to the ECO.

After their ECO rounds, sign-off read the block with every check at
333.28 mW in run t9c and 333.18 mW in run t9d, with the partitions counted
at their own run's 78.19 mW, so the block meets its goal of 334.9 mW by
about 1.7 mW. The ECO of t9c, with its 32 hold buffers, added 0.08 mW to
the spine (20.50 mW against 20.42 mW on the base layout), and the spine of
t9d draws 20.40 mW.

2.5 Candidate of release 1.1
----------------------------

The clean ``make signoff`` of commit b6c91f7 (run t10, ``runs/t10.rst``)
rebuilt the partition of run q14 and the top of run t9e, and sign-off's
power check read 78.19 mW a partition and 333.18 mW for the block, 84.5 %
of release 1.0 on the same workload. Against release 1.0 the partition's
clock tree gave 12.42 mW and its flip-flops 1.75 mW, and the spine 3.74 mW
(clock tree 2.24 mW, data buffers 0.77 mW, flip-flops 0.76 mW). The tables
by class and unit for both releases are in that record.

The clean ``make signoff`` of commit d6b1231 (run t11, ``runs/t11.rst``)
rebuilt the same partition and the top of run t9f, whose ECO differs from
that of t9e in a few clock-path and hold cells. Sign-off's power check read
the same 78.19 mW a partition and 333.18 mW for the block (333.181 against
394.064 mW, 84.55 %), and the tables of that record give each class and
unit within 0.01 mW of run t10.
