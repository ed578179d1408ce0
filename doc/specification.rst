.. ===========================================================================
.. specification.rst
.. Samburu-MTR block specification
.. ===========================================================================

==========================================
Samburu-MTR Timing Recovery and Deskew
==========================================

1. Design
=========

Samburu-MTR recovers symbol timing on the 16 tracks of a half-inch tape read
head and aligns the tracks in content and in time. It is implemented in IHP
SG13G2 and runs from a 180 MHz sample clock. The block is built in two levels.
The partition ``mtr_quad`` serves four tracks and is hardened once and placed
four times. The top ``mtr_top`` holds the four partitions and a central
north-south spine with the velocity loop, the skew-model solver, the deskew
control, the register port, the clock and reset control and two stages of the
buffer manager's write bus.

Each track carries 8-bit ADC samples at the sample rate. The track's
interpolator produces one interpolant per symbol, the slicer decides the
symbol, and the timing-error detector measures how far the interpolant lies
from the symbol centre. The errors of all active tracks drive one common
velocity loop, because tape speed moves every track alike. The remaining
per-track timing is an offset that the solver fits, once per data block, to
a straight line across the head. Deskew uses the sync mark at the start of
every block to read the 16 tracks' FIFOs so that the same symbol of every
track leaves the block in the same output word.

The partition instances are listed below.

=========== ============ ========== ==============
Instance    Position     Tracks     Orientation
=========== ============ ========== ==============
u_quad0     north-west   0 to 3     R0
u_quad1     south-west   4 to 7     MX
u_quad2     north-east   8 to 11    MY
u_quad3     south-east   12 to 15   R180
=========== ============ ========== ==============

The track number is also the track's position across the tape, which the skew
model uses.

2. Tape format and symbol rate
==============================

2.1 Block format
----------------

Every track carries a sequence of data blocks. The format below is the one
the block expects. Symbols are binary, and a symbol of value 1 is written as
a positive pulse.

=============== ======================= =====================================
Field           Length (symbols)        Content
=============== ======================= =====================================
preamble        at least 64             repeated 1, 1, 0, 0
sync mark       32                      ``32'h1ACF_FC1D``, most significant bit first
data            ``BLK_LEN`` (register)  user data
=============== ======================= =====================================

The next block's preamble follows the data directly. ``BLK_LEN`` is at least
512, so consecutive marks of one track are at least 608 symbols apart, more
than the largest skew between tracks (480 symbols). A track's next mark can
still come while the deskew control waits for the marks of the block that it
missed, so the deskew control tells the blocks apart by the marks' due
positions (Samburu-MTR Deskew and Partition Logic, section 4.2).

2.2 Symbol rate
---------------

The supported symbol rate lies between 0.90 and 1.00 of the sample rate. At
the top of the range one interpolant is produced in every sample cycle. Below
it, the interpolation position moves later by the rate difference in every
cycle, and a cycle in which it crosses a sample boundary produces no
interpolant (a skip). A stuff, which needs two interpolants in one cycle, is
needed only for a short time after an offset is applied or the loop steps
back. It is made by moving the interpolation window back by one sample.
After the last data symbol of every block the window returns to its forward
position, which drops one or two symbols early in the next preamble. The
deskew FIFO repeats a neighbouring symbol in their place, so the tracks stay
aligned in content and the marks keep their common position (section 1.6
of the deskew document, Samburu-MTR Deskew and Partition Logic).

2.3 Number formats
------------------

The formats below hold at every port and register that carries them.

=================== ======= ============================================
Quantity            Bits    Format
=================== ======= ============================================
ADC sample          8       two's complement, -128 to 127
interpolant         8       two's complement, saturated
phase, offset       16      unsigned, 4 integer and 12 fraction bits, in samples, modulo 16 samples
interpolation phase 12      unsigned fraction of a sample (mu)
timing error        10      two's complement, one value per interpolant
symbol position     10      count of interpolants written to a track's FIFO, modulo 1024
=================== ======= ============================================

2.4 Read signal at the ADC
--------------------------

The drive's equalizer and anti-alias filter deliver a binary full-response
signal. Every symbol is a raised-cosine pulse, and the sample at a symbol
centre is +A for a 1 and -A for a 0. The data are channel symbols of a
run-length-limited code in which every run of equal symbols is at least two
long, and the preamble meets the same rule. The signal that the block
supports is given below.

