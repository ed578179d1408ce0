.. ===========================================================================
.. spec_solver.rst
.. Skew-model solver and apply strobe
.. ===========================================================================

=====================================
Samburu-MTR Skew Solver and Apply
=====================================

1. Design
=========

The solver on ``clk_qtr`` collects one block error per track, fits a
straight line of error against track number over the active tracks, and
moves every track's offset by that line. The new offsets go to the
partitions' shadow registers on ``off_data``. The unit ``apply`` on
``clk_smp`` then issues one ``off_apply`` strobe, at divider phase 0, to all
four partitions, and the offsets take effect in all 16 tracks on the same
sample cycle. The model ``model/solver.py`` implements both bit for bit.

The solver ports are listed below.

=============== ===== ===== ========== ==============================================
Port            Dir   Bits  Clock      Content
=============== ===== ===== ========== ==============================================
blk_err         in    256   clk_qtr    track *t* at ``16t+15:16t``, from the partition pins
blk_drop        in    16    clk_qtr    track was in dropout or disabled during its block
blk_done        in    16    clk_qtr    toggles when a track freezes its block error
trk_lock        in    16    clk_qtr    sync lock per track
cfg_track_en    in    16    clk_qtr    TRACK_EN register
cfg_solver_en   in    1     clk_qtr    CTRL bit 1
cfg_slope_thr   in    16    clk_qtr    SLOPE_THR register
cfg_off_clamp   in    12    clk_qtr    OFF_CLAMP register
cfg_blk_len     in    12    clk_qtr    BLK_LEN register
off_data        out   256   clk_qtr    offsets, track *t* at ``16t+15:16t``
apply_req       out   1     clk_qtr    toggles once per solve
apply_ack       in    1     clk_smp    toggles when the strobe has been issued
srv_update      out   1     clk_qtr    first cycle with the new offsets in effect
fit_offset      out   16    clk_qtr    FIT_OFFSET register
fit_slope       out   16    clk_qtr    FIT_SLOPE register
solve_count     out   8     clk_qtr    SOLVE bits 15:8
slope_held      out   1     clk_qtr    SOLVE bit 0
too_few         out   1     clk_qtr    SOLVE bit 1
=============== ===== ===== ========== ==============================================

The ports of ``apply`` are ``apply_req`` (in), ``off_apply[3:0]`` (out, one
flip-flop per partition) and ``apply_ack`` (out), all on ``clk_smp``.

2. Capture
==========

A toggle of ``blk_done[t]`` with ``cfg_track_en[t]`` set marks track *t* as
seen. The first seen track opens a round. The round closes in the cycle in
which every expected track (enabled and locked) is seen or, when not every
expected track has been seen, in the cycle that begins on the 128th
``clk_qtr`` edge after the edge that brings the first toggle to the
partition pin. The 128 cycles (512 samples) cover the largest skew of 480
samples and are shorter than the shortest block period (608 symbols), so a
track never ends two blocks within one round and two blocks are never mixed.

The close is registered, together with the set of fitted tracks, and all 16
block errors are taken on the next edge (the capture edge). Tracks 12 to 15
go straight into the sums, and the other twelve errors are registered. The
capture enable therefore leaves a flip-flop and reaches its loads within one
cycle. A fitted track does not end another block for at least 600 symbols,
so its error is still the one of the round. A track is fitted when it was seen, is enabled and has
``blk_drop`` low. Every other track is captured as zero and left out. A round that would close while a solve
runs stays open and keeps collecting block ends, and it closes by the usual
rule, with the expected set of that time, in the first cycle in which the
solver is idle or later. A solve with fewer than two fitted tracks makes no
apply and leaves the solver idle from the third cycle after its close. With
``cfg_solver_en`` low, no round opens and a round in progress is dropped.

3. Fit
======

3.1 Sums
--------

Over the fitted tracks, with ``x = t`` and ``y`` the block error (two's
complement, 16 bits):

    ``n``, ``Sx = sum t``, ``Sxx = sum t*t``, ``Sy = sum y``, ``Sxy = sum t*y``,
    ``D = n*Sxx - Sx*Sx``.

