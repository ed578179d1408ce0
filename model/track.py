#!/usr/bin/env python3
# ============================================================================
# track.py
# Bit-exact clock-cycle model of one track
# ============================================================================
"""Each class holds the registers of one RTL unit.  step() takes the inputs
of one clk_smp cycle, returns the register outputs seen during that cycle and
then performs the clock edge."""

import numpy as np

import farrow_coefs as fc

MARK = 0x1ACFFC1D
MIN_BLK_LEN = 512
LOCK_EXTRA = 1024


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def block_length(cfg_blk_len):
    return cfg_blk_len if cfg_blk_len >= MIN_BLK_LEN else MIN_BLK_LEN


# ----------------------------------------------------------------------------
# phase_acc
# ----------------------------------------------------------------------------
class PhaseAcc:
    PHASE_BITS = 14
    ONE = 1 << 12

    def __init__(self):
        self.mu = 0
        self.win = 0
        self.emit = 0
        self.theta = 0
        self.offset = 0
        self.offset_step = 0
        self.pending = 0
        self.skip = 0
        self.stuff_ovf = 0

    def outputs(self):
        return {"mu": self.mu, "win": self.win, "emit": self.emit, "skip": self.skip,
                "stuff_ovf": self.stuff_ovf}

    def step(self, loop_phase, off_value, off_apply, recentre):
        out = self.outputs()
        bits = self.PHASE_BITS
        # no common step in the cycle after a skip
        common = wrap(loop_phase, bits) - self.theta if self.emit else 0
        x = signed(self.mu + common + self.offset_step, bits)

        win = self.win
        emit = 1
        skip = 0
        overflow = 0
        if x >= self.ONE:
            mu = x - self.ONE
            if win > 0:
                win -= 1
            else:
                emit = 0
        elif x < 0:
            mu = x + self.ONE
            if win < 2:
                win += 1
            else:
                overflow = 1
        else:
            mu = x
            # a recentre drops the whole slack at once
            if self.pending and win > 0:
                skip = win
                win = 0

        self.pending = int((self.pending or recentre) and win != 0)
        self.mu = mu
        self.win = win
        self.emit = emit
        self.skip = skip
        self.stuff_ovf = overflow
        self.theta = wrap(loop_phase, bits)
        # the step register holds the strobe's step for one cycle
        self.offset_step = signed(wrap(off_value, bits) - self.offset, bits) if off_apply else 0
        if off_apply:
            self.offset = wrap(off_value, bits)
        return out