=================== ============================================================
Property            Range
=================== ============================================================
pulse               raised cosine, roll-off 0.10 to 0.25
symbol rate         0.90 to 1.00 of the sample rate
amplitude A         32 to 64 counts at the symbol centre
run length          at least 2 symbols, except in the sync mark
=================== ============================================================

The run-length rule is needed because the signal is sampled once per symbol.
A run of alternating symbols is a tone at half the symbol rate, and at the top
rate every sample of it falls on a zero crossing when the samples lie half a
symbol from the centres. No interpolator can then restore it, whatever its
length or the roll-off, and with unconstrained data the eye closes at rates
near 1.00 and phases near 0.5. With runs of at least two, the signal's power
lies mostly below a quarter of the symbol rate. The sync mark contains up to
three single-symbol runs in a row. Its eye is narrower, at least 18 % of A at
the top rate for ``NTAPS`` 4 from the interpolator's linear response, but
stays open.

The signal peaks at 1.76 A for a roll-off of 0.10, or 113 counts at the top
amplitude, so the ADC does not clip. With ``NTAPS`` 4, the interpolants at
the symbol centres keep an eye opening of at least 68 % of A for every
interpolation phase, rate, roll-off and amplitude above, and their rms error
is at most 11 % of A. Both figures come from the bit-exact model for exact
timing, noise and loop jitter excluded. Their derivation and the figures for
every ``NTAPS`` are given in section 2 of the track data path document
(Samburu-MTR Track Data Path).

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The divided clocks come from one divider in the spine. Every divided rising
edge is a rising edge of ``clk_smp``. Divider phase 0 is the ``clk_smp``
edge on which both divided clocks rise.

============= =========== =============================== ===================================
Clock         Frequency   Source                          Runs
============= =========== =============================== ===================================
clk_smp       180 MHz     port, north edge                interpolators, TEDs, phase accumulators, sync detectors, loop error path, apply
clk_half      90 MHz      divider                         deskew FIFOs, detector outputs, deskew control, loop filter and common phase
clk_qtr       45 MHz      divider                         solver, register port and register file, servo outputs, offset shadows
clk_bus       100 MHz     port, north edge                the two write-bus stages only
det_w_clk     90 MHz      clk_half forwarded, west edge   timing reference of the west detector port
det_e_clk     90 MHz      clk_half forwarded, east edge   timing reference of the east detector port
srv_clk       45 MHz      clk_qtr forwarded, south edge   timing reference of the servo port
============= =========== =============================== ===================================

The divider is two flip-flops on ``clk_smp``. The first toggles and gives
``clk_half``. The second toggles when the first is low and gives
``clk_qtr``. The ``clk_smp`` branch passes through a mux of the same cell and
a delay matched to the divider's clock-to-output, so the three roots leave the
die centre together. When ``test_mode`` is high, each divided-clock mux
selects the output of that matched delay, so that every clock is ``clk_smp``
in scan shift and the roots stay matched.

The divider, the clock muxes, the forwarded-clock drivers and the simulation
model of the matched delay are specified in section 1 of the spine control
units document.

3.2 Resets
----------

The block has two reset inputs, both active low and asynchronous at the pin.

=========== ============================================= ================================
Reset       Clears                                        Minimum low time
=========== ============================================= ================================
rst_n       all logic on clk_smp, clk_half and clk_qtr    16 clk_smp cycles (89 ns)
bus_rst_n   the two write-bus stages                      3 clk_bus cycles (30 ns)
=========== ============================================= ================================

``rst_n`` drives nothing but a two-stage reset synchronizer on ``clk_smp``,
which it clears at once and which is released on the clock. Assertion of
``rst_n`` clears the domain logic at once through the synchronizer's output.
The divider alone is reset synchronously on ``clk_smp`` into the state in
which both divided clocks are low, so that no divided clock is cut into a
runt pulse. On release the divider leaves reset first. The three domain
resets are then released together on one ``clk_smp`` edge at divider phase 0,
so that no synchronous domain runs while another is still held. This release
edge is the fifth ``clk_smp`` edge after ``rst_n`` rises, or the sixth if the
synchronizer's first stage resolves late, so the domain resets rise 4 to 6
``clk_smp`` cycles after ``rst_n``. The minimum low time covers the
synchronizer, the stop of the divided clocks and one full ``clk_qtr`` cycle
with the clocks stopped, with margin.

``bus_rst_n`` clears the write-bus stages alone, and ``rst_n`` does not touch
them. Each reset reaches its logic through a synchronizer. When ``test_mode``
is high, every internal reset is held inactive.