``D`` is 5,440 with all 16 tracks and 1 with tracks 0 and 1 alone.

``n``, ``Sx``, ``Sxx``, ``D``, ``n*D`` and ``n*Sx`` follow from the fitted set alone. ``Sy`` and
``Sxy`` are accumulated over four cycles, four tracks per cycle, from tracks
12 to 15 on the capture edge down to tracks 0 to 3. With ``Q`` the sum of a
group's four errors and ``L = y1 + 2*y2 + 3*y3`` (``yj`` the error of the
group's track *j*), each cycle takes

    ``Sxy = Sxy + 4*Sy + L`` and ``Sy = Sy + Q``,

both from zero on the capture edge. The term ``4*Sy`` gives every group its
track-number weight, so the sums need no multiplier. Two multipliers then
form the intercept's numerator in one cycle and the slope's in the next.

3.2 Intercept and slope
-----------------------

With ``n`` below 2, the offsets are kept, no apply is made, and ``too_few``
is set. Otherwise ``too_few`` is cleared and the fit is one of the two below,
in block-error counts before the scale of section 3.3.

================== ============================================ ==============================
Condition          Intercept ``a``                              Slope ``b``
================== ============================================ ==============================
D >= SLOPE_THR     ``(Sx*Sx*Sy - n*Sx*Sxy) / (n*D)``            ``(n*Sxy - Sx*Sy) / D``
D < SLOPE_THR      0                                            0, the model's slope is held
================== ============================================ ==============================

The intercept is ``-b * Sx / n``, so the fitted line pivots about the mean
track number of the fitted set and a solve does not move the mean timing of
the fitted tracks. The velocity loop already holds that mean at zero error,
and it is the same set of tracks. A solve that also corrected the mean error
would integrate the loop's lag in a speed ramp (0.13 sample at amplitude 56
in a ramp of 0.1 of the sample rate over 10,000 cycles, 0.24 at 32), move
every offset by most of that lag in each solve and pull the loop out of
lock. With the slope held, the
offsets therefore stay as they are, and the apply is made with zero steps.

Every quotient is rounded to nearest, halves away from zero, and saturated
to ±0x7FFF. It is computed as ``(|N| + floor(D/2)) / D`` on magnitudes with
the sign of ``N`` applied after. The intercept's divider takes a 36-bit
numerator and a 17-bit denominator, the slope's 32 and 13 bits.

3.3 Scale and sign
------------------

The block error is the sum of the detector errors over ``BLK_LEN`` data
symbols shifted right by 6. On data in runs of 2 to 6 symbols the detector
gain ``Kd`` is proportional to the amplitude, 44 counts per sample of timing
error at an amplitude of 32 and 89 at 64, for both roll-offs (section 3.1 of
Samburu-MTR Velocity Loop). The scale is set for the middle of the range,
``Kd`` = 67 at an amplitude of 48. One count of block error is
``2^18 / (Kd * BLK_LEN)`` in offset units (1/4,096 sample), and both
quotients are multiplied by

    ``F = G * 2^18 / (67 * BLK_LEN)``, with the gain ``G`` = 5/8.

One solve therefore removes ``G * Kd / 67`` of the measured slope at every
``BLK_LEN``. That is 5/8 at amplitude 48, 0.42 at 32 and 0.83 at 64.
``F`` is 4.78 at 512, 2.39 at 1,024 and 0.60 at 4,095.

``F`` is read from a table of 64 entries of 12 bits at a scale of 2^9,
indexed by the six bits of ``BLK_LEN`` below its leading one,

    ``R[m] = round(5 * 2^21 / (67 * (64 + m)))``, ``m`` = 0 to 63,

and the product is shifted right by 9 plus the position of the leading
one above bit 9 (0, 1 or 2), rounded and saturated to ±0x7FFF. A
``BLK_LEN`` below 512 counts as 512. The entry is for the bottom of its
bucket, so the gain lies between its nominal value and 1.6% above it, and it
is exact at 512, 1,024 and 2,048. The largest entry is 2,445, so the scale of
2^9 keeps the table at 12 bits. The entry and the shift are registered when
the round closes.

