.. ===========================================================================
.. spec_track.rst
.. Arithmetic and pipeline of the track data path
.. ===========================================================================

==============================
Samburu-MTR Track Data Path
==============================

The track data path of one track is the module ``mtr_track``. The partition
``mtr_quad`` places four of them. All of its logic runs on ``clk_smp`` and is
cleared by ``rst_smp_n``. The sections below give the arithmetic of each unit
exactly. The model ``model/track.py`` implements it bit for bit and cycle for
cycle, and ``model/farrow_coefs.py`` generates the interpolator coefficients
in ``rtl/farrow_coef_pkg.sv``.

Every input except ``sample`` and ``loop_phase`` comes from a register that
changes rarely or, for ``off_apply``, once per apply. Every output leaves a
flip-flop. The ports of ``mtr_track`` are listed below.

=============== ===== ===== ===============================================================
Port            Dir   Bits  Content
=============== ===== ===== ===============================================================
sample          in    8     ADC sample, registered at the partition pin
loop_phase      in    16    common phase, registered at the partition pin
off_value       in    16    track offset from the ``clk_qtr`` shadow register, read in the cycle of ``off_apply``
off_apply       in    1     one-cycle strobe, ``off_value`` takes effect one cycle later
cfg_enable      in    1     track enable
cfg_drop_thr    in    8     envelope threshold
cfg_sync_tol    in    3     mark mismatch tolerance
cfg_blk_len     in    12    data symbols per block, values below 512 act as 512
sym_data        out   8     interpolant
sym_valid       out   1     interpolant valid
sym_first       out   1     with ``sym_valid``, the first data symbol after a mark
sym_skip        out   2     with ``sym_valid``, symbols a recentre dropped just before this one
err             out   10    timing error, zero when not valid or not active
active          out   1     track enabled and not in dropout
blk_end         out   1     one-cycle pulse, both hold registers updated
blk_err_hold    out   16    block error of the last block
blk_drop_hold   out   1     dropout or disabled during the last block
lock            out   1     sync lock
drop            out   1     dropout or disabled
stuff_ovf       out   1     one-cycle pulse, stuff beyond the slack
=============== ===== ===== ===============================================================

1. Pipeline
===========

The units follow each other as in the table below. A cycle count is the
number of ``clk_smp`` edges from the register named in the first column to the
register named in the second. The interpolator output register is the
reference point of the loop latency.

======================================== ======================================== ======
From                                     To                                       Cycles
======================================== ======================================== ======
``sample`` port                          delay line head                          1
``off_apply`` port                       phase_acc output with the new offset     2
phase_acc output (``mu``, ``win``)       interpolator output register             10
``sample`` port                          interpolator output, newest tap           11
interpolator output register             ``sym_data``, ``sym_valid``              2
interpolator output register             ``err``                                  3
interpolator output register             ``drop``                                 2
mark's last symbol at interpolator out   ``sym_first`` with the next interpolant  3 or more
``sym_data`` of the last data symbol     ``blk_end``, hold registers              2
======================================== ======================================== ======

The error of an interpolant appears on ``err`` one cycle after the
interpolant appears on ``sym_data``. The skip count of section 4 travels
with its interpolant through every stage and appears on ``sym_skip``
together with it.

The default of ``NTAPS`` is 4, the smallest length that keeps the eye of
the read signal open by at least half the amplitude (section 2). The
partition was estimated at 17,000 cells, of which about 1,000 per deskew FIFO
and 1,500 of partition logic leave 2,875 per track. The table below gives the
cells of each unit after a quick synthesis at the slow corner (Yosys,
``abc -D 5000``), with the worst slack from OpenSTA against 5.555 ns with
ideal clocks and 0.167 ns of uncertainty. Every ``NTAPS`` lies above the
estimate. Taken alone, the estimate would pick 4, the nearest, so both
criteria agree here.