# ----------------------------------------------------------------------------
# farrow
# ----------------------------------------------------------------------------
class Farrow:
    def __init__(self, ntaps=6):
        self.ntaps = ntaps
        self.centre = fc.centre(ntaps)
        _, self.c1, self.c2, self.c3 = fc.branches(ntaps)
        self.w = fc.widths(ntaps)
        self.frac = fc.HORNER_FRAC
        self.shift = fc.COEF_FRAC - fc.HORNER_FRAC
        self.mu_bits = fc.MU_BITS
        self.line = [0] * (ntaps + 2)
        self.window = {"taps": [0] * ntaps, "mu": 0, "valid": 0}
        self.sums = {"v1": 0, "v2": 0, "v3": 0, "c": 0, "mu": 0, "valid": 0}
        self.branch = {"a1": 0, "a2": 0, "a3": 0, "c": 0, "mu": 0, "valid": 0}
        self.m2 = {"t": 0, "a1": 0, "c": 0, "mu": 0, "valid": 0}
        self.h2 = {"h": 0, "a1": 0, "c": 0, "mu": 0, "valid": 0}
        self.m1 = {"t": 0, "c": 0, "mu": 0, "valid": 0}
        self.h1 = {"h": 0, "c": 0, "mu": 0, "valid": 0}
        self.m0 = {"t": 0, "valid": 0}
        self.h0 = {"h": 0, "valid": 0}
        self.y = 0
        self.valid = 0
        # skip count of every stage, beside valid
        self.skips = [0] * 10

    def outputs(self):
        return {"y": self.y, "valid": self.valid, "skip": self.skips[-1]}

    def step(self, sample, mu, win, emit, skip=0):
        out = self.outputs()
        n = self.ntaps
        w = self.w
        frac = self.frac
        bits = self.mu_bits

        y = saturate(self.h0["h"], 8)
        valid = self.h0["valid"]

        # sums and products in carry-save form are modelled by their value
        h0 = {"h": signed(self.m0["t"] >> (bits + frac), w["H0"]), "valid": self.m0["valid"]}

        v0 = (self.h1["c"] << frac) + (1 << (frac - 1)) + 1
        m0 = {"t": self.h1["h"] * self.h1["mu"] + (v0 << bits), "valid": self.h1["valid"]}

        h1 = {"h": signed(self.m1["t"] >> bits, w["H1"]),
              "c": self.m1["c"], "mu": self.m1["mu"], "valid": self.m1["valid"]}

        m1 = {"t": self.h2["h"] * self.h2["mu"] + (self.h2["a1"] << bits),
              "c": self.h2["c"], "mu": self.h2["mu"], "valid": self.h2["valid"]}

        h2 = {"h": signed(self.m2["t"] >> bits, w["H2"]), "a1": self.m2["a1"],
              "c": self.m2["c"], "mu": self.m2["mu"], "valid": self.m2["valid"]}

        b = self.branch
        m2 = {"t": b["a3"] * b["mu"] + (b["a2"] << bits), "a1": b["a1"],
              "c": b["c"], "mu": b["mu"], "valid": b["valid"]}

        q = self.sums
        branch = {"a1": signed(q["v1"], w["V1"]) >> self.shift,
                  "a2": signed(q["v2"], w["V2"]) >> self.shift,
                  "a3": signed(q["v3"], w["V3"]) >> self.shift,
                  "c": q["c"], "mu": q["mu"], "valid": q["valid"]}

        taps = self.window["taps"]
        sums = {"v1": sum(self.c1[m] * taps[m] for m in range(n)),
                "v2": sum(self.c2[m] * taps[m] for m in range(n)),
                "v3": sum(self.c3[m] * taps[m] for m in range(n)),
                "c": taps[self.centre], "mu": self.window["mu"], "valid": self.window["valid"]}

        window = {"taps": [self.line[win + n - 1 - m] for m in range(n)],
                  "mu": mu >> (12 - bits), "valid": emit}

        self.line = [signed(sample, 8)] + self.line[:-1]
        self.window = window
        self.sums = sums
        self.branch = branch
        self.m2 = m2
        self.h2 = h2
        self.m1 = m1
        self.h1 = h1
        self.m0 = m0
        self.h0 = h0
        self.y = y
        self.valid = valid
        self.skips = [skip] + self.skips[:-1]
        return out


# ----------------------------------------------------------------------------
# Interpolator quality on the read signal
# ----------------------------------------------------------------------------
# The read signal of section 2.4 of the block specification: a binary
# full-response raised-cosine signal, every run at least two symbols long.
ROLL_OFFS = (0.10, 0.25)
RATES = (0.90, 0.95, 1.00)
AMPLITUDES = (32, 64)
REACH = 32
ARITHMETIC = {}


def raised_cosine(x, roll_off):
    x = np.asarray(x, dtype=float)
    denominator = 1.0 - (2.0 * roll_off * x) ** 2
    singular = np.abs(denominator) < 1e-9
    shaped = np.sinc(x) * np.cos(np.pi * roll_off * x) / np.where(singular, 1.0, denominator)
    return np.where(singular, np.sinc(x) * np.pi / 4.0, shaped)


