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

    ``prop = (e * KP + 64) >>> 7`` and ``inc = e * KI``.

The proportional term is rounded, because a truncated one pushes the phase
down by half a step and the integrator cannot answer it at rate 1.00, where
it rests on its lower bound. The integrator ``integ`` counts in 2^-24 sample
per ``clk_smp`` cycle. It takes ``integ + inc``, saturated to 0 and 0x1F8000.
These bounds are symbol rates of 1.0 and 0.890 of the sample rate (section
2.3), which covers the supported range. ``freq`` is ``integ >> 12``, the
integrator in 2^-12 sample per cycle (0 to 0x1F8). In the same stage the
phase step is registered as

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

3.1 Loop transfer function
--------------------------

The timing-error detector of the track data path, with the real
interpolator (``NTAPS`` = 4) at an amplitude of 80, gives ``Kd`` = 136 counts
per sample of timing error on random data and 250 on the preamble, where
every symbol pair carries a transition or a slope. The scaled error ``e`` is
``2 * Kd * x`` for a common timing error ``x`` in samples. Per ``clk_smp``
cycle the loop is then

    ``L(s) = (Kp / s) * exp(-29 s) + (Ki / s^2) * exp(-31 s)``

    ``Kp = Kd * KP / 2^18``, ``Ki = Kd * KI / 2^24``

The delay is 28 ``clk_smp`` edges from a change of ``step`` through the
partition pin register, the phase accumulator, the interpolator, the detector
and section 4 back to ``step``, plus half a cycle each for the pair sum and
the two-cycle hold of ``step``. The integral path takes one ``clk_half``
stage more. The figures below are taken from this function at the reset
gains, KP = 0x1C and KI = 0x14.

=================== ========== ========== ===============================
Quantity            Data       Preamble   Unit
=================== ========== ========== ===============================
Kp                  0.0145     0.0267     per cycle
Ki                  1.6e-4     3.0e-4     per cycle squared
damping             0.57       0.77
natural frequency   0.0127     0.0173     rad per cycle
crossover           0.0171     0.0282     rad per cycle
phase margin        28         21         degrees
gain margin         9.9        4.6        dB, at 0.046 rad per cycle
=================== ========== ========== ===============================

The delay sets the bandwidth. With KP = 0x40 the preamble crossover lies
at 0.061 rad per cycle, where the delay alone turns the phase by 101
degrees, and the loop is unstable there (phase margin -26 degrees, gain
margin -3.7 dB). Note that a loop which acquires on the preamble must be
stable at the preamble's detector gain, which is 1.8 times that of data.

3.2 Acquisition and tracking
----------------------------

The closed loop of the 16 tracks is modelled cycle by cycle in
``model/system.py`` with the bit-exact unit models and the register depths
of ``mtr_quad`` and ``mtr_top``, on the tape of the top-level testbench
(lead-in preamble, blocks of 512 data symbols, per-track delay of an integer
skew plus the tape phase plus 0.01 sample per track). Lock cycles include
the 512 cycles of lock qualification. The results at the reset gains are
listed below.

========================================== ============ ========== ===================
Case                                       Lock cycle   ``freq``   Worst error
========================================== ============ ========== ===================
rate 1.00, tape phase 0 to 0.9 in 0.1      543 to 809   0          0.086 sample
rate 0.995, tape phase 0, 0.3, 0.6         703 to 847   0x015      0.087 sample
rate 1.00 to 0.90 over 10,000 cycles       769, held    0x1C7      0.206 sample
rate 1.00 to 0.95 over 3,000 cycles        769          0x0D8      0.247 sample
rate 1.00, 4 tracks and 1 track active     769, 765     0          0.085 sample
========================================== ============ ========== ===================

A ramp of the symbol rate leaves a static timing error of its slope over
``Ki``, about 0.07 sample at 0.1 of the sample rate in 10,000 cycles. Its
mean error magnitude (``acc >>> 4``) then lies at 17 to 26, which the lock
threshold of 0x20 holds, while a loop that slips cycles lies at 50 or more.
The ramp of 3,000 cycles is tracked without a slip but leaves lock.

The hold-in range is the integrator range, 1.00 to 0.890. The pull-in range
from an integrator value is at least 0.5% and less than 1% of the symbol
rate. The proportional
path can hold at most ``Kp`` times the detector's largest output, which is
0.011 sample per cycle on the preamble, and the cycle slips of a larger
offset arrive at the loop 28 cycles late, which is a quarter of the slip
period at 1%, so they give the integrator no mean error. A tape that starts
at 0.99 of the sample rate from reset therefore slips cycles and is not
acquired. A step in tape speed larger than 0.5% must be made as a ramp.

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
bound, and the whole loop is 28 edges (section 3.1).

5. Timing
=========

The crossings are register to register apart from one adder. The pair sum
(12-bit add) lies between the ``clk_smp`` input registers and the
``clk_half`` pair register, and the phase accumulators take ``step`` from a
``clk_half`` register into a 16-bit add. Both are timed as single-cycle
paths at ``clk_smp``. The scaling multiply (15 by 9 bits) and the gain
multiplies (12 by 8 bits) each take one ``clk_half`` stage.
