.. ===========================================================================
.. verification.rst
.. Top-level testbench and its runs
.. ===========================================================================

=====================================
Samburu-MTR Top-Level Verification
=====================================

1. Testbench
============

The testbench ``tb/mtr_tb.sv`` places ``mtr_top`` once as ``dut`` and checks
it at its ports only. It generates the tape signal itself, so it needs no
data files, and ``tb/mtr_tape_pkg.sv`` holds the block format, the pulse
shape and the register map. Every run is selected by ``+test=<name>`` and
ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that
exceeds its cycle limit.

1.1 Tape signal
---------------

Each track carries the block format of the specification (section 2.1): a
preamble of 64 symbols of 1, 1, 0, 0, the mark ``32'h1ACF_FC1D`` and
``BLK_LEN`` data symbols from a per-track pseudo-random sequence. A lead-in
of 1,024 preamble symbols precedes the first block, so that the loop can
settle before the first mark. The runs write ``BLK_LEN`` through the
register port first, 512 unless stated.

The sample of track *t* at a ``clk_smp`` edge is the sum of the symbols
(+1 or -1) weighted by a raised-cosine pulse with a roll-off of 0.5,
truncated to four symbols on each side, at the track's symbol position. The
position is the common tape phase minus the track's delay. The tape phase
advances by the symbol rate in every sample cycle, and a rate change is a
linear ramp. The delay holds the whole-sample skew of the track and a
fractional part that is a straight line across the head. The amplitude is
80 counts, with a dither of half a count, rounded and saturated to 8 bits.
A dropout sets a track's amplitude to 1 count for a stretch.

1.2 Detector check
------------------

Each transferred word is decoded lane by lane into two decisions per track,
1 for a non-negative interpolant, the earlier interpolant from the low byte.
A track is synchronised when its decisions show the mark followed by the
first 32 data symbols of a known block. From then on every received symbol
advances the track's expected symbol index, and every data symbol is
compared with the transmitted one. Symbols transmitted while a track was
faded, and symbols around a deliberate tape step, are not compared.

A recentre may drop a preamble symbol (Samburu-MTR Track Data Path, section
4.3), so the index of a synchronised track is taken again from each mark. At
each mark the testbench records the word position of the first data symbol.
Every judged track of a block must give the same position, which is the
content alignment of the interface (Samburu-MTR Ports and Registers, section
1.2). A mark more than eight symbols away from the expected index of a judged
track is a fault. Judging starts after the lock flags of the expected tracks
are high and two further blocks have passed.

The same monitor checks the handshake at every rising edge of the forwarded
clock: a word offered with ``det_ready`` low must still be offered, with the
same data, at the next edge. The lanes of a disabled track must be zero.

1.3 Other checks
----------------

The checks below run in every run.

=================== ==============================================================================
Interface           Check
=================== ==============================================================================
divided clocks      every rising edge of ``det_w_clk``, ``det_e_clk`` and ``srv_clk`` is a ``clk_smp`` edge, ``srv_clk`` rises only with ``det_w_clk``, high times of one and two cycles (one at a reset), no low time shorter than one or two cycles
reset               while ``rst_n`` is low, ``det_*_valid``, ``srv_update``, ``reg_ack`` and the lock flags are low, and the divided clocks stop low from the fifth ``clk_smp`` edge
servo               ``srv_offset`` and ``srv_slope`` change only with ``srv_update``, which is one cycle long
solve latency       from the latest live track's last data sample at the ports to ``srv_update``, at most 30 ``clk_qtr`` cycles, one update per block (where enabled)
register port       ``reg_ack`` rises 3 or 4 ``clk_qtr`` edges after ``reg_req`` rises and falls 3 or 4 edges after it falls, rises only for a request, and ``reg_rdata`` of a read holds while ``reg_ack`` is high
write bus           ``wbus_out`` is ``wbus_in`` of two ``clk_bus`` cycles before, zero while ``bus_rst_n`` is low and for three cycles after it rises, exact from the sixth
=================== ==============================================================================

1.4 Timing of the stimulus
--------------------------