def interpolate(ntaps, taps, phase):
    """Bit-exact interpolants of the Farrow arithmetic for a batch of windows
    (taps, oldest first) at the 10-bit phases M."""
    if ntaps not in ARITHMETIC:
        ARITHMETIC[ntaps] = (fc.branches(ntaps), fc.widths(ntaps))
    (_, c1, c2, c3), w = ARITHMETIC[ntaps]
    shift = fc.COEF_FRAC - fc.HORNER_FRAC
    frac = fc.HORNER_FRAC
    bits = fc.MU_BITS
    taps = np.asarray(taps, dtype=np.int64)
    phase = np.asarray(phase, dtype=np.int64)

    def signed_array(value, width):
        value = value & ((1 << width) - 1)
        return np.where(value >> (width - 1), value - (1 << width), value)

    a1 = signed_array(taps @ np.array(c1, dtype=np.int64), w["V1"]) >> shift
    a2 = signed_array(taps @ np.array(c2, dtype=np.int64), w["V2"]) >> shift
    a3 = signed_array(taps @ np.array(c3, dtype=np.int64), w["V3"]) >> shift
    h2 = signed_array((a3 * phase + (a2 << bits)) >> bits, w["H2"])
    h1 = signed_array((h2 * phase + (a1 << bits)) >> bits, w["H1"])
    v0 = (taps[:, fc.centre(ntaps)] << frac) + (1 << (frac - 1)) + 1
    h0 = signed_array((h1 * phase + (v0 << bits)) >> (bits + frac), w["H0"])
    return np.clip(h0, -128, 127)


def symbol_pulses(ntaps, rate, roll_off, phase):
    """Pulse of the symbol at distance d (rows, -REACH to REACH) seen at every
    tap (columns) when the interpolant falls on a symbol centre at phase M."""
    offsets = (np.arange(ntaps) - fc.centre(ntaps) - phase / (1 << fc.MU_BITS)) * rate
    distance = np.arange(-REACH, REACH + 1)
    return raised_cosine(distance[:, None] + offsets[None, :], roll_off)


def worst_patterns(responses):
    """Symbols, indexed by distance -REACH to REACH, that give the smallest
    interpolant for a +1 at distance 0, among sequences whose runs are at
    least two long, for every row of responses.  State: symbol and whether
    its run is already two long."""
    count, size = responses.shape
    rows = np.arange(count)
    # a short run follows a long run of the other symbol
    sources = {0: [3], 1: [0, 1], 2: [1], 3: [2, 3]}
    cost = np.zeros((count, 4))
    back = np.zeros((size, count, 4), dtype=int)
    for i in range(size):
        new = np.full((count, 4), np.inf)
        for state in range(4):
            symbol = 1 if state >> 1 else -1
            if i == REACH and symbol < 0:
                continue
            if i == 0:
                new[:, state] = responses[:, i] * symbol
                continue
            choice = np.array(sources[state])[np.argmin(cost[:, sources[state]], axis=1)]
            new[:, state] = cost[rows, choice] + responses[:, i] * symbol
            back[i, :, state] = choice
        cost = new
    state = np.argmin(cost, axis=1)
    symbols = np.zeros((count, size), dtype=int)
    for i in range(size - 1, -1, -1):
        symbols[:, i] = np.where(state >> 1, 1, -1)
        state = back[i, rows, state]
    return symbols


def run_limited_symbols(rng, count):
    """Maximum-entropy binary data with every run at least two symbols long."""
    lengths = 1 + rng.geometric(1.0 - 2.0 / (1.0 + 5 ** 0.5), size=count)
    first = 1 if rng.random() < 0.5 else -1
    signs = first * (1 - 2 * (np.arange(count) % 2))
    return np.repeat(signs, lengths)[:count]


