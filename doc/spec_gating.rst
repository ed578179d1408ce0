.. ===========================================================================
.. spec_gating.rst
.. Clock gates, their enables and the divider release
.. ===========================================================================

==============================
Samburu-MTR Clock Gating
==============================

Release 1.1 gates the clock of every register group in ``mtr_quad`` that
already has a load enable, holds for most cycles and has enough bits to pay
for a gate, and the two offset groups of the spine. Each gate is the kit's integrated clock gate behind the wrapper
``clk_gate``, placed in the module that holds its registers. A gated register
takes the value on the same edge as the register with a load enable that it
replaces, so the function and the latency at every port are those of
release 1.0. This document also gives the change to the divider release in
the spine, which is part of the same release.

1. Gate cell
============

1.1 Wrapper
-----------

``clk_gate`` holds one ``sg13g2_slgcp_1``, a latch-based gate for rising-edge
registers. The latch is transparent while the clock is low and holds the OR
of the enable and the test enable while it is high, and the gated clock is
the clock ANDed with the latch output. An enable that changes while the clock
is high therefore never shortens or adds a pulse. The ports are listed below.

============= ======== ========= =================================================
Port          Pin      Direction Function
============= ======== ========= =================================================
clk_in        CLK      input     clock of the domain, ungated
enable        GATE     input     the group's load enable
test_enable   SCE      input     ``scan_en``
clk_out       GCLK     output    gated clock of the group
============= ======== ========= =================================================

The cell has an area of 30.84 um2. No other cell may gate a clock, and no
logic is placed between ``clk_out`` and the group's clock pins other than
clock-tree buffers.

1.2 Test enable
---------------

Every gate's ``test_enable`` is the level's port ``scan_en``. In ``shift``
(``scan_en`` high) every gate is open, so every flip-flop is clocked on every
edge and the scan chains are those of release 1.0. In capture (``test_mode``
high, ``scan_en`` low) each gate follows its enable, so that the enable logic
is tested like other logic. In ``func`` ``scan_en`` is low.

2. Gated groups
===============

2.1 Partition
-------------

Each track of ``mtr_quad`` has the five gates below, 20 in a partition
for 260 flip-flops. The paths are relative to ``g_track[k]``. Each group was
written in release 1.0 under an ``if`` on exactly the enable given, and held
its value otherwise.

=============================== ========= ======================================= ==== =================================================
Gate                            Clock     Registers                               Bits Enable
=============================== ========= ======================================= ==== =================================================
u_track.u_blk_err.u_cg_hold     clk_smp   ``blk_err_hold``, ``blk_drop_hold``     17   ``last_delayed``, a register
u_track.u_phase_acc.u_cg_offset clk_smp   ``offset``                              14   ``off_apply``, the partition's apply register
u_fifo.u_cg_mark                clk_smp   ``mark_smp``, ``mark_toggle``           11   ``sym_valid & sym_first``, two registers
u_fifo.u_cg_skip                clk_smp   ``skip_smp``, ``skip_count_smp``,       13   ``sym_valid & (sym_skip != 0)``, registers
                                          ``skip_toggle``
u_fifo.u_cg_mark_pos            clk_half  ``mark_pos``                            10   ``capture``, ``mark_toggle != mark_seen``
=============================== ========= ======================================= ==== =================================================

The rates at which the enables are high in the sustained workload are listed
below. They are counted in the sign-off power run of release 1.0 (run q10)
over 10,377 ``clk_smp`` cycles with data blocks of 512 symbols.

=============================== ==================================================
Enable                          High
=============================== ==================================================
``last_delayed``                once per data block, 1 in 512 cycles
``off_apply``                   once per solve, 14 times in the run
``sym_valid & sym_first``       once per data block
``sym_valid & (sym_skip != 0)`` never at zero frequency offset
``capture``                     once per data block, in ``clk_half`` cycles
=============================== ==================================================

``capture`` compares the ``clk_smp`` register ``mark_toggle`` with its
``clk_half`` copy, so the enable of ``u_cg_mark_pos`` is a single-cycle
crossing from ``clk_smp`` to ``clk_half``, timed like the data path from
``mark_smp`` to ``mark_pos`` that it qualifies.

