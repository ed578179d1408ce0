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
which every expected track (enabled and locked) is seen, or 128 cycles after
the first toggle. The 128 cycles (512 samples) cover the largest skew of 480
samples and are shorter than the shortest block period (608 symbols), so a
track never ends two blocks within one round and two blocks are never mixed.

The close is registered, together with the set of fitted tracks, and all 16
block errors are taken on the next edge (the capture edge). Tracks 12 to 15
go straight into the sums, and the other twelve errors are registered. The
capture enable therefore leaves a flip-flop and reaches its loads within one
cycle. A fitted track does not end another block for at least 600 symbols,
so its error is still the one of the round. A track is fitted when it was seen, is enabled and has
``blk_drop`` low. Every other track is captured as zero and left out. A round that closes while a solve is
in progress is held and captured in the cycle after the solve ends. With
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

``n``, ``Sx``, ``Sxx`` and ``D`` follow from the fitted set alone. ``Sy`` and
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
is set. Otherwise ``too_few`` is cleared and the fit is one of the two below.

================== ============================================ ==============================
Condition          Intercept ``a``                              Slope ``b``
================== ============================================ ==============================
D >= SLOPE_THR     ``(Sy*Sxx - Sx*Sxy) / D``                    ``(n*Sxy - Sx*Sy) / D``
D < SLOPE_THR      ``Sy / n``                                   0, the model's slope is held
================== ============================================ ==============================

Every quotient is rounded to nearest, halves away from zero, and saturated
to ±0x7FFF. It is computed as ``(|N| + floor(D/2)) / D`` on magnitudes with
the sign of ``N`` applied after.

3.3 Scale and sign
------------------

The block error is the sum of the detector errors over the block shifted
right by 6. At about 125 counts per sample and the reset BLK_LEN of 1,024
data symbols, one count of block error is about 1/2000 sample. The solver
takes ``a`` and ``b`` as offsets in 1/4096 sample directly, so each solve
corrects about 0.5 of the fitted error at the reset BLK_LEN, 0.25 at 512
and 1.95 times at 4,095, where the correction still converges but rings. A positive block error means early interpolants, and
a positive offset step moves the track later.

In the closed-loop run with a skew of 0.3 - 0.04 *t* samples across the
head, the skew model reached an intercept of 1,218/4,096 and a slope of
-163/4,096 sample per track after 11 solves.

3.4 Offsets
-----------

Each track's step is ``a + b*t``, clamped to ±``min(OFF_CLAMP, 0x0BFF)``,
and its offset becomes ``offset + step`` modulo 16 samples. Every track is
moved, fitted or not, so that a track in dropout follows the skew model.
Four tracks are written per cycle, tracks 0 to 3 first. The skew model
moves with each solve, ``fit_offset`` by ``a`` and ``fit_slope`` by ``b``
(U4.12 modulo 16 samples, slope in samples per track), and both are
updated with ``srv_update``.

With the clamp at 0x0BFF and the common phase step at 0x400 at most, a
track's phase moves by less than one sample in any sample cycle, so one
skip or stuff always suffices.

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
the spine. ``srv_update`` is high in the ``clk_qtr`` cycle after the strobe
edge, the first in which the new offsets are in effect in every track.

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
capture, sums of tracks 12 to 15, n, Sx, Sxx           1       2
sums of tracks 11 to 0, D, slope threshold             3       5
intercept numerator                                    1       6
slope numerator                                        1       7
divider setup: magnitude, rounding, overflow           1       8
four radix-16 steps (16 quotient bits)                 4       12
signed results                                         1       13
16 offsets, four per cycle                             4       17
apply request, shadows loaded                          1       18
strobe at divider phase 0                              1       19
first cycle in effect, ``srv_update``                  1       20
====================================================== ======= =====

The new offsets are in effect 25 ``clk_qtr`` cycles after the latest track's
last data sample, against a limit of 30. Every further interpolator stage
adds one ``clk_smp`` cycle to the first row, so one or two more stages make
it 6 and the total 26. A solve keeps the solver busy for 20 cycles, and a
new round can close in the cycle after ``srv_update``.

6. Timing
=========

Every solver path runs from a ``clk_qtr`` register to a ``clk_qtr``
register. The table below gives the longest paths after a quick synthesis at
the slow corner with ideal clocks and 0.667 ns of setup uncertainty, against
the 22.2 ns period. The capture enable leaves one flip-flop and reaches the
queue and sum registers unbuffered in that synthesis, so its buffering and the
scan flip-flops must fit in the slack.

=============================================== ========== =========
Path                                            Arrival    Slack
=============================================== ========== =========
slope threshold to divider setup                15.4 ns    +5.8 ns
capture enable to queue and sum registers       12.7 ns    +8.5 ns
=============================================== ========== =========
