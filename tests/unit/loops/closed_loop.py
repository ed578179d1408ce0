#!/usr/bin/env python3
# ============================================================================
# closed_loop.py
# Closed velocity loop and solver against a simple channel
# ============================================================================
"""Runs model/loop.py and model/solver.py in a closed loop.

The tracks are a stand-in: ideal interpolation of a raised-cosine channel,
the phase accumulator rules of the track data path, a Mueller-Mueller
detector and the partition's pipeline depths.  Prints the lock time and the
residual timing error per case and exits non-zero when a case fails.
"""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import loop  # noqa: E402
import solver  # noqa: E402

TRACKS = 16
AMPLITUDE = 80.0
ROLLOFF = 0.5
SPAN = 5

# Pipeline depths in clk_smp cycles
PIN_DELAY = 1
FARROW_DELAY = 10
ERROR_DELAY = 5


def raised_cosine(x):
    x = np.asarray(x, dtype=float)
    out = np.sinc(x) * np.cos(math.pi * ROLLOFF * x)
    denominator = 1.0 - (2.0 * ROLLOFF * x) ** 2
    singular = np.abs(denominator) < 1e-9
    out = np.where(singular, math.pi / 4 * np.sinc(1 / (2 * ROLLOFF)), out / np.where(singular, 1, denominator))
    return out


class Channel:
    """Per-track symbols, delay in samples and symbol period."""

    def __init__(self, rng, skew, symbols):
        self.data = rng.choice([-1.0, 1.0], size=(TRACKS, symbols))
        self.skew = np.asarray(skew, dtype=float)

    def value(self, position):
        # position in symbols, per track
        centre = np.floor(position).astype(int)
        total = np.zeros(TRACKS)
        for k in range(-SPAN, SPAN + 1):
            index = np.clip(centre + k, 0, self.data.shape[1] - 1)
            symbol = self.data[np.arange(TRACKS), index]
            total += symbol * raised_cosine(position - (centre + k))
        return np.clip(np.round(AMPLITUDE * total), -128, 127)


class Tracks:
    """Phase accumulator, interpolation, TED and error pipeline."""

    def __init__(self):
        self.mu = np.zeros(TRACKS, dtype=int)
        self.win = np.zeros(TRACKS, dtype=int)
        self.theta = 0
        self.offset = np.zeros(TRACKS, dtype=int)
        self.previous_y = np.zeros(TRACKS)
        self.previous_a = np.ones(TRACKS)
        self.emitted = np.zeros(TRACKS, dtype=bool)
        self.emits = 0
        self.skips = 0
        self.stuff_overflow = 0

    def step(self, cycle, loop_phase, offset_new, apply):
        delta_offset = np.zeros(TRACKS, dtype=int)
        if apply:
            delta_offset = offset_new - self.offset
            self.offset = offset_new.copy()
        # no common step in the cycle after a skip
        common = np.where(self.emitted, loop_phase - self.theta, 0)
        d = (common + delta_offset) & 0xFFFF
        d = np.where(d >= 0x8000, d - 0x10000, d)
        self.theta = loop_phase
        x = self.mu + d
        emit = np.ones(TRACKS, dtype=bool)
        forward = x >= 4096
        backward = x < 0
        recover = forward & (self.win > 0)
        skip = forward & (self.win == 0)
        self.win = np.where(recover, self.win - 1, self.win)
        emit &= ~skip
        stuff = backward & (self.win < 2)
        self.stuff_overflow += int(np.sum(backward & (self.win == 2)))
        self.win = np.where(stuff, self.win + 1, self.win)
        self.mu = np.where(forward, x - 4096, np.where(backward, x + 4096, x))
        self.emitted = emit
        self.skips += int(np.sum(skip))
        self.emits += int(np.sum(emit))
        time = cycle + self.mu / 4096.0 - self.win
        return time, emit

    def detect(self, y, emit):
        a = np.where(y >= 0, 1.0, -1.0)
        error = y * self.previous_a - self.previous_y * a
        error = np.clip(error, -512, 511).astype(int)
        error = np.where(emit, error, 0)
        self.previous_y = np.where(emit, y, self.previous_y)
        self.previous_a = np.where(emit, a, self.previous_a)
        return error