def interpolator_quality(ntaps, rate, phases=64, symbols=2000, seed=1):
    """Worst eye opening and rms error of the interpolants at the symbol
    centres, as fractions of the amplitude, over the phase range, the roll-off
    range and the amplitude range.  The eye takes the worst run-limited
    pattern of each phase through the bit-exact arithmetic, and the rms error
    takes random run-limited data."""
    rng = np.random.default_rng(seed)
    steps = (np.arange(phases) << fc.MU_BITS) // phases + (1 << fc.MU_BITS) // (2 * phases)
    branches = fc.branches(ntaps)
    interpolate(ntaps, np.zeros((1, ntaps)), [0])
    eye = np.inf
    squares = []
    for roll_off in ROLL_OFFS:
        pulses = [symbol_pulses(ntaps, rate, roll_off, phase) for phase in steps]
        responses = []
        for phase, pulse in zip(steps, pulses):
            mu = phase / (1 << fc.MU_BITS)
            weights = sum(np.array(branch) * mu ** power for power, branch in enumerate(branches))
            responses.append(pulse[::-1] @ weights)
        patterns = worst_patterns(np.array(responses))[:, ::-1]
        for amplitude in AMPLITUDES:
            data = run_limited_symbols(rng, symbols + 2 * REACH)
            for phase, pulse, pattern in zip(steps, pulses, patterns):
                for sign in (1, -1):
                    level = sign * (pattern @ pulse) * amplitude
                    taps = np.clip(np.floor(level + 0.5), -128, 127)[None, :]
                    eye = min(eye, sign * interpolate(ntaps, taps, [phase])[0] / amplitude)
                windows = np.stack([np.convolve(data, pulse[:, m], mode="valid")
                                    for m in range(ntaps)], axis=1) * amplitude
                taps = np.clip(np.floor(windows + 0.5), -128, 127)
                y = interpolate(ntaps, taps, np.full(len(taps), phase))
                squares.append(((y - amplitude * data[REACH:REACH + len(y)]) / amplitude) ** 2)
    return float(eye), float(np.sqrt(np.mean(np.concatenate(squares))))


# ----------------------------------------------------------------------------
# ted
# ----------------------------------------------------------------------------
class Ted:
    def __init__(self):
        self.y = 0
        self.decision = 0
        self.valid = 0
        self.last_y = 0
        self.last_decision = 0
        self.term_now = 0
        self.term_last = 0
        self.term_valid = 0
        self.err = 0

    def outputs(self):
        return {"err": self.err}

    def step(self, y, valid, active):
        out = self.outputs()
        err = self.term_now - self.term_last if (self.term_valid and active) else 0
        term_now = self.y if self.last_decision else -self.y
        term_last = self.last_y if self.decision else -self.last_y
        term_valid = self.valid
        if self.valid:
            self.last_y = self.y
            self.last_decision = self.decision
        self.y = y
        self.decision = int(y >= 0)
        self.valid = valid
        self.term_now = term_now
        self.term_last = term_last
        self.term_valid = term_valid
        self.err = err
        return out


# ----------------------------------------------------------------------------
# sync_det
# ----------------------------------------------------------------------------
class SyncDet:
    def __init__(self):
        self.shift = 0
        self.shift_new = 0
        self.counts = [0, 0, 0, 0]
        self.counts_new = 0
        self.stage_y = 0
        self.stage_valid = 0
        self.sym_data = 0
        self.sym_valid = 0
        self.sym_first = 0
        self.sym_data_tag = 0
        self.sym_last = 0
        self.pending = 0
        self.search = 1
        self.in_block = 0
        self.remaining = 0
        self.lock = 0
        self.since = 0

    def outputs(self):
        return {"sym_data": self.sym_data, "sym_valid": self.sym_valid,
                "sym_first": self.sym_first, "data_tag": self.sym_data_tag,
                "last_tag": self.sym_last, "lock": self.lock}

    def step(self, y, valid, sync_tol, blk_len):
        out = self.outputs()
        length = block_length(blk_len)

        distance = sum(self.counts)
        match = int(self.counts_new and self.search and distance <= sync_tol)
        take = self.stage_valid
        start = int(match or self.pending)

        first = int(take and start)
        data_tag = 0
        last_tag = 0
        in_block = self.in_block
        remaining = self.remaining
        search = int(self.search and not match)
        if take and start:
            data_tag = 1
            in_block = 1
            remaining = length - 1
        elif take and self.in_block:
            data_tag = 1
            remaining = self.remaining - 1
            if self.remaining == 1:
                last_tag = 1
                in_block = 0
                search = 1

        lock = self.lock
        since = self.since
        if match:
            lock = 1
            since = 0
        elif take and self.lock:
            since = self.since + 1
            if since == length + LOCK_EXTRA:
                lock = 0

        difference = self.shift ^ MARK
        counts = [bin((difference >> (8 * g)) & 0xFF).count("1") for g in range(4)]

        self.counts = counts
        self.counts_new = self.shift_new
        if valid:
            self.shift = ((self.shift << 1) | int(y >= 0)) & 0xFFFFFFFF
        self.shift_new = valid
        self.sym_data = self.stage_y
        self.sym_valid = take
        self.sym_first = first
        self.sym_data_tag = data_tag
        self.sym_last = last_tag
        self.stage_y = y
        self.stage_valid = valid
        self.pending = int(start and not take)
        self.search = search
        self.in_block = in_block
        self.remaining = remaining
        self.lock = lock
        self.since = since
        return out


