.. ===========================================================================
.. spec_loop.rst
.. Velocity loop and common phase
.. ===========================================================================

================================
Samburu-MTR Velocity Loop
================================

1. Design
=========

The velocity loop ``vloop`` in the spine turns the timing errors of all
active tracks into one common phase. Each partition sends the sum of its
active tracks' errors (``loop_err``, 12 bits per partition) and its active
mask (``loop_act``) on ``clk_smp``. The loop sums two sample cycles into one
half-rate value, adds the four partitions, scales the sum by one over the
active track count, and runs a proportional-integral filter on ``clk_half``.
The phase step it produces is added to the common phase on every ``clk_smp``
edge. The model ``model/loop.py`` implements the loop bit for bit.

The ports are listed below.

================ ===== ===== ========== ==============================================
Port             Dir   Bits  Clock      Content
================ ===== ===== ========== ==============================================
loop_err         in    48    clk_smp    partition *p* at ``12p+11:12p``, two's complement
loop_act         in    16    clk_smp    partition *p* at ``4p+3:4p``
cfg_loop_en      in    1     clk_qtr    CTRL bit 0, quasi-static
cfg_kp, cfg_ki   in    8     clk_qtr    KP and KI registers, unsigned
cfg_lock_thr     in    16    clk_qtr    LOCK_THR register
loop_phase       out   64    clk_smp    common phase, one copy per partition, partition *p* at ``16p+15:16p``
freq             out   16    clk_half   integrator, read as FREQ
loop_lock        out   1     clk_half   loop lock
================ ===== ===== ========== ==============================================

2. Arithmetic
=============

2.1 Error path
--------------

Every ``loop_err`` and ``loop_act`` is registered on ``clk_smp`` and kept one
more cycle. Each ``clk_half`` edge registers, per partition, the sum of the
two (13 bits) and the OR of the two masks. The next stage adds the four
partitions (``total``, 15 bits) and counts the active tracks (``n``, 0 to 16).
The scaled error is

    ``e = (total * R[n] + 128) >>> 8``, 12 bits,

with the reciprocal table below (256 / *n*, rounded). When ``n`` is 0 or
``cfg_loop_en`` is low, ``e`` is 0 and the loop holds.

===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
n     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15    16
R     256   128   85    64    51    43    37    32    28    26    23    21    20    18    17    16
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

``e`` is the error of one track summed over two sample cycles. The table
keeps the loop gain within 1.5% of its 16-track value for every count, so
damping does not change with dropout.

2.2 Filter
----------

The gain stage registers

    ``prop = (e * KP) >>> 7`` and ``inc = e * KI``.

The integrator ``integ`` counts in 2^-21 sample per ``clk_smp`` cycle. It
takes ``integ + inc``, saturated to 0 and 0x3F000. These bounds are symbol
rates of 1.0 and 0.890 of the sample rate (section 2.3), which covers the
supported range. ``freq`` is ``integ[24:9]``, the integrator in 2^-12 sample
per cycle (0 to 0x1F8). In the same stage the phase step is registered as

    ``step = freq + prop``, saturated to -0x400 and +0x400,

using the integrator value before its update. An ``e`` of 0 leaves the
integrator as it is, so a disabled loop or one without active tracks keeps
its frequency and the common phase keeps moving at that rate.

2.3 Common phase
----------------

The common phase is U4.12 modulo 16 samples. Each of the four
``loop_phase`` copies is its own accumulator that adds ``step`` on every
``clk_smp`` edge, so the phase moves by at most 0x400 (0.25 sample) in one
sample cycle and by ``2 * step`` per ``clk_half`` cycle. The four copies are
equal in every cycle. They are placed at the partition pins.

