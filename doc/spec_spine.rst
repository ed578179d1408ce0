.. ===========================================================================
.. spec_spine.rst
.. Clock, reset, register, servo and write-bus units of the spine
.. ===========================================================================

================================
Samburu-MTR Spine Control Units
================================

The spine of ``mtr_top`` holds, besides the loop, solver and deskew units, the
clock control ``clk_ctrl``, the reset control ``rst_ctrl``, the register file
``regs``, the servo output registers ``srv_out`` and the write-bus stages
``wbus_pipe``. This document gives their behaviour at the cycle level. It
completes sections 3.1 and 3.2 of the specification and the register port of
section 1.4 of the interface document.

1. Clock control
================

1.1 Divider
-----------

The divider is two flip-flops clocked by the ``clk_smp`` port net. The first
(``div_half_q``) toggles on every edge and drives ``clk_half``. The second
(``div_qtr_q``) toggles on every edge at which the first is low and drives
``clk_qtr``. Both are cleared synchronously while ``div_run`` is low, and
they have no asynchronous clear. ``div_run`` is the output of the divider's
own synchronizer ``u_sync_div``, two flip-flops without a clear on the same
port net beside the divider, which takes ``rst_chain_n`` from the reset
control (section 2.1). ``div_run`` is held high while ``test_mode`` is
high. The states after each
``clk_smp`` edge are listed below, counted from the first edge after the
divider leaves reset.

============== ============ =========== ==========================
Divider phase  clk_half     clk_qtr     Edge
============== ============ =========== ==========================
0              rises        rises       both divided clocks rise
1              falls        high
2              rises        falls
3              falls        low
============== ============ =========== ==========================

Because every divided edge is made on a ``clk_smp`` edge, every high and low
time of a divided or forwarded clock is a whole number of ``clk_smp`` cycles
and never shorter than one. When the divider is cleared, a high time in
progress ends on that edge. The last ``clk_qtr`` pulse before a reset can
therefore be one ``clk_smp`` cycle long instead of two, but no pulse is ever
cut between two edges.

1.2 Clock roots
---------------

The three synchronous clocks leave ``clk_ctrl`` through one cell type each, so
their roots are matched. The instances are listed below. Every cell is a kit
cell inside a wrapper and must be kept as it is by the flow.

===================== ====================== ========================================== ==================
Instance              Cell                   Inputs                                     Output
===================== ====================== ========================================== ==================
u_dly_smp/u_cell      sg13g2_dlygate4sd1_1   ``clk_smp`` port                           matched branch
u_mux_smp/u_cell      sg13g2_mux2_2          A0 and A1 matched branch, S ``test_mode``  ``clk_smp`` root
u_mux_half/u_cell     sg13g2_mux2_2          A0 ``div_half_q``, A1 matched branch       ``clk_half`` root
u_mux_qtr/u_cell      sg13g2_mux2_2          A0 ``div_qtr_q``, A1 matched branch        ``clk_qtr`` root
u_fwd_det_w/u_cell    sg13g2_buf_4           ``clk_half`` root                          ``det_w_clk``
u_fwd_det_e/u_cell    sg13g2_buf_4           ``clk_half`` root                          ``det_e_clk``
u_fwd_srv/u_cell      sg13g2_buf_4           ``clk_qtr`` root                           ``srv_clk``
===================== ====================== ========================================== ==================

The paths are relative to ``u_clk_ctrl``. The generated clocks ``clk_half``
and ``clk_qtr`` are defined on the X pins of ``u_mux_half`` and ``u_mux_qtr``.
With ``test_mode`` high, each divided-clock mux selects the matched branch, so
all three roots carry ``clk_smp`` with equal delay.

The delay cell was chosen against the scan flip-flop that the divider becomes.
The values below are from OpenSTA with the kit's Liberty, 0.15 ns input slew
and a mux as load.

=========================================== ============ ============
Path                                        slow (ns)    fast (ns)
=========================================== ============ ============
sg13g2_sdfrbpq_1 CLK to Q, then mux          0.58         0.25
sg13g2_dlygate4sd1_1, then mux               0.56         0.25
=========================================== ============ ============

Every register of the block, the partitions included, is clocked by one of
the three roots, except the two divider flip-flops and the two flip-flops of
``u_sync_div``. These four are clocked by the ``clk_smp`` port net ahead of
the clock muxes, so they belong to the clock source and are not sinks of the
``clk_smp`` tree. Their scan hops into the spine's chains need hold delay
for the tree latency between the port net and the taps.

1.3 Simulation model of the matched delay
-----------------------------------------