A gain ``G`` leaves an offset jitter of ``sqrt(G / (2 - G))`` times the
noise of one block estimate, so noise allows any gain up to 1. The gain is
held below 1 over the whole amplitude range for another reason. With
whole-symbol skews of up to ±240 samples, the earliest tracks' next blocks
are mostly read before the apply, so the next solve sees part of the error
that was already corrected, and a gain near 1 overshoots. Set for the middle
of the range, the gain stays at 0.83 or below at the top amplitude, and four
solves at the bottom amplitude still leave only 13% of an initial skew line.

A positive block error means early interpolants, and a positive offset step
moves the track later.

3.4 Offsets
-----------

Each track's step is ``a + b*t`` after the scale, clamped to ±``min(OFF_CLAMP, 0x0BFF)``,
and its offset becomes ``offset + step`` modulo 16 samples. Every track is
moved, fitted or not, so that a track in dropout follows the skew model.
Four tracks are written per cycle, tracks 0 to 3 first. The skew model
moves with each solve, ``fit_offset`` by ``a`` and ``fit_slope`` by ``b``
(U4.12 modulo 16 samples, slope in samples per track), and both are
updated with ``srv_update``.

With the clamp at 0x0BFF and the common phase step at 0x400 at most, a
track's phase moves by less than one sample in any sample cycle, so one
skip or stuff always suffices.

3.5 Skew model and its range
----------------------------

The deskew FIFOs remove the whole-symbol skew of every track. What is left
is each track's fine timing against the common phase, and the solver
assumes that it lies on a straight line across the head. The assumption
holds while every track lies within the detector's range of that line,
which is less than half a symbol at every track.

A track that lies half a symbol or more from the line sits on the wrong
side of the detector's S-curve. Its block error then has the wrong sign or
the wrong size, and it pulls the fitted line away from the other tracks.
The clamp keeps any one step below ``OFF_CLAMP``, so such a track cannot
move an offset by a sample in one apply, but the line does not converge
while it is fitted. A track whose slicer decisions are wrong finds no sync
mark, loses its lock, is no longer expected and leaves the fit. A track
that keeps its lock while it is off the line must be disabled in
``TRACK_EN`` or removed through ``blk_drop``. A head whose fine skew is
not a straight line leaves each track's difference from the best line as a
static timing error, which the solver does not remove.

3.6 Closed-loop results
-----------------------

The system model, with the bit-exact solver in the loop, is run on the
testbench's tape with a fine skew of 0.3 + 0.02 *t* sample on top of
whole-symbol skews drawn from ±240 samples, both extremes present, at
``BLK_LEN`` 512 and an amplitude of 56 unless stated. The mean timing error
of each track is taken between one ``srv_update`` and the next. The results
are listed below, from ``tests/unit/loops/system_loop.py``.

=============================== ========= ============ ============ ============
Case                            Removed   Solves to    After four   After four
                                by one    0.05 sample  solves       solves,
                                solve                  absolute     against mean
=============================== ========= ============ ============ ============
rate 1.00, two skew draws       0.70      1            0.008        0.006
ramp 1.00 to 0.90, two draws    0.69-0.76 1            0.132        0.006
rate 1.00, ``BLK_LEN`` 1,024    0.73      1            0.007        0.004
rate 1.00, ``BLK_LEN`` 4,095    0.72      1            0.003        0.000
rate 1.00, amplitude 32         0.40      2            0.014        0.011
rate 1.00, amplitude 64         0.82      1            0.003        0.002
=============================== ========= ============ ============ ============

The fraction removed by one solve follows ``G * Kd / 67`` (0.73 at 56, 0.42
at 32, 0.83 at 64). In the ramp, the velocity loop lags by about 0.13 sample
in common, which no track offset removes (section 3.2), and the lag is the
absolute figure. The skew about the mean is removed as at rate 1.00.

With all tracks enabled until the third solve and then tracks 0 and 1, or 7
and 8, alone, ``D`` is 1 and the slope is held at the value already found
in all 8 later solves. No offset moves by more than 0.107 sample in any
apply, and the 16 tracks stay within 0.024 sample of their mean.