=================== ======= ======= =======
Unit                NTAPS 4 NTAPS 6 NTAPS 8
=================== ======= ======= =======
farrow              4,243   4,839   5,576
phase_acc           448     448     448
sync_det            457     457     457
blk_err             224     224     224
dropout             169     169     169
ted                 154     154     154
mtr_track           5,695   6,291   7,028
worst slack (ns)    +0.65   +0.59   +0.51
partition estimate  28,280  30,664  33,612
=================== ======= ======= =======

The skip count adds 22 flip-flops per track. With it, the same synthesis
gives 5,710 cells for ``mtr_track`` at ``NTAPS`` 4 with a worst slack of
+0.92 ns, against 5,695 cells and +0.72 ns from the same script without it.

The offset strobe ends at a register of each track (section 4). The results
below are from a synthesis with the same options at ``NTAPS`` 4 and 0.5 ns of
input delay on every input, before and after that register.

==================================== ========== ==========
Quantity                             Before     After
==================================== ========== ==========
cells                                5,704      5,726
worst slack from ``off_apply``       +1.15 ns   +4.38 ns
worst slack from the step register   +1.35 ns   +1.40 ns
worst slack of any path              +0.74 ns   +0.57 ns
==================================== ========== ==========

The worst path of both runs starts at ``loop_phase`` and ends at the recentre
flag. Its logic is unchanged, and the difference is the mapping's variation.

2. Farrow interpolator
======================

The delay line holds ``NTAPS`` + 2 samples. Its head ``line[0]`` loads
``sample`` in every cycle and ``line[i]`` loads ``line[i-1]``. The window
for the slack value ``win`` (0, 1 or 2, from phase_acc) is, oldest first,

    ``w[m] = line[win + NTAPS - 1 - m]``, for ``m`` = 0 to ``NTAPS`` - 1.

The interpolant lies between ``w[c]`` and ``w[c+1]`` with ``c`` =
(``NTAPS`` - 1) / 2 rounded down. It is the cubic in the phase
``mu`` (12 bits, of which the upper ``MU_BITS`` = 10 are used, ``M`` =
``mu`` >> 2)

    ``y = ((v3 * M / 2^10 + v2) * M / 2^10 + v1) * M / 2^10 + v0``

with the branch values below, sums over the window with integer coefficients
at a scale of 2^7 (``COEF_FRAC``).

=========== =================================================================
Branch      Value
=========== =================================================================
v0          ``w[c] * 128``
v1          ``sum(C1[m] * w[m])``
v2          ``sum(C2[m] * w[m])``
v3          ``sum(C3[m] * w[m])``, with ``C3[m] = 128 * ((m = c + 1) - (m = c)) - C1[m] - C2[m]``
=========== =================================================================

Branch 3 is tied to branches 1 and 2 so that ``mu`` = 0 returns ``w[c]`` and
``mu`` = 1 returns ``w[c+1]`` exactly, and the interpolant does not jump
when the window moves by one sample. ``C1`` and ``C2`` are the least-squares
fit of the cubic to an ideal fractional delay over 0 to 0.35 of the sample
rate, rounded to integers. They are listed below for every ``NTAPS``.

====== ============================================ ============================================
NTAPS  C1 (m = 0 upwards)                           C2 (m = 0 upwards)
====== ============================================ ============================================
4      -88, -23, 133, -49                           127, -206, 96, 10
5      37, -119, 9, 107, -33                        -41, 161, -241, 125, -7
6      28, -103, -13, 130, -54, 20                  -35, 151, -227, 110, 5, -12
7      -14, 45, -124, 9, 112, -41, 14               15, -54, 175, -251, 130, -8, -6
8      -11, 37, -111, -8, 130, -58, 26, -8          13, -48, 165, -239, 117, 4, -15, 6
====== ============================================ ============================================

The band edge of 0.35 follows from the read signal of section 2.4 of the block
specification. Its runs of at least two symbols keep nearly all of its power
below a quarter of the symbol rate, and its pulse reaches 0.625 of the sample
rate at the top symbol rate, so part of it is aliased whatever the fit.
Against a fit to 0.25, the worst eye at the top rate is 2 % of the amplitude
wider for ``NTAPS`` 4 and 1 % narrower for ``NTAPS`` 6, and the rms error is
lower at every rate. A fit to 0.40 narrows the eye of ``NTAPS`` 6 by a
further 2 %.