def run(rate, skew, cycles, active=None, kp=0x40, ki=0x08, solve_every=0, seed=1, ramp=None):
    rng = np.random.default_rng(seed)
    channel = Channel(rng, skew, int(cycles * 1.2) + 64)
    tracks = Tracks()
    velocity = loop.VLoop()
    active = np.ones(TRACKS, dtype=bool) if active is None else np.asarray(active, dtype=bool)
    act_mask = [int(sum(1 << k for k in range(4) if active[4 * p + k])) for p in range(4)]
    act_word = sum(act_mask[p] << (4 * p) for p in range(4))

    pin_phase = [0] * PIN_DELAY
    farrow_line = [(np.zeros(TRACKS), np.zeros(TRACKS, dtype=bool))] * FARROW_DELAY
    error_line = [np.zeros(TRACKS, dtype=int)] * ERROR_DELAY
    block_sum = np.zeros(TRACKS, dtype=int)
    block_symbols = 0
    offsets = np.zeros(TRACKS, dtype=int)
    fit = solver.Fit()
    trace = []
    residual = []
    symbol_phase = 0.0
    for cycle in range(cycles):
        speed = rate if ramp is None else ramp(cycle)
        time, emit = tracks.step(cycle, pin_phase[0], offsets, False)
        position = symbol_phase + (time - cycle - channel.skew) * speed
        symbol_phase += speed
        y = channel.value(position)
        farrow_line.append((y, emit))
        y_out, emit_out = farrow_line.pop(0)
        error = tracks.detect(y_out, emit_out)
        error = np.where(active, error, 0)
        error_line.append(error)
        error_out = error_line.pop(0)

        sums = [int(np.sum(error_out[4 * p:4 * p + 4])) for p in range(4)]
        velocity.edge(sums, act_word, kp=kp, ki=ki)
        pin_phase.append(velocity.phase[0])
        pin_phase.pop(0)

        # timing error of the emitted interpolant against the symbol grid
        deviation = (position - np.round(position)) / speed
        residual.append(np.where(emit & active, deviation, np.nan))

        if solve_every:
            block_sum += error_out
            block_symbols += 1
            if block_symbols == solve_every:
                blk = [loop.signed(v >> 6, 16) for v in block_sum]
                result = fit.solve(blk, [int(a) for a in active], 0xA0, 0x0800)
                block_sum[:] = 0
                block_symbols = 0
                if result is not None:
                    tracks.step(cycle, pin_phase[0], np.array(result, dtype=int), True)
                    tracks.theta = pin_phase[0]
        trace.append((velocity.lock, velocity.freq))
    return trace, np.array(residual), tracks, fit


def ramp_down(cycle):
    # 0.1 of the sample rate over 10,000 cycles, after the first lock
    return 1.0 - 0.1 * min(max(cycle - 1500, 0) / 10000.0, 1.0)


def lock_cycle(trace):
    for cycle, (lock, _) in enumerate(trace):
        if lock:
            return cycle
    return None


def main():
    failures = 0
    print("%-28s %10s %8s %10s %12s %10s" % ("case", "lock", "at end", "freq", "rms (smp)", "stuff ovf"))
    cases = [
        ("rate 1.00", dict(rate=1.0, skew=np.zeros(TRACKS), cycles=3000), 600),
        ("rate 0.99", dict(rate=0.99, skew=np.zeros(TRACKS), cycles=3000), 900),
        ("ramp 1.00 to 0.90", dict(rate=1.0, skew=np.zeros(TRACKS) + 0.3, cycles=13000, ramp=ramp_down), None),
        ("rate 1.00, 4 tracks", dict(rate=1.0, skew=np.zeros(TRACKS), cycles=3000, active=[1] * 4 + [0] * 12), 600),
        ("rate 1.00, 1 track", dict(rate=1.0, skew=np.zeros(TRACKS), cycles=3000, active=[1] + [0] * 15), 600),
    ]
    for name, arguments, bound in cases:
        trace, residual, tracks, _ = run(**arguments)
        locked = lock_cycle(trace)
        tail = residual[-500:]
        rms = float(np.sqrt(np.nanmean(tail ** 2)))
        freq = loop.signed(trace[-1][1], 16)
        held = trace[-1][0]
        print("%-28s %10s %8d %10d %12.4f %10d" % (name, locked, held, freq, rms, tracks.stuff_overflow))
        if locked is None or not held or (bound is not None and locked > bound) or rms > 0.08:
            failures += 1

    # skew line fitted by the solver at rate 1.0
    skew = np.array([0.3 - 0.04 * t for t in range(TRACKS)])
    trace, residual, tracks, fit = run(rate=1.0, skew=skew, cycles=12000, solve_every=1024)
    tail = residual[-500:]
    rms = float(np.sqrt(np.nanmean(tail ** 2)))
    print("%-28s %10s %8d %10d %12.4f %10d" % ("skew line, solver", lock_cycle(trace), trace[-1][0],
                                                loop.signed(trace[-1][1], 16), rms, tracks.stuff_overflow))
    print("fit offset %d slope %d solves %d" % (loop.signed(fit.fit_offset, 16), loop.signed(fit.fit_slope, 16),
                                                fit.solve_count))
    if rms > 0.08:
        failures += 1
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
