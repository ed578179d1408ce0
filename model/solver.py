# ============================================================================
# solver.py
# Bit-exact model of the skew-model solver
# ============================================================================

TRACKS = 16
ROUND_TIMEOUT = 128
CLAMP_LIMIT = 0x0BFF
QUOTIENT_LIMIT = 0x7FFF

# A positive block error asks for a later phase
CORRECTION_SIGN = 1

# Correction per solve, in eighths of the fitted error
GAIN_EIGHTHS = 5

# Detector gain on run-limited data, counts per sample at an amplitude of 48
DETECTOR_GAIN = 67

# Reciprocal table of BLK_LEN over the six bits below its leading one
SCALE_BITS = 9
BLK_LEN_MIN = 512

# clk_qtr edges from the edge that closes the round
TOO_FEW_EDGE = 2
GROUP_EDGE = 13
REQUEST_EDGE = 17


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def divide(numerator, denominator):
    """Rounded quotient, saturated to +-0x7FFF, as solver_div produces it."""
    negative = numerator < 0
    magnitude = (-numerator if negative else numerator) + (denominator >> 1)
    if magnitude >= denominator << 15:
        quotient = QUOTIENT_LIMIT
    else:
        quotient = magnitude // denominator
    return -quotient if negative else quotient


def reciprocal(blk_len):
    """Scale entry and exponent for a BLK_LEN, as solver registers them.

    The block error is (sum of e) >> 6 over blk_len symbols and the offset
    counts 4096 per sample, so one count of block error is
    2^18 / (DETECTOR_GAIN * blk_len) of offset.  The entry is that factor
    times the gain, at 2^SCALE_BITS, for the bottom of the six-bit bucket."""
    if blk_len < BLK_LEN_MIN:
        blk_len = BLK_LEN_MIN
    exponent = 2 if blk_len >> 11 & 1 else 1 if blk_len >> 10 & 1 else 0
    mantissa = blk_len >> (3 + exponent) & 63
    entry = (GAIN_EIGHTHS * (1 << (SCALE_BITS + 13)) // (DETECTOR_GAIN * (64 + mantissa)) + 1) >> 1
    return entry, exponent


def scale(quotient, blk_len):
    """Quotient in block-error counts to a correction in offset units."""
    entry, exponent = reciprocal(blk_len)
    shift = SCALE_BITS + exponent
    magnitude = (abs(quotient) * entry + (1 << (shift - 1))) >> shift
    magnitude = min(magnitude, QUOTIENT_LIMIT)
    return -magnitude if quotient < 0 else magnitude


def sums(errors, mask):
    n = sx = sxx = sy = sxy = 0
    for t in range(TRACKS):
        if mask >> t & 1:
            n += 1
            sx += t
            sxx += t * t
            sy += errors[t]
            sxy += t * errors[t]
    return n, sx, sxx, sy, sxy


def fit(errors, mask, slope_thr, blk_len):
    """Returns (too_few, held, correction intercept, correction slope)."""
    n, sx, sxx, sy, sxy = sums(errors, mask)
    if n < 2:
        return True, False, 0, 0
    d = n * sxx - sx * sx
    held = d < slope_thr
    if held:
        return False, True, 0, 0
    # the line pivots about the fitted tracks' mean position, -b * sx / n
    intercept = scale(divide(sx * sx * sy - n * sx * sxy, n * d), blk_len)
    slope = scale(divide(n * sxy - sx * sy, d), blk_len)
    return False, held, CORRECTION_SIGN * intercept, CORRECTION_SIGN * slope


def track_steps(intercept, slope, off_clamp):
    limit = min(off_clamp, CLAMP_LIMIT)
    return [clamp(intercept + slope * t, -limit, limit) for t in range(TRACKS)]


class Fit:
    """Solve-level state, one call per captured block."""

    def __init__(self):
        self.offsets = [0] * TRACKS
        self.fit_offset = 0
        self.fit_slope = 0
        self.solve_count = 0
        self.slope_held = 0
        self.too_few = 0

    def solve(self, errors, include, slope_thr, off_clamp, blk_len):
        mask = sum(1 << t for t in range(TRACKS) if include[t])
        too_few, held, intercept, slope = fit([signed(e, 16) for e in errors], mask, slope_thr, blk_len)
        self.too_few = int(too_few)
        if too_few:
            return None
        steps = track_steps(intercept, slope, off_clamp)
        self.offsets = [(self.offsets[t] + steps[t]) & 0xFFFF for t in range(TRACKS)]
        self.fit_offset = (self.fit_offset + intercept) & 0xFFFF
        self.fit_slope = (self.fit_slope + slope) & 0xFFFF
        self.slope_held = int(held)
        self.solve_count = (self.solve_count + 1) & 0xFF
        return list(self.offsets)


class Solver:
    """Cycle model on clk_qtr.  One call of edge() is one clk_qtr edge.

    Inputs are the values present before the edge, outputs are the
    register values after it.
    """

    def __init__(self):
        self.state = Fit()
        self.done_last = 0
        self.seen = 0
        self.timer = 0
        self.count = 0
        self.capture = 0
        self.include = 0
        self.blk_len = 0
        self.apply_req = 0
        self.ack_last = 0
        self.srv_update = 0
        self.off_data = [0] * TRACKS
        self.fit_offset = 0
        self.fit_slope = 0
        self.solve_count = 0
        self.slope_held = 0
        self.too_few = 0

    def edge(self, blk_err, blk_drop, blk_done, trk_lock, track_en, solver_en, slope_thr, off_clamp, blk_len,
             apply_ack):
        toggle = (blk_done ^ self.done_last) & track_en
        seen_all = self.seen | toggle
        expected = track_en & trk_lock
        round_open = self.seen != 0
        all_in = seen_all != 0 and (expected & ~seen_all) == 0
        timeout = round_open and self.timer == ROUND_TIMEOUT - 1
        busy = self.count != 0
        close = solver_en and not busy and (all_in or timeout)

        update = self.count == REQUEST_EDGE + 1 and (apply_ack ^ self.ack_last)
        self.srv_update = int(update)
        self.ack_last = apply_ack
        self.done_last = blk_done

        if update:
            self.fit_offset = self.state.fit_offset
            self.fit_slope = self.state.fit_slope
            self.slope_held = self.state.slope_held
            self.solve_count = self.state.solve_count
            self.count = 0
        elif self.count == TOO_FEW_EDGE:
            self.too_few = self.pending_too_few
            self.count = 0 if self.pending_too_few else self.count + 1
        elif GROUP_EDGE <= self.count < GROUP_EDGE + 4:
            group = self.count - GROUP_EDGE
            for t in range(4 * group, 4 * group + 4):
                self.off_data[t] = self.pending_offsets[t]
            self.count += 1
        elif self.count == REQUEST_EDGE:
            self.apply_req ^= 1
            self.count += 1
        elif 0 < self.count < REQUEST_EDGE:
            self.count += 1

        # errors are taken one edge after the close
        if self.capture:
            errors = [blk_err >> (16 * t) & 0xFFFF for t in range(TRACKS)]
            errors = [e if self.include >> t & 1 else 0 for t, e in enumerate(errors)]
            result = self.state.solve(errors, [self.include >> t & 1 for t in range(TRACKS)], slope_thr, off_clamp,
                                      self.blk_len)
            self.pending_too_few = self.state.too_few
            self.pending_offsets = result
        self.capture = int(close)

        if not solver_en:
            self.seen = 0
            self.timer = 0
        elif close:
            self.include = seen_all & track_en & ~blk_drop
            self.blk_len = blk_len
            self.seen = 0
            self.timer = 0
            self.count = 1
        else:
            self.seen = seen_all
            if not round_open:
                self.timer = 0
            elif self.timer < ROUND_TIMEOUT - 1:
                self.timer += 1

    @property
    def off_word(self):
        return sum((self.off_data[t] & 0xFFFF) << (16 * t) for t in range(TRACKS))