Samples change on the falling edge of ``clk_smp`` and ``det_*_ready`` on the
falling edge of the forwarded clock, and outputs are taken on the falling
edge before the rising edge that uses them. The simulation model of the
matched delay cell makes the clock roots rise one step after the port
(Samburu-MTR Spine Control Units, section 1.3), and this keeps the bench
clear of that step.

Verilator 5.046 was seen to lose the event of a clock edge when a delay of
another process ended on the same time step. The ``clk_smp`` edges therefore
lie on even picoseconds, the ``clk_bus`` edges on 1 modulo 4, and every other
delay of the testbench ends on 3 modulo 4.

2. Runs
=======

The runs are listed below with what each drives and checks, the rule of the
specification it covers and the review finding it answers. Section numbers
refer to the document named in the rule column.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 16 12

   * - Run
     - Stimulus
     - Checks
     - Rule
     - Finding
   * - ``workload``
     - rate 1.00, random skews within +-100 samples, fraction 0.25 + 0.01 *t*, every ready high
     - lock, every data symbol, alignment, ``FIGURE samples_per_clock`` over 4,096 ``clk_half`` cycles, which must be 16
     - Deskew and Partition Logic 4.3
     - DR-1 (zero offset)
   * - ``skew``
     - rate 1.00, skews of -240 to +240 samples over all partitions with differences of 1, 239, 479 and 480, fraction -0.23 + *t*/32, so tracks 7 and 8 sit at a sample boundary, twelve blocks for the solver to settle
     - alignment of every block, every data symbol, offsets after four applies move by at most 0x100
     - Deskew and Partition Logic 1.5, Skew Solver 2
     - DR-1, DR-2, DR-3, SR-2
   * - ``dropout``
     - fraction 0.15 + 0.01 *t*, track 9 disabled; all tracks but {0, 1} faded, then all but {7, 8}; 12 tracks faded during a ramp to 0.94, then 15 during a ramp to 0.98
     - DROP register, SOLVE bit 0 with two active tracks, no offset step above 0x800, zero lanes of track 9, symbols of the live tracks, alignment after the fades
     - Skew Solver 3.2 and 3.4, Velocity Loop 2.1
     - DR-3, DR-5, DR-6
   * - ``nomark``
     - track 5 at +100 samples loses its mark in two blocks; track 12 is faded until the others are aligned
     - track 5 stays aligned and NOMARK bit 5 is set, track 12 joins the alignment at its first mark
     - Deskew and Partition Logic 1.2 and 7
     - SR-1
   * - ``stall``
     - +-240 samples, fraction 0.2, at rate 1.00, 9 scattered low cycles of ready on every port, then 2 more on port 0; rate 0.90 with 60 isolated low cycles on port 3
     - no overflow within the budget, OVF bit 0 after 11 cycles and realignment at the next mark, no overflow at 0.90 and equal word counts on ports 0 and 3
     - Deskew and Partition Logic 2.1 and 6
     - DR-4, SR-4
   * - ``rate_low``
     - rate 1.006 for 700 cycles, then a ramp from 1.00 to 0.90 over 10,000 cycles
     - STUFF_OVF set on every track and realignment after the burst, symbols through the ramp, 14.4 samples per clock at 0.90
     - Track Data Path 4.3, Velocity Loop 3
     - DR-1
   * - ``offset_limit``
     - BLK_LEN 2,048, rate 1.00, fraction -0.23 + *t*/32; eight tape steps of -0.3 sample, two per block; then OFF_CLAMP 0x200, a slope change of +-0.25 sample per block and a common step of 0.3 sample 60 to 90 cycles after the block end
     - OFF_CLAMP 0x0E66 reads back, no stuff beyond the slack, no symbol lost
     - Track Data Path 4.3, Skew Solver 3.4
     - SR-3, SR-5
   * - ``latency``
     - random skews within +-150 samples, ramp to 0.95, fraction 0.4 - 0.015 *t*
     - solve-and-update latency per block (``FIGURE solve_latency_qtr``), OFFSET registers change only at ``srv_update``
     - Skew Solver 5, Spine Control Units 3.3
     - DR-12
   * - ``registers``
     - no signal first, then full signal with port 0 stalled
     - a request held through reset, reset values, read-write masks, BLK_LEN floor, read-only and unmapped addresses, OVF set by overflow, W1C of one bit, events after clears
     - Ports and Registers 1.4 and 3, Spine Control Units 3
     -
   * - ``resets``
     - ``bus_rst_n`` alone in traffic, ``rst_n`` alone in traffic, ``rst_n`` at 16 to 19 cycles from each divider phase, alone and with ``bus_rst_n``, a write request held across each
     - traffic and write bus untouched by the other reset, register values after reset, requests served after the release, divided-clock edges, traffic again after the last reset
     - Specification 3.2, Spine Control Units 2
     - DR-11