In a zero-delay simulation, a clock taken from a flip-flop changes one
scheduling step after a clock that is only buffered from the same port. With
a plain buffer as the model of the matched delay, every ``clk_half`` and
``clk_qtr`` register would take the value that a ``clk_smp`` register loads
on the same edge, which silicon never does. The file
``rtl/sim/sg13g2_dlygate4sd1_1.v`` is therefore the simulation model of the
delay cell. Its output follows its input through a nonblocking assignment, as
a flip-flop's output does, so the three roots change in the same step and
every crossing takes the value from before the common edge. Every simulation
of ``mtr_top``, on RTL or on a netlist, must use this model in place of the
kit's model of that cell. Inputs on ``clk_smp`` must then change away from
the rising edge of the port, as they would at the pins.

2. Reset control
================

2.1 Release
-----------

``rst_n`` reaches one reset synchronizer on the ``clk_smp`` root
(``u_sync_rst``) and no other logic. Both of its stages are cleared by
``rst_n`` at once and are released on the clock. Its output
(``rst_chain_n``) clears the three release flip-flops, one on each
synchronous root, and passes two more ``clk_smp`` stages without a clear
(``u_sync_run``). The release flip-flops load the output of these stages
(``run_sync``) on their own clocks, and drive ``rst_smp_n``, ``rst_half_n``
and ``rst_qtr_n``. ``rst_chain_n`` also enters the divider's own
synchronizer ``u_sync_div`` in the clock control, whose output ``div_run``
enables the divider. ``rst_chain_n`` rises on a ``clk_smp`` edge, so both
synchronizers rise on the same edge. The registers of the reset control and
the divider's synchronizer are listed below.

=================== ========== ================ ===============================
Register            Clock      Cleared by       Input
=================== ========== ================ ===============================
u_sync_rst, 2 ff    clk_smp    ``rst_n``        high, then the first stage
u_sync_run, 2 ff    clk_smp    none             ``rst_chain_n``, then the first stage
u_sync_div, 2 ff    port net   none             ``rst_chain_n``, then the first stage
rst_smp_q           clk_smp    ``rst_chain_n``  ``run_sync``
rst_half_q          clk_half   ``rst_chain_n``  ``run_sync``
rst_qtr_q           clk_qtr    ``rst_chain_n``  ``run_sync``
u_sync_bus, 2 ff    clk_bus    ``bus_rst_n``    high, then the first stage
=================== ========== ================ ===============================

The release is listed below. Edge *E* is the first ``clk_smp`` edge at which
the first stage of ``u_sync_rst`` goes high. It is the first edge after
``rst_n`` rises, or the second if that stage resolves late.

============ ===================================================================
Edge         Event
============ ===================================================================
E            first stage of ``u_sync_rst`` high
E + 1        ``rst_chain_n`` high, the clear of the release flip-flops ends
E + 2        first stages of ``u_sync_run`` and ``u_sync_div`` high
E + 3        ``run_sync`` and ``div_run`` high
E + 4        divider phase 0, first divided edges, the three domain resets rise
E + 5        first active ``clk_smp`` edge
E + 6        first active ``clk_half`` edge
E + 8        first active ``clk_qtr`` edge
============ ===================================================================

The domain resets therefore rise on the fifth ``clk_smp`` edge after
``rst_n`` rises, or on the sixth if the first stage resolves late, which is
4 to 6 cycles after ``rst_n``. The divided clocks restart on the same edge, so the release is
seen at the ports as the first rising edge of ``det_w_clk``, ``det_e_clk``
and ``srv_clk`` after ``rst_n`` rises. ``run_sync`` is low on edges E + 1 to
E + 3, so the release flip-flops load a low level when their clear ends and
cannot be upset by it. A counter on ``clk_smp`` that is cleared by
``rst_smp_n`` holds the divider phase of the last edge.

2.2 Assertion
-------------

A falling ``rst_n`` clears both stages of ``u_sync_rst`` at once, and
``rst_chain_n`` clears the three release flip-flops, so every domain register
is cleared without a clock. The path is the clear-to-output delay of two
flip-flops and the reset trees. The first stage of ``u_sync_div`` takes the
low level on the first or second ``clk_smp`` edge after ``rst_n`` falls,
``div_run`` falls on the next edge, and the divider is cleared on the edge
after that. ``u_sync_run`` can resolve one edge apart from ``u_sync_div``
here, which cannot matter, because the release flip-flops are already
cleared and the divider stops on an edge either way. Neither synchronizer
has a clear, so ``div_run`` never falls between two edges and the divider
can never go metastable on its own clear. The divided and forwarded clocks thus stop low at the third or
fourth ``clk_smp`` edge after ``rst_n`` falls and stay low until the release
edge.

2.3 Minimum lengths
-------------------

The minimum low time of each reset is listed below, with what the logic
itself needs.