4. Apply
========

``apply`` keeps a 2-bit counter cleared by ``rst_smp_n``. The domain resets
are released together on a ``clk_smp`` edge at divider phase 0, so the
counter holds the divider phase of the last edge in every cycle. When a
toggle of ``apply_req`` is pending and the counter reads 3, the next edge
(divider phase 0) raises the four ``off_apply`` flip-flops for one cycle and
toggles ``apply_ack``. A testbench can check that ``off_apply`` is high only
in the ``clk_smp`` cycle that begins at a phase-0 edge.

The solver toggles ``apply_req`` one cycle after the last offsets are
written, so the shadow registers, which load ``off_data`` on every
``clk_qtr`` edge, hold them one ``clk_qtr`` cycle before the strobe leaves
the spine. The strobe passes the partition's pin register and then each
track's offset step register, which is loaded with the step and is zero in
every other cycle, so every track moves its interpolation phase on the third
``clk_smp`` edge after the strobe edge. ``srv_update`` is high in the
``clk_qtr`` cycle after the strobe edge, the first that begins with the new
offsets in effect in every track.

5. Latency
==========

The solve latency is counted in ``clk_qtr`` edges from the edge on which the
latest track's ``blk_done`` toggles at the partition pin (edge 0). The
track data path takes the first row. The last data sample is taken by the
partition's input register and reaches the interpolator output register 11
``clk_smp`` cycles later, the symbol 2 cycles after that, the hold registers
after 2 more and the done toggle after 1. The ``clk_qtr`` pin register loads
the toggle at most 4 cycles later, which gives 20 ``clk_smp`` cycles, or 5
``clk_qtr`` cycles. The stages are listed below.

====================================================== ======= =====
Stage                                                  Cycles  Edge
====================================================== ======= =====
last sample to ``blk_done`` at the pin                 5       0
round close registered, fitted set                     1       1
capture, sums of tracks 12 to 15, n, Sx, Sxx, scale    1       2
sums of tracks 11 to 0, D, n*D, n*Sx, slope threshold  3       5
intercept numerator                                    1       6
slope numerator                                        1       7
divider setup: magnitude, rounding, overflow           1       8
four radix-16 steps (16 quotient bits)                 4       12
scaled and signed results                              1       13
16 offsets, four per cycle                             4       17
apply request, shadows loaded                          1       18
strobe at divider phase 0                              1       19
pin register, step register, phase accumulator         0       19
first cycle in effect, ``srv_update``                  1       20
====================================================== ======= =====

The strobe takes three ``clk_smp`` edges from the spine to the phase
accumulators, so the new offsets are in effect one ``clk_smp`` cycle before
edge 20 and ``srv_update`` keeps its cycle. One more register on this path
would still leave them in effect from edge 20.

The new offsets are in effect 25 ``clk_qtr`` cycles after the latest track's
last data sample, against a limit of 30. Every further interpolator stage
adds one ``clk_smp`` cycle to the first row, so one or two more stages make
it 6 and the total 26. A solve keeps the solver busy for 20 cycles. The
solver is idle again in the cycle in which it raises its own ``srv_update``,
one cycle before ``srv_update`` at the servo port, and a new round can close
in that cycle.

6. Timing
=========

Every solver path runs from a ``clk_qtr`` register to a ``clk_qtr``
register. The table below gives the result of a quick synthesis (Yosys,
``abc -D 5000``) at the slow corner (1.08 V, 125 C), timed by OpenSTA with
ideal clocks and 0.667 ns of setup uncertainty against the 22.2 ns period.
The capture enable leaves one flip-flop and reaches the queue and sum
registers unbuffered in that synthesis, so its buffering and the scan
flip-flops must fit in the slack.

=================================== ============ ============ =========
Quantity                            Unscaled fit Scaled fit   Unit
=================================== ============ ============ =========
cells                               8,913        12,650
flip-flops                          855          904
worst arrival                       15.4         17.0         ns
worst slack                         +5.8         +4.4         ns
=================================== ============ ============ =========

The added cells are the wider intercept divider (17-bit remainder), the
wider numerator multipliers and the two scale multipliers.