A positive timing error (interpolant early) raises the phase, which moves
every track's interpolation position later. A track's phase accumulator
adds the common phase difference of a cycle only when it emitted an
interpolant in the cycle before, and a skip moves its position by one whole
sample. The common phase therefore counts in drift per emitted symbol, and
the interpolants of a track are evenly spaced between and across skips. At
a symbol rate *r* the integrator settles at ``4096 * (1 - r) / r`` (0x1C7 at
0.90).

2.4 Lock
--------

The lock detector filters the error magnitude as

    ``acc = acc + |e| - (acc >>> 4)``, 15 bits unsigned,

and compares ``acc >>> 4`` with ``cfg_lock_thr``. ``loop_lock`` is set after
256 consecutive ``clk_half`` cycles below the threshold and cleared in the
first cycle at or above it, or when the loop holds.

3. Gains and acquisition
========================

The timing-error detector gives about 125 counts per sample of timing error
on a raised-cosine pulse (roll-off 0.5) at ±80 counts. With this detector
gain the reset values KP = 0x40 and KI = 0x08 give a proportional gain of
0.030 and an integral gain of 4.8 x 10^-4 per symbol, which is a damping
factor of about 0.7 and a natural frequency of about 0.35% of the symbol
rate.

The closed loop was run against a stand-in channel (ideal interpolation,
the phase-accumulator rules of the track data path including the skipped
common step after a skip, 10 cycles from the phase accumulator to the
interpolator output and the pipeline depths of section 4). The results are
listed below. Lock times include the 512 cycles of lock qualification, and
the lock was held to the end of every run.

========================================== ============ ========== =====================
Case                                       Lock cycle   ``freq``   Residual error (rms)
========================================== ============ ========== =====================
rate 1.00, 16 tracks                       519          0          0.002 sample
rate 0.99 from reset                       845          0x02A      0.006 sample
rate 1.00, 4 tracks and 1 track active     519          0          0.003 sample
rate 1.00 to 0.90 over 10,000 cycles       745          0x1C8      0.005 sample at 0.90
========================================== ============ ========== =====================

The loop acquires a rate within about 1% of its integrator value. A larger
step in tape speed must be made as a ramp (0.1 of the sample rate in 10,000
cycles is tracked), because a decision-directed detector does not pull in a
frequency error of several percent.

4. Latency
==========

The latency is counted in ``clk_smp`` edges from the edge that loads the
interpolator output register. The partition stages are those of the track
data path and the partition. The pair sum is taken at the next ``clk_half``
edge, one or two ``clk_smp`` edges after the spine input register, and the
table gives the longer case.

====================================================== ========== ======= =====
Stage                                                  Clock      Cycles  Edge
====================================================== ========== ======= =====
slicer, detector products, error register              clk_smp    3       3
masked sum, partition output register                  clk_smp    2       5
spine input register                                   clk_smp    1       6
pair sum and mask OR                                   clk_half   2       8
sum of four partitions, active count                   clk_half   2       10
scaling by one over the count                          clk_half   2       12
gain products, magnitude filter                        clk_half   2       14
integrator and phase step                              clk_half   2       16
common phase accumulator                               clk_smp    1       17
====================================================== ========== ======= =====

The common phase is updated 17 ``clk_smp`` cycles after the interpolant (16
when the spine input register is loaded on the edge before a ``clk_half``
edge), against a limit of 22. The partition pin register, the phase
accumulator and the 10 interpolator stages close the loop outside this
bound. With 11 or 12 interpolator stages the closed-loop run of section 3
still locks and holds lock in every case, with the lock at rate 0.99 after
933 and 1,031 cycles.

5. Timing
=========

The crossings are register to register apart from one adder. The pair sum
(12-bit add) lies between the ``clk_smp`` input registers and the
``clk_half`` pair register, and the phase accumulators take ``step`` from a
``clk_half`` register into a 16-bit add. Both are timed as single-cycle
paths at ``clk_smp``. The scaling multiply (15 by 9 bits) and the gain
multiplies (12 by 8 bits) each take one ``clk_half`` stage.