=========== ============================ ================================================================
Reset       Minimum (specification)      Need of the logic
=========== ============================ ================================================================
rst_n       16 ``clk_smp`` cycles        1 cycle, so that both run synchronizers take the low level before edge E
bus_rst_n   3 ``clk_bus`` cycles         a pulse that reaches every clear pin, one cycle is ample
=========== ============================ ================================================================

A pulse of one cycle contains a ``clk_smp`` edge before edge E at which
``rst_chain_n`` is already low, so ``u_sync_run`` and ``u_sync_div`` have
taken the low level by edge E. ``div_run`` is then low on edges E + 1 to E + 3, the divider is
stopped from E + 1, and the release falls on E + 4 at divider phase 0 as
after a long pulse. A shorter pulse still clears every domain register
through ``u_sync_rst``. The run synchronizers can then miss it, however, and
a release flip-flop can load a high ``run_sync`` on E + 1 or E + 2, so that its
domain runs for one or two cycles off divider phase 0 before the release.

The 16 cycles of the specification hold the one cycle with margin for the
reset tree. The divided clocks stop on the third or fourth edge after
``rst_n`` falls, so they stay stopped for at least 17 cycles, more than a
full ``clk_qtr`` period, before the release. Every register of the three
domains has an asynchronous clear, so no pipeline needs a clock to empty.

2.4 Reset of one domain alone
-----------------------------

The outcome of each reset alone is given below.

=========== ==============================================================================
Reset       Outcome
=========== ==============================================================================
rst_n       Every register on ``clk_smp``, ``clk_half`` and ``clk_qtr`` is cleared, the
            registers take their reset values, the sticky status and the offsets return to
            zero, ``det_*_valid``, ``srv_update``, ``reg_ack`` and every lock flag are low,
            and the forwarded clocks stop low. The write bus keeps running.
bus_rst_n   Both write-bus stages clear at once and ``wbus_out`` is zero. Stage 1 loads
            ``wbus_in`` again on the third ``clk_bus`` edge after ``bus_rst_n`` rises
            (the fourth if the first stage resolves late), and ``wbus_out`` shows it one
            edge later. The synchronous domains are not affected.
=========== ==============================================================================

2.5 Test mode
-------------

With ``test_mode`` high, ``rst_n`` and ``bus_rst_n`` do not clear their
synchronizers, and ``rst_chain_n``, ``div_run`` (at the output of
``u_sync_div``) and the four internal resets are held high, so scan shift and capture never clear a register.

3. Register port
================

3.1 Handshake
-------------

``reg_req`` passes through a two-stage synchronizer on ``clk_qtr``
(``u_sync_req``) that is cleared by ``rst_qtr_n``. The access takes place in
the cycle in which the synchronized request is high and ``reg_ack`` is still
low. On the edge that ends that cycle, a write updates its register, a read
loads ``reg_rdata``, and ``reg_ack`` rises. ``reg_ack`` falls on the second
edge after the synchronizer takes ``reg_req`` low. The timing is listed below
in ``clk_qtr`` edges.

=================================================== ==========
Event                                               Edges
=================================================== ==========
``reg_req`` rises to ``reg_ack`` rises               3 or 4
``reg_req`` falls to ``reg_ack`` falls               3 or 4
=================================================== ==========

``reg_rdata`` changes only on the edge of a read access, so it holds the last
read value from then on. ``reg_write``, ``reg_addr`` and ``reg_wdata`` are
used without a synchronizer, because the controller holds them from before
``reg_req`` rises, at least one ``clk_qtr`` cycle before the access, until
``reg_ack`` is seen high. Their paths to the register file must be shorter than
one ``clk_qtr`` period.

While ``rst_qtr_n`` is low, the synchronizer and ``reg_ack`` are held low, so
no request is accepted. A request that is high when the reset ends is served
as a new request, its access taking place on the third ``clk_qtr`` edge after
the release.

3.2 Register file
-----------------

The register file follows the map of interface section 3. The points below
are not visible from the map alone.

* A write to ``BLK_LEN`` stores 0x0200 when bits 11 to 9 of the data are zero,
  so values below 512 read and act as 512.
* ``OFF_CLAMP`` stores its 12 bits as written. The solver receives 0x0BFF when
  the stored value is 0x0C00 or above.
* ``OFFSET0`` to ``OFFSET15`` read a copy of the solver's offset bus that is
  taken in the cycle in which the solver signals that the new offsets are in
  effect. Between a solve and its apply they read the offsets in use.
* ``FREQ`` is read from a ``clk_half`` register. The crossing is synchronous
  and the value read is the one present before the access edge.
* ``LOCK``, ``DROP``, ``SOLVE``, ``FIT_OFFSET`` and ``FIT_SLOPE`` are read
  directly from the partitions' and the solver's ``clk_qtr`` registers.

