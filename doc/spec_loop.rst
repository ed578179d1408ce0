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

3.1 Detector gain
-----------------

The timing-error detector of the track data path, with the ``NTAPS`` 4
interpolator, gives the gains ``Kd`` below in counts per sample of timing
error on one interpolant. They are measured on ``model/system.py``
(``detector_gain``) with the loop and the solver off and the 16 tracks held
at fixed timing errors from -0.2 to +0.2 sample, on the read signal of
section 2.4 of the block specification.

=========== ========= ========= ========= =========
Pattern     Roll-off  A = 32    A = 48    A = 64
=========== ========= ========= ========= =========
data        0.10      44.9      67.3      89.8
data        0.25      44.1      66.4      88.4
preamble    0.10      99.5      148.9     199.3
preamble    0.25      99.2      150.0     199.6
=========== ========= ========= ========= =========

The gain is proportional to the amplitude and nearly independent of the
roll-off. The preamble carries a transition in every second symbol, while
the data carry one in every four on average, so the preamble gives 2.2 times
the gain of data. Over the supported signal ``Kd`` therefore spans 44 to 200,
a factor of 4.5.

3.2 Loop transfer function
--------------------------

The scaled error ``e`` is ``2 * Kd * x`` for a common timing error ``x`` in
samples. Per ``clk_smp`` cycle the loop is

    ``L(s) = (Kp / s) * exp(-29 s) + (Ki / s^2) * exp(-31 s)``

    ``Kp = Kd * KP / 2^18``, ``Ki = Kd * KI / 2^24``

The delay is 28 ``clk_smp`` edges from a change of ``step`` through the
partition pin register, the phase accumulator, the interpolator, the detector
and section 4 back to ``step``, plus half a cycle each for the pair sum and
the two-cycle hold of ``step``. The integral path takes one ``clk_half``
stage more. The figures below are taken from this function at the reset
gains, KP = 0x20 and KI = 0x10, at the four corners of the detector gain.
The ramp error is that of a symbol-rate ramp of 0.1 of the sample rate over
10,000 cycles, ``1e-5 / Ki``.

=================== ========== ========== ========== ========== ======================
Quantity            A 32 data  A 64 data  A 32 pre.  A 64 pre.  Unit
=================== ========== ========== ========== ========== ======================
Kd                  44         89         99         200        counts per sample
Kp                  0.0054     0.0109     0.0121     0.0244     per cycle
Ki                  4.2e-5     8.5e-5     9.4e-5     1.9e-4     per cycle squared
damping             0.41       0.59       0.62       0.88
natural frequency   0.0065     0.0092     0.0097     0.0138     rad per cycle
crossover           0.0076     0.0126     0.0137     0.0252     rad per cycle
phase margin        31         37         37         31         degrees
gain margin         19.2       13.0       12.1       6.0        dB, at 0.049 rad per cycle
ramp error          0.24       0.12       0.11       0.05       sample
=================== ========== ========== ========== ========== ======================

The gains are a compromise between the two ends. The loop delay bounds the
crossover at the highest gain, and the speed ramp bounds the integral gain
at the lowest, because its static error is the slope over ``Ki``. The
reset values give equal phase margins at both ends. A higher KI lowers the
ramp error and the margins together (KI = 0x14 with KP = 0x21: 0.19 sample,
26 degrees). A lower KI leaves more margin but loses the ramp at amplitude
32 (KI = 0x0C with KP = 0x18: the loop slips cycles within the first 800
cycles of the ramp). The former values, KP = 0x1C and KI = 0x14, set on a
signal of roll-off 0.5 and amplitude 80, give 25 degrees and 6.6 dB at the
highest gain and 22 degrees at the lowest.

The error is not normalised by the track's amplitude. The amplitude range is
exactly one octave, and a power-of-two scale chosen from the dropout
envelope cannot narrow it, because each scale step leaves a factor of two
between the ends of its own range. A finer scale needs a multiplier per track
in the partition, and even an exact one leaves the factor of 2.2 between
preamble and data. With that factor alone, a phase margin of 40 degrees and a
gain margin of 8 dB at the preamble still leave a ramp error of 0.20 sample
on data, so the gain is not worth the cells.