The release edge by edge, the stop of the divided clocks, the need of the
logic behind each minimum low time and the outcome of each reset alone are
given in section 2 of the spine control units document.

While ``rst_n`` is low or its release is pending, ``det_w_valid``,
``det_e_valid``, ``srv_update`` and ``reg_ack`` are low, every lock flag is
low, and a request on the register port is not accepted. A request that is
still high when the reset ends is served as a new request.

3.3 Modes
---------

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are low.
In ``shift``, both are high, and every clock runs at 25 MHz.

3.4 Clock gating
----------------

Register groups of ``mtr_quad`` that hold for most cycles and already have a
load enable are clocked through the kit's integrated clock gate behind the
wrapper ``clk_gate``, with ``scan_en`` as its test enable. Each gate, its
registers and its enable are listed in the clock gating document
(Samburu-MTR Clock Gating). A gated register loads on the same edge and the
same value as a register with that load enable, so the behaviour at the
ports is unchanged.

4. Track data path
==================

The track data path lives in ``mtr_quad``. Each of its four tracks contains
the units below, in data-flow order, all on ``clk_smp`` unless stated.

=============== ==============================================================
Unit            Function
=============== ==============================================================
input register  8-bit sample captured at the partition pin
farrow          cubic Farrow interpolator over ``NTAPS`` samples (4 to 8, set to 4), window of ``NTAPS`` + 2 samples
ted             slicer and decision-directed timing-error detector
phase_acc       common phase plus track offset, interpolation phase, skip or stuff decision, closed in one cycle
sync_det        sync-mark correlator on slicer decisions, mark position and lock
dropout         envelope detector and track enable
blk_err         timing error accumulated over one data block, frozen at block end
deskew_fifo     pair packing, SRAM write and read, read position in symbols (clk_smp and clk_half)
dsk_read        the partition's common read control, owed reads, output register with skid entry (clk_half)
=============== ==============================================================

The arithmetic and pipeline of every unit are specified in two documents,
listed below. The reference model in ``model/`` implements both bit for bit.

=============================================== ==============================================
Document                                        Content
=============================================== ==============================================
Samburu-MTR Track Data Path                     Farrow, TED, phase accumulator, sync detector, dropout, block error
Samburu-MTR Deskew and Partition Logic          deskew FIFO, partition read control, partition registers, deskew control, stall budget
=============================================== ==============================================

5. Spine
========

The spine contains the units below.

=============== ================== ================================================
Unit            Clock              Function
=============== ================== ================================================
clk_ctrl        clk_smp            divider, test muxes, matched path, forwarded-clock drivers
rst_ctrl        all                reset synchronizers and aligned release
vloop           clk_smp, clk_half  loop error sum, scaling by the active count, PI filter, common phase
solver          clk_qtr            block-error capture, least-squares fit, 16 offsets, apply request
dsk_ctrl        clk_half           mark collection, common read start, common cadence
apply           clk_smp            one-cycle apply strobe at divider phase 0
regs            clk_qtr            register port, register file, status
srv_out         clk_qtr            skew estimates and lock flags to the south edge
wbus_pipe       clk_bus            two 146-bit stages
=============== ================== ================================================

The units are specified in the documents below.

=============================================== ==============================================
Document                                        Content
=============================================== ==============================================
Samburu-MTR Velocity Loop                       error path, PI filter, common phase, lock, loop latency
Samburu-MTR Skew Solver and Apply               capture, fit, offsets, apply strobe, solve latency
Samburu-MTR Deskew and Partition Logic          deskew control (section 4)
Samburu-MTR Spine Control Units                 clock and reset control, register port, servo outputs, write bus
=============================================== ==============================================

6. Latency budgets
==================

The two loop bounds of the architecture are met as listed below. Each count is
derived stage by stage from the RTL in the document named.

=================================== ========== ========== ============================================
Path                                Bound      RTL        Derivation
=================================== ========== ========== ============================================
interpolator output to common phase 22 clk_smp 17 clk_smp Samburu-MTR Velocity Loop, section 4
block's last sample to new offsets  30 clk_qtr 25 clk_qtr Samburu-MTR Skew Solver and Apply, section 5
phase accumulator and skip or stuff 1 clk_smp  1 clk_smp  Samburu-MTR Track Data Path, section 4
=================================== ========== ========== ============================================

7. Floorplan and clocking
=========================

The floorplan, pin placement, power grid, clock tree and scan structure of
both levels, with the derivation of the partition core, the die outline and
the clock budgets, are given in the implementation document (Samburu-MTR
Implementation).