3.3 Requests that meet a status update
--------------------------------------

An access and a status update can meet on one address in one ``clk_qtr``
cycle. The outcome of every such case is given below.

======================================= ====================================================================
Case                                    Outcome
======================================= ====================================================================
W1C write and an event on one bit       the bit is set after the cycle, so no event is lost
W1C write and an event on another bit   the written bits clear and the event's bit is set
W1C read and an event                   the read returns the bits before the event, the next read shows it
RO status read while its source changes the read returns the source as it was before the access edge
OFFSET read and new offsets in effect   the read returns the previous offsets, a later read the new ones
Write to a read-only address            ignored, so no status update is lost
RW write                                no status source writes an RW register, so there is no conflict
Request while ``rst_n`` is low          not accepted, served as a new request after the release
======================================= ====================================================================

4. Servo outputs
================

``srv_out`` drives every servo port from a ``clk_qtr`` flip-flop. The outputs
are listed below with their source.

=============== ===== ====================================================================
Port            Bits  Source
=============== ===== ====================================================================
srv_offset      16    the solver's ``fit_offset``, loaded on the edge that raises ``srv_update``
srv_slope       16    the solver's ``fit_slope``, loaded on the same edge
srv_update      1     the solver's ``srv_update``, one ``clk_qtr`` cycle later
srv_lock        16    the partitions' ``sts_lock``, one ``clk_qtr`` cycle later
srv_loop_lock   1     the velocity loop's lock flag, taken on each ``clk_qtr`` edge
=============== ===== ====================================================================

The servo ports are timed from ``srv_clk``, which is the ``clk_qtr`` root
through one buffer. ``srv_offset`` and ``srv_slope`` change only together with
a ``srv_update`` pulse, and all of them are zero while ``rst_n`` is low.

5. Write bus
============

``wbus_pipe`` holds two 146-bit registers on ``clk_bus``, so ``wbus_out`` is
``wbus_in`` two ``clk_bus`` cycles later. Both stages are placed at the north
end of the spine, and the route from stage 2 to ``wbus_out`` on the south
edge meets the output budget with 2.432 ns of slack at the slow corner (run
t11). ``bus_rst_n`` reaches both stages
through its own synchronizer (``u_rst_ctrl/u_sync_bus``), which clears them at
once and releases them on the second ``clk_bus`` edge after ``bus_rst_n``
rises. No other logic is on ``clk_bus``.

6. Top level
============

6.1 Connections
---------------

``mtr_top`` places the partitions without a parameter override. Partition *p*
takes its slice of every spine bus, which is bits ``w*p + w - 1`` down to
``w*p`` for a port of *w* bits per partition, and its own bit of
``off_apply``, ``dsk_start``, ``dsk_cadence`` and ``dsk_window``. The sample and detector
slices are listed below.

=========== ====================== ====================== ===================
Instance    Samples                Detector data          Handshake bit
=========== ====================== ====================== ===================
u_quad0     ``smp_w_data[31:0]``   ``det_w_data[63:0]``   ``det_w_*[0]``
u_quad1     ``smp_w_data[63:32]``  ``det_w_data[127:64]`` ``det_w_*[1]``
u_quad2     ``smp_e_data[31:0]``   ``det_e_data[63:0]``   ``det_e_*[0]``
u_quad3     ``smp_e_data[63:32]``  ``det_e_data[127:64]`` ``det_e_*[1]``
=========== ====================== ====================== ===================

``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]`` belong to partition *p*. Bits
19 to 16 are the spine's own chains, two on the synchronous clocks and two on
``clk_bus``, and ``scan_out[19:16]`` is tied low until scan insertion.

6.2 Size
--------

The spine was synthesized with Yosys (``synth``, ``abc -D 5000``) against the
kit's slow Liberty, with ``mtr_quad`` as a black box. The cell counts per unit
are listed below. They are estimates before placement and buffering.

=============== ========
Unit            Cells
=============== ========
clk_ctrl        13
rst_ctrl        14
regs            1,462
srv_out         82
wbus_pipe       292
vloop           3,180
solver          11,410
apply           11
dsk_ctrl        2,194
Total           20,004
=============== ========

The table predates the vote and settled logic of the deskew control
(Samburu-MTR Deskew and Partition Logic, section 4.2). With the same
synthesis, ``dsk_ctrl`` takes 4,007 cells, against 1,938 for the unit of
release 1.1. The first form of the vote, four candidates each compared with
all 16 dues in every cycle, took 4,855 cells and spread the spine's logic
into the channels beside the partitions (run t13). The flow's synthesis of
the top gives 30,810 cells with the held vote (run t15), against 23,719 in
release 1.1 (run t12).
