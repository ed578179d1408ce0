#!/usr/bin/env python3
# ============================================================================
# track.py
# Bit-exact clock-cycle model of one track
# ============================================================================
"""Each class holds the registers of one RTL unit.  step() takes the inputs
of one clk_smp cycle, returns the register outputs seen during that cycle and
then performs the clock edge."""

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
        self.stuff_ovf = 0

    def outputs(self):
        return {"mu": self.mu, "win": self.win, "emit": self.emit, "stuff_ovf": self.stuff_ovf}

    def step(self, loop_phase, off_value, off_apply, recentre):
        out = self.outputs()
        bits = self.PHASE_BITS
        # no common step in the cycle after a skip
        common = wrap(loop_phase, bits) - self.theta if self.emit else 0
        step = self.offset_step if off_apply else 0
        x = signed(self.mu + common + step, bits)

        win = self.win
        emit = 1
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
            if self.pending and win > 0:
                win -= 1

        self.pending = int((self.pending or recentre) and win != 0)
        self.mu = mu
        self.win = win
        self.emit = emit
        self.stuff_ovf = overflow
        self.theta = wrap(loop_phase, bits)
        self.offset_step = signed(wrap(off_value, bits) - self.offset, bits)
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

    def outputs(self):
        return {"y": self.y, "valid": self.valid}

    def step(self, sample, mu, win, emit):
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
        return out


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
        self.farrow.step(sample, ph["mu"], ph["win"], ph["emit"])
        self.ted.step(fa["y"], fa["valid"], 1 - dr["drop"])
        self.sync.step(fa["y"], fa["valid"], sync_tol, blk_len)
        self.dropout.step(fa["y"], fa["valid"], enable, drop_thr)
        self.blk.step(te["err"], dr["drop"], sy["data_tag"], sy["last_tag"])
        return out