2.2 Spine
---------

The spine has the five gates below, all on ``clk_qtr``, for 512 flip-flops.
Each group was written in release 1.0 under an ``if`` on exactly the enable
given, and held its value otherwise.

=============================== ========= ======================================= ==== =================================================
Gate                            Clock     Registers                               Bits Enable
=============================== ========= ======================================= ==== =================================================
u_solver.g_group[g].u_cg_offset clk_qtr   ``held_offset``, the offsets of tracks  64   ``write && group == g``, from the register
                                          4g to 4g + 3 (``off_data``)                  ``count`` (steps 13 to 16 of a solve)
u_regs.u_cg_offset              clk_qtr   ``offset_q``, the offsets in effect     256  ``srv_update``, a register of the solver
=============================== ========= ======================================= ==== =================================================

Each enable is high in one ``clk_qtr`` cycle of each solve: the four group
gates in consecutive cycles and the register file's gate once the apply
handshake has returned.

2.3 Groups left ungated
-----------------------

The register groups below hold for most cycles in the workload but are not
gated, for the reason given.

======================================= =============================================================
Group                                   Reason
======================================= =============================================================
``farrow`` pipeline, ``mu_1`` to        loaded on every cycle, no load enable. The 280 phase bits
``mu_7`` and ``skip_1`` to ``skip_9``   change in 3.7 % of cycles only because the phase moves slowly
``phase_acc`` ``offset_step``           written on every cycle, zero outside the cycle after an apply
``off_shadow``, ``blk_err``,            loaded on every ``clk_qtr`` cycle, no load enable
configuration shadows
stuff, overflow and no-mark counters    2 or 3 bits per enable, less than a gate draws
``drop_pos``, ``drop_count``            four-term enable for 12 bits at ``clk_half``
SRAM ports                              ``A_MEN`` and ``B_MEN`` are already the write and read enables,
                                        and the workload writes and reads in every ``clk_half`` cycle
solver multipliers and dividers         combinational, on registers that change only during a solve,
                                        so they switch only during a solve
solver ``queue``, velocity loop         no load enable, or one on a few bits only
``act_in`` and ``act_prev``, deskew
control ``due_q``
register file control registers         each register has its own write enable, 8 to 16 bits
(101 bits)                              a gate
solver ``line``, ``slope``,             loaded in two to four steps of a solve under different
``numerator_a``, ``sy``, ``sxy``,       enables, 7 to 36 bits per enable, together about 0.3 mW
``next_*``, ``fit_*``, ``mask``,        at 1.6 uW a flip-flop
``entry``, ``exponent``
======================================= =============================================================

3. Resets and mode changes
==========================

Every gated register keeps the asynchronous clear of its domain reset, so it
is cleared with or without a clock. Every enable is a function of registers
that the same reset clears (``off_apply`` through the partition's input
register, cleared by ``rst_smp_n``), so every gate is closed from the
assertion of ``rst_n`` until the first enable after the release. A gated
register therefore holds its reset value exactly as long as the release 1.0
register did. While ``rst_n`` is low the divided clocks are stopped low, so
the ``clk_half`` gate's latch is transparent and holds the low enable. The
first ``clk_half`` edge after the release, at divider phase 0, is not passed.

The spine's enables come from the solver's ``count`` and ``srv_update``,
which ``rst_qtr_n`` clears, so the spine's gates are closed from the
assertion of ``rst_n`` until the first solve. While the divided clocks are
stopped low the latch holds the low enable, as in the partition.

No gate is on ``clk_bus``, so ``bus_rst_n`` alone touches no gate.

``scan_en`` reaches a gate's latch only while the clock is low, so a change
of mode opens or closes a gate between two edges, never during a pulse. In
``shift`` every clock runs at 25 MHz and every gate is open.

4. Timing
=========

The kit's Liberty file describes the cell as a clock-gating integrated cell,
so the timer checks setup and hold of ``GATE`` and ``SCE`` against the rising
edge at ``CLK``. No clock is defined on a gate output. The gated clock is its
master clock propagated through the gate, so every path to and from a gated
register is timed as before, with the gate's delay in the clock path.