The accuracy on the read signal is given below for every ``NTAPS``, from
``model/track.py`` (run as a script). The interpolants are taken exactly at
the symbol centres, at 64 phases spread over ``mu`` in 0 to 1, for roll-offs
0.10 and 0.25 and amplitudes of 32 and 64 counts. The eye opening is the
smallest ``a * y`` over every phase, divided by the amplitude, for the worst
run-limited pattern of each phase, found by dynamic programming over 65
symbols and passed through the ADC rounding and the bit-exact arithmetic.
The rms error is that of ``y`` against the symbol level over 2,000 random
run-limited symbols per phase, also divided by the amplitude.

====== =============== =============== =============== =============== =============== ===============
NTAPS  Eye at 0.90     Eye at 0.95     Eye at 1.00     Error at 0.90   Error at 0.95   Error at 1.00
====== =============== =============== =============== =============== =============== ===============
4      78.1 %          71.9 %          68.8 %          7.3 %           8.9 %           10.8 %
5      75.0 %          70.3 %          64.1 %          6.1 %           7.9 %           10.0 %
6      75.0 %          68.8 %          64.1 %          5.2 %           7.0 %           9.1 %
7      78.1 %          71.9 %          62.5 %          4.7 %           6.6 %           8.9 %
8      81.2 %          71.9 %          65.6 %          4.3 %           6.2 %           8.4 %
====== =============== =============== =============== =============== =============== ===============

Every length keeps the eye open by more than half the amplitude, so the
smallest, 4, is the default. Longer windows lower the rms error but not the
worst eye at the top rate, which is set by the aliased part of the pulse that
no window can restore. The figures hold for exact timing. The timing jitter
of the loop and the noise of the channel must fit in the remaining margin.

The interpolant ``y / 128``, saturated to the range -128 to 127, is
delivered faithfully rounded. It differs from the exact value of the cubic
above by less than one LSB, while the final rounding alone accounts for half
an LSB. The arithmetic keeps ``HORNER_FRAC`` = 3 fraction bits of the output
in every Horner value, which is the fewest that hold this bound.

    ``a1 = v1 >>> 4``, ``a2 = v2 >>> 4``, ``a3 = v3 >>> 4``

    ``h2 = (a3 * M) >>> 10 + a2``

    ``h1 = (h2 * M) >>> 10 + a1``

    ``h0 = (h1 * M + (w[c] * 8 + 5) * 2^10) >>> 13``

``y`` is ``h0`` saturated. The offset 5 is half an LSB for the rounding and
one unit more, which centres the error of the five truncations. Each of them
loses less than 1/8 LSB, weighted by at most ``M`` cubed, squared or once,
so the error lies between -1.0 and +0.625 LSB. Over 40,000 random windows
and phases the model gives at most 0.84 LSB for ``NTAPS`` 4, 6 and 8.

The register widths below are the bounds of each value for the worst input,
so no intermediate value overflows. The package holds them for every
``NTAPS``, and they differ from those below by one bit at most.

========= ============ ===================================================
Register  Bits (N=6)   Content
========= ============ ===================================================
v1, v3    17           branch sums, as sum and carry vectors
v2        18           branch sum, as sum and carry vectors
a1, a3    13           truncated branch values
a2        14           truncated branch value
h2        14           Horner value, ``t`` as sum and carry vectors of 24 bits
h1        13           Horner value, ``t`` as sum and carry vectors of 23 bits
h0        9            interpolant before saturation
========= ============ ===================================================

The pipeline has ten stages after the phase_acc register. A sum of many terms
takes two stages: the first reduces the terms to a sum and a carry vector in
a tree of full-adder rows, the second adds the two vectors. The branch sums
take one row per nonzero digit of each coefficient in canonical signed-digit
form, and each multiply-add one row per bit of ``M`` and one for the addend.
Every row holds its value with the sign bit inverted in place of a sign
extension, and one constant row per tree removes the offsets this adds.
``M``, the centre sample, ``emit`` and the skip count travel with the data.