# ----------------------------------------------------------------------------
# dropout
# ----------------------------------------------------------------------------
class Dropout:
    def __init__(self):
        self.env = 0
        self.drop = 1

    def outputs(self):
        return {"drop": self.drop}

    def step(self, y, valid, enable, drop_thr):
        out = self.outputs()
        self.drop = int((self.env >> 4) < drop_thr or not enable)
        if valid:
            self.env = self.env + (((abs(y) << 4) - self.env) >> 4)
        return out


# ----------------------------------------------------------------------------
# blk_err
# ----------------------------------------------------------------------------
class BlkErr:
    ACC_BITS = 21
    SHIFT = 6

    def __init__(self):
        self.data_tag = 0
        self.last_tag = 0
        self.acc = 0
        self.seen_drop = 0
        self.hold = 0
        self.drop_hold = 0
        self.end = 0

    def outputs(self):
        return {"blk_end": self.end, "blk_err_hold": self.hold, "blk_drop_hold": self.drop_hold}

    def step(self, err, drop, data_tag, last_tag):
        out = self.outputs()
        total = self.acc + err if self.data_tag else self.acc
        self.end = self.last_tag
        if self.last_tag:
            self.hold = total >> self.SHIFT
            self.drop_hold = int(self.seen_drop or drop)
            self.acc = 0
            self.seen_drop = 0
        else:
            self.acc = total
            self.seen_drop = int(self.seen_drop or drop)
        self.data_tag = data_tag
        self.last_tag = last_tag
        return out


# ----------------------------------------------------------------------------
# mtr_track
# ----------------------------------------------------------------------------
class Track:
    def __init__(self, ntaps=6):
        self.phase = PhaseAcc()
        self.farrow = Farrow(ntaps)
        self.ted = Ted()
        self.sync = SyncDet()
        self.dropout = Dropout()
        self.blk = BlkErr()
        # skip count beside sym_data
        self.skips = [0, 0]

    def step(self, sample, loop_phase, off_value, off_apply, enable, drop_thr, sync_tol, blk_len):
        ph = self.phase.outputs()
        fa = self.farrow.outputs()
        dr = self.dropout.outputs()
        sy = self.sync.outputs()
        te = self.ted.outputs()
        bl = self.blk.outputs()
        out = {
            "sym_data": wrap(sy["sym_data"], 8),
            "sym_valid": sy["sym_valid"],
            "sym_first": sy["sym_first"],
            "sym_skip": self.skips[-1],
            "err": wrap(te["err"], 10),
            "active": 1 - dr["drop"],
            "blk_end": bl["blk_end"],
            "blk_err_hold": wrap(bl["blk_err_hold"], 16),
            "blk_drop_hold": bl["blk_drop_hold"],
            "lock": sy["lock"],
            "drop": dr["drop"],
            "stuff_ovf": ph["stuff_ovf"],
        }
        self.phase.step(loop_phase, off_value, off_apply, sy["last_tag"])
        self.farrow.step(sample, ph["mu"], ph["win"], ph["emit"], ph["skip"])
        self.skips = [fa["skip"]] + self.skips[:-1]
        self.ted.step(fa["y"], fa["valid"], 1 - dr["drop"])
        self.sync.step(fa["y"], fa["valid"], sync_tol, blk_len)
        self.dropout.step(fa["y"], fa["valid"], enable, drop_thr)
        self.blk.step(te["err"], dr["drop"], sy["data_tag"], sy["last_tag"])
        return out


if __name__ == "__main__":
    for count in fc.NTAPS_RANGE:
        for rate in RATES:
            eye, error = interpolator_quality(count, rate)
            print(f"NTAPS {count} rate {rate:.2f}: eye {100 * eye:5.1f} %, rms error {100 * error:5.1f} %")