The enable's setup at the gate has one period less the latency from the gate
to its registers, because the gate sits ahead of the last tree levels. Every
enable is a register output or one gate after registers, except
``off_apply``, which drives one gate per track in place of the 14 load muxes
of release 1.0. The enable's hold at the gate is the latency from the gate to
the launching register's clock pin plus its clock-to-output, which is
positive when the gate and its registers sit in one leaf cluster.

The spine's enables are decoded from the solver's ``count`` by a few
gates, or are a register (``srv_update``). A spine gate stands a whole leaf
tree above its registers, so the enable's hold margin at the gate is that
tree's latency, and its setup loses the same amount out of the 22.2 ns
period.

In ``shift``, ``scan_en`` is held high by case analysis and every flip-flop is
timed at 40 ns as in release 1.0.

5. Clock tree
=============

The partition's tree builder builds a tree of its own from each gate output
and takes the latency of that tree as the insertion delay of the gate's
``CLK`` pin, so that the gated registers are balanced with the ungated ones
of their domain. A group of 17 flip-flops or fewer needs one to three leaf
buffers. The placer places each gate beside its registers, because its
output net joins them. The root padding of the partition brings the three
clocks' mean register latencies together as in release 1.0, with the gated
registers counted among the sinks.

The gated registers of run q11, after its tree and with placement
estimates, are listed below against the other registers of their domain at
the slow corner.

============ ============================ ============== ==================
Clock        Registers                    Mean           Range
============ ============================ ============== ==================
clk_smp      gated, 216                   1.78 to 1.81   1.769 to 1.825 ns
clk_smp      ungated, 3,297               1.906          1.755 to 1.982 ns
clk_half     gated (``mark_pos``), 40     1.796          1.793 to 1.804 ns
clk_half     ungated, 597                 1.898          1.753 to 1.993 ns
============ ============================ ============== ==================

Every gated register lies within the spread of the ungated registers of its
domain, so the gates add no skew within a domain or at a crossing. The
partition's clock check measures the spread after every tree.

The top builds its leaf trees only on the nets that it lists, behind the
taps of its clock trunks. Each spine gate therefore takes the place of a
tap: it shares the trunk feed of the band nearest the mean height of its
registers, stands on the trunk column beside that band's tap, its output
net is listed for the tree builder, and the tap padding brings the mean
latency of its registers to the partition's ``clk_qtr`` latency like that
of every tap. A gate hung on a tap's tree would put its registers one gate
and one tree behind the others of their domain.

The gates alone are a small part of the saving of release 1.1. Its main
measure is the clock tree itself, whose buffers are sized and spaced for
the load that they drive. The budget is given in the power document
(Samburu-MTR Power, section 2).

6. Divider release
==================

In release 1.0 the divider flip-flops on the ``clk_smp`` port net took their
run condition from the second stage of ``u_sync_run`` on the ``clk_smp``
root, about 3 ns later in the tree, through a long net. The run condition of
the divider is now synchronized by a two-stage synchronizer of its own,
``u_clk_ctrl.u_sync_div``, clocked like the divider by the ``clk_smp`` port
net and placed beside it. Both synchronizers take ``rst_chain_n``, which
rises on a ``clk_smp`` edge, so both second stages rise on edge E + 3 and the
divider and the three release flip-flops leave reset on edge E + 4 at
divider phase 0, as before. ``rst_chain_n`` falls without a clock, and the
two synchronizers can then resolve one edge apart. That cannot matter,
because the release flip-flops are already cleared by ``rst_chain_n`` and
the divider only stops one edge earlier or later, on an edge. The path from
``rst_chain_n`` to the first stage of ``u_sync_div`` runs from the root to
the port net, so it has one period less about 3 ns of tree latency, on a net
that the flow buffers.

The two flip-flops of ``u_sync_div`` are clocked ahead of the clock muxes,
like the divider, so they are part of the clock source and not sinks of the
``clk_smp`` tree.