===== ====================================================================
Stage Content
===== ====================================================================
1     window selected by ``win``, ``M``, ``emit`` as valid
2     ``v1``, ``v2``, ``v3`` as sum and carry vectors
3     ``a1``, ``a2``, ``a3``
4     ``a3 * M + a2 * 2^10`` as sum and carry vectors
5     ``h2``
6     ``h2 * M + a1 * 2^10`` as sum and carry vectors
7     ``h1``
8     ``h1 * M + (w[c] * 8 + 5) * 2^10`` as sum and carry vectors
9     ``h0``
10    output ``y``, saturated, and its valid
===== ====================================================================

3. Slicer and timing-error detector
===================================

The slicer decides ``a = +1`` when ``y >= 0`` and ``a = -1`` otherwise. The
detector is the Mueller-Muller form over consecutive valid interpolants,

    ``e(k) = y(k) * a(k-1) - y(k-1) * a(k)``

where ``k - 1`` is the last valid interpolant before ``k``, so a pair spans a
skip. Both products are sign changes, and ``e`` lies within -255 to 255.
The first stage registers ``y`` and ``a``, the second the two products, the
third the difference. The error register holds zero when its interpolant is
not valid or when ``active`` is low. A positive error means that the
interpolant lies before the symbol centre, and the common phase must then
move up. The previous interpolant and decision are cleared by reset.

4. Phase accumulator
====================

The accumulator keeps the interpolation phase ``mu`` (12 bits), the slack
value ``win``, the last common phase seen, the offset in effect and a
recentre flag. All phase arithmetic uses the 14 least significant bits,
because every step is below one sample. In every cycle

    ``d = (emit ? loop_phase - theta_last : 0) + offset_step``

    ``x = mu + d``, read as a 14-bit two's complement number

where ``emit`` is the accumulator's own output register, low in the cycle
after a skip. The next state follows the table below. The common phase is
stored in every cycle. On ``off_apply`` the offset takes ``off_value`` and
``offset_step`` takes ``off_value - offset``. In every other cycle
``offset_step`` is cleared, so the sums add it without a select and the
new offset moves ``mu`` one cycle after the strobe.

The step register is the track's own copy of the strobe. The partition has
one ``off_apply`` flip-flop for its four tracks, and its fan-out buffering
leaves no time for the sums of the accumulator. It therefore drives only the
step register and the offset enable of every track, each through one gate.
``off_value`` is read in the cycle of ``off_apply``, the cycle before the
step reaches the accumulator, and must hold the new offset then. The
partition meets this, because its shadow registers hold the new offsets one
``clk_qtr`` cycle before the strobe leaves the spine.

=========================== =========================== ======== =====================
Condition                   Next ``mu``                 ``emit`` ``win``
=========================== =========================== ======== =====================
``x >= 4096``, ``win > 0``  ``x - 4096``                1        ``win - 1``
``x >= 4096``, ``win = 0``  ``x - 4096``                0 (skip) 0
``x < 0``, ``win < 2``      ``x + 4096``                1        ``win + 1`` (stuff)
``x < 0``, ``win = 2``      ``x + 4096``                1        2, ``stuff_ovf``
recentre, ``win > 0``       ``x``                       1        0, ``skip = win``
otherwise                   ``x``                       1        unchanged
=========================== =========================== ======== =====================

The first two rows are the normal operation below the top symbol rate. Each
emitted interpolant lies one sample plus the common step after the one
before it. A skip already places the next interpolant one symbol on, at
``mu`` exactly, so the common step of the cycle after a skip is dropped and
not carried over. The interpolant spacing is then the same across a skip as
elsewhere. The offset step is always added.

The common phase is therefore counted in drift per emitted symbol, and only
its difference from one cycle to the next has a meaning. At a symbol rate
*r* the common step settles at ``4096 * (1 / r - 1)`` per cycle (0x1C7 at
0.90, 0xD8 at 0.95). The case generator ``model/track_cases.py`` closes a
loop at rates 0.90 and 0.95 and groups the interpolants by their count since
the last skip. The mean timing error of a group must not vary by 0.01 sample
or more across the groups.