3. Results
==========

The runs were made with Verilator 5.046 on the RTL of the track data path
with ``NTAPS`` = 4 and the loop with the reset gains KP = 0x1C and
KI = 0x14. All ten runs together take 8.3 s of simulation. The results are
listed below.

============== ========= ======= =====================================================
Run            Result    Time    Figure or first failing check
============== ========= ======= =====================================================
workload       pass      0.7 s   ``samples_per_clock`` 16.000
skew           pass      0.5 s
dropout        fail      1.1 s   13 decision errors, sporadic during the ramps and in a burst as the 15 faded tracks return
nomark         pass      0.5 s
stall          fail      1.0 s   budget and overflow checks pass, decision errors on port 0 after its realignment, every track jumps at a start during the ramp to 0.90
rate_low       fail      1.2 s   STUFF_OVF reads 0 after the tape at rate 1.006 (the loop slips cycles), sporadic decision errors at 0.90
offset_limit   fail      1.5 s   marks of the first judged block one symbol apart on several tracks, before any tape step, then decision errors
latency        pass      0.5 s   ``solve_latency_qtr`` 27.4
registers      pass      0.8 s
resets         pass      0.4 s
============== ========= ======= =====================================================

The interpolator with ``NTAPS`` = 4 gives interpolants far from the symbol
value when the phase is near half a sample. With every track at a fraction of
0.5 sample at rate 1.00, the magnitude of the interpolant spreads from 0 to
119 counts for symbols of 80 counts, and 39 of 10,000 decisions per track
are wrong. Below the top rate the phase of every track passes half a sample
regularly, which accounts for the sporadic errors of ``dropout`` and
``rate_low``. The runs at the top rate keep the fractions within about 0.35
sample of the boundary so that their own cases can be judged.

4. Misses
=========

The checks below are not made or do not pass. Each failing check stays in
its run.

==================================================== ===========================================================================
Case                                                 State
==================================================== ===========================================================================
decisions at every fractional phase                  fails below the top rate and near half a sample (section 3), runs ``dropout`` and ``rate_low``
stuff beyond the slack flagged (DR-1)                fails in ``rate_low``: at its integrator floor the loop does not follow a tape 0.6 % fast and slips cycles instead, so the burst is not reached from the ports
stall budget and realignment (DR-4)                  overflow within the budget and at 11 cycles pass; the realigned port 0 then shows decision errors, and the rate ramp of ``stall`` ends in a jump of every track, not yet explained
isolated stalls on one port at 0.90 (SR-4)           not judged, because of the jump above
three negative steps at the top rate (SR-5)          fails in ``offset_limit``: marks one symbol apart already in the first judged block at BLK_LEN 2,048, not yet explained
offset step at the clamp with a common step (SR-3)   the coincidence of the apply and the largest common step is aimed at from the block end, not observed
W1C against an event in the same cycle               the event cycle is not visible at the ports; a clear followed by new events is checked
``srv_update`` against the offsets in the tracks     checked against the OFFSET registers only; the cycle in which the tracks take the offsets is not visible
velocity loop latency                                not visible at the ports; only lock and tracking are checked
late ``srv_update`` at the servo port                the port pulse follows the first cycle with the offsets in effect by one cycle (Spine Control Units, section 4, against Ports and Registers, section 1.3), not visible at the ports
scan mode and ``test_mode``                          not driven; scan is checked by the scan shift simulation
==================================================== ===========================================================================