3.3 Acquisition and tracking
----------------------------

The closed loop of the 16 tracks is modelled cycle by cycle in
``model/system.py`` with the bit-exact unit models and the register depths
of ``mtr_quad`` and ``mtr_top``, on the tape of the top-level testbench
(blocks of 512 data symbols in runs of 2 to 6, roll-off 0.25, per-track
delay of an integer skew plus the tape phase plus 0.01 sample per track).
At amplitude 32 the tape starts in data, which is the lowest detector gain.
At amplitude 64 it starts with the lead-in of 1,024 preamble symbols, which
is the highest. A case is settled from the cycle after which every track
stays within 0.15 sample of its final timing. Lock cycles include the 512
cycles of lock qualification. The results at the reset gains are listed
below, from ``tests/unit/loops/system_loop.py``.

========================================== ============ ============ ========== ===================
Case                                       Settled      Lock cycle   ``freq``   Worst error
========================================== ============ ============ ========== ===================
A 32, rate 1.00, tape phase 0 to 0.9       0 to 608     559 to 567   0          0.084 sample
A 64, rate 1.00, tape phase 0 to 0.9       0 to 206     545 to 763   0          0.083 sample
A 32, rate 0.997, tape phase 0.5           817          563          0x00D      0.112 sample
A 64, rate 0.997, tape phase 0.5           161          707          0x00C      0.088 sample
A 32, rate 1.00 to 0.90 over 10,000 cycles tracked      641, held    0x1C8      0.377 sample
A 64, rate 1.00 to 0.90 over 10,000 cycles tracked      723, held    0x1C7      0.195 sample
A 56, rate 1.00 to 0.95 over 3,000 cycles  tracked      729          0x0D8      0.309 sample
A 56, rate 1.00, 4 tracks and 1 track      137, 67      707, 621     0          0.022 sample
========================================== ============ ============ ========== ===================

A ramp of at most 0.1 of the sample rate over 10,000 cycles is tracked,
except at amplitude 32 near a roll-off of 0.10 with a fine skew line of 0.02
sample per track, where it slips (known miss). Steeper ramps are not
supported, and a ramp of 0.05 over 3,000 cycles is tracked at amplitude 56
but not at 48.6.

Every tape phase at rate 1.00 settles within 610 cycles. The worst error
includes the spread of 0.15 sample across the tracks that the solver
removes. In the ramps it is the static error of section 3.2 plus that
spread.

The hold-in range is the integrator range, 1.00 to 0.890. The pull-in range
from the integrator's floor is at least 0.3% and less than 0.5% of the
symbol rate. At rate 0.995 the loop slips cycles for 3,000 cycles at both
amplitudes, from the preamble lead-in or from data, at tape phases 0 and
0.5. The proportional path cannot hold the offset at the detector's largest
output, and the slips give the integrator almost no mean error. A tape that starts at 0.995 of the
sample rate from reset is therefore not acquired, and a step in tape speed
larger than 0.3% must be made as a ramp.

3.4 Lock threshold
------------------

The lock detector's mean error magnitude (``acc >>> 4``) lies at 0 to 6 in
lock at rate 1.00 and rises to 40 in a ramp to 0.90 at either amplitude.
``LOCK_THR`` is 0x30, so lock is held through the ramp. While the loop slips
cycles at rate 0.995 the same value lies at 4 to 21 at amplitude 32 and 7 to
26 at amplitude 64, because the 16 tracks' errors average out over a slip.
Note that ``loop_lock`` therefore shows that the common error is small, and
not that the loop is locked. A slipping loop can be told only from the
tracks' sync lock, which needs correct decisions over a whole mark.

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
bound, and the whole loop is 28 edges (section 3.2).

5. Timing
=========

The crossings are register to register apart from one adder. The pair sum
(12-bit add) lies between the ``clk_smp`` input registers and the
``clk_half`` pair register, and the phase accumulators take ``step`` from a
``clk_half`` register into a 16-bit add. Both are timed as single-cycle
paths at ``clk_smp``. The scaling multiply (15 by 9 bits) and the gain
multiplies (12 by 8 bits) each take one ``clk_half`` stage.