The inputs must keep ``|d|`` below 4096, so that ``x`` crosses at most one
sample boundary. The common phase must move by at most 0x400 (0.25 sample) in
one ``clk_smp`` cycle and the offset step by at most ``OFF_CLAMP`` (0x0BFF),
which gives at most 0x0FFF.

A stuff keeps the interpolation instant and moves the window back. A stuff
beyond the slack cannot move the window, so the instant jumps one sample
later and one symbol is lost. ``stuff_ovf`` is then high for one cycle.

The recentre flag is set by the last data symbol of a block (section 5) and
is cleared in the cycle after ``win`` reaches 0. While it is set, the first
cycle that would leave ``win`` unchanged moves the window forward by ``win``
samples at once. The interpolation instant then jumps ``win`` samples
later, about 13 symbols into the preamble of the next block, and that many
preamble symbols are lost. Every block therefore starts with the full slack
of two samples, so the next apply can stuff twice.

The lost symbols are reported, because at the top symbol rate they would
otherwise move the track's symbol positions against those of the other
tracks. ``skip`` (2 bits) is ``win`` in the cycle of the move and 0 in
every other cycle. It travels with the interpolant of that cycle, the first
one after the lost symbols, to ``sym_skip``. The deskew FIFO then repeats a
neighbouring symbol in their place (Samburu-MTR Deskew and Partition Logic,
section 1.6). A stuff beyond the slack also loses a symbol but is not
reported, because it is an error event of its own.

Reset clears every register, so ``mu`` = 0 and ``win`` = 0.

5. Sync detector
================

A 32-bit shift register takes the decision bit (1 when ``y >= 0``) of every
valid interpolant, the oldest decision in bit 31. One cycle after each shift,
the mismatch with ``32'h1ACF_FC1D`` is counted in four bytes, and in the
following cycle the four counts are added. A hit is a total of at most
``cfg_sync_tol`` while the search is open.

A hit closes the search and marks the next valid interpolant after the
mark's last symbol with ``sym_first``. The interpolants reach ``sym_data``
two cycles after the interpolator output, so the marked interpolant and its
flag appear together. The marked interpolant is the first of ``BLK_LEN`` data
symbols (``BLK_LEN`` = ``cfg_blk_len``, or 512 when smaller). The last of
them reopens the search and sets the recentre flag of section 4. The window
whose newest decision is that last data symbol is the first one compared
with the search open, so it can hit.

The lock is set by a hit. Each valid interpolant after it is counted, and the
lock is cleared when the count reaches ``BLK_LEN`` + 1024 without a further
hit. The count is compared with ``BLK_LEN`` as it stands, not with the length
the track took at its mark, so lowering ``BLK_LEN`` during a block can clear
a track's lock before its next mark, and the solver's and the deskew rounds
of that block then do not wait for that track. Reset clears the lock and
opens the search.

6. Dropout detector
===================

The envelope ``env`` is an unsigned 12-bit value with four fraction bits. On
every valid interpolant

    ``env = env + ((|y| * 16 - env) >>> 4)``

with an arithmetic shift. ``drop`` is registered in every cycle as
``(env >> 4) < cfg_drop_thr`` or ``cfg_enable`` low, and ``active`` is its
inverse. Reset clears ``env`` and sets ``drop``. From reset, the envelope of
a signal of constant magnitude 80 passes the default threshold of 24 after
six interpolants.

7. Block error
==============

The block accumulator is a 21-bit signed sum of ``err`` over the ``BLK_LEN``
data symbols of a block. At the last of them, ``blk_err_hold`` takes the
complete sum arithmetically shifted right by 6 and sign-extended to 16 bits,
the accumulator is cleared, and ``blk_end`` is high for one cycle. The sum
never exceeds 4095 * 255 in magnitude, so neither the accumulator nor the
hold register can overflow.

``blk_drop_hold`` takes the OR of ``drop`` over every cycle since the
previous ``blk_end``, the preamble and the mark included. A block error is
usable only when this flag is low. Reset clears both hold registers.
