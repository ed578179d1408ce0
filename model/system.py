#!/usr/bin/env python3
# ============================================================================
# system.py
# Closed loops of the 16 tracks, cycle exact
# ============================================================================
"""The tracks of model/track.py, the partition registers of mtr_quad and the
spine units of model/loop.py and model/solver.py, connected with the register
depths of mtr_top.  One call of System.edge() is one clk_smp edge after the
reset release, and every unit takes the register outputs present before it.

The tape is that of the top-level testbench: a lead-in of 1,024 preamble
symbols, then blocks of preamble, mark and data in runs of 2 to 6 symbols,
each symbol a raised-cosine pulse of the given roll-off and amplitude,
sampled at a per-track delay and a tape speed that may ramp."""

import math

import numpy as np

import loop
import solver
import track

TRACKS = 16
NTAPS = 4
MARK = 0x1ACFFC1D

# ----------------------------------------------------------------------------
# Tape
# ----------------------------------------------------------------------------
PREAMBLE = 64
MARK_LEN = 32
LEAD_IN = 1024
AMPLITUDE = 56.0
ROLL_OFF = 0.25
RUN_MIN = 2
RUN_MAX = 6
REACH_MAX = 24


def raised_cosine(x, roll_off):
    x = np.asarray(x, dtype=float)
    sinc = np.sinc(x)
    denominator = 1.0 - (2.0 * roll_off * x) ** 2
    singular = np.abs(denominator) < 1e-6
    shaped = sinc * np.cos(math.pi * roll_off * x) / np.where(singular, 1.0, denominator)
    return np.where(singular, sinc * math.pi / 4.0, shaped)


def pulse_reach(roll_off, amplitude):
    """Symbols each side until every tail value stays below a tenth of a count."""
    x = np.arange(0, REACH_MAX * 256) / 256.0
    tail = np.nonzero(amplitude * np.abs(raised_cosine(x, roll_off)) >= 0.1)[0]
    return min(int(x[tail[-1]]) + 1, REACH_MAX)


def run_limited(rng, count):
    """Runs of RUN_MIN to RUN_MAX equal symbols, as the testbench writes its data."""
    lengths = rng.integers(RUN_MIN, RUN_MAX + 1, size=count // RUN_MIN + 1)
    levels = (np.arange(lengths.size) + rng.integers(0, 2)) % 2
    return np.repeat(levels, lengths)[:count]


class Tape:
    """Symbols and samples of the 16 tracks.

    delay is per track in samples, start the symbol position of the first
    sample, rate a function of the cycle (symbols per sample).  data selects
    run-limited data ("runs") or preamble ("preamble") for the data field."""

    def __init__(self, blk_len=512, symbols=40000, seed=1, delay=None, start=294.0, rate=None,
                 roll_off=ROLL_OFF, amplitude=AMPLITUDE, lead_in=LEAD_IN, data="runs"):
        rng = np.random.default_rng(seed)
        self.blk_len = blk_len
        self.roll_off = roll_off
        self.amplitude = amplitude
        self.reach = pulse_reach(roll_off, amplitude)
        span = PREAMBLE + MARK_LEN + blk_len
        index = np.arange(symbols)
        position = (index - lead_in) % span
        preamble = ((index % 4) < 2).astype(int)
        mark_bit = (MARK >> np.clip(31 - (position - PREAMBLE), 0, 31)) & 1
        if data == "preamble":
            fill = np.tile(preamble, (TRACKS, 1))
        else:
            fill = np.array([run_limited(rng, symbols) for _ in range(TRACKS)])
        body = np.where(position < PREAMBLE, preamble,
                        np.where(position < PREAMBLE + MARK_LEN, mark_bit, fill))
        bits = np.where(index < lead_in, preamble, body)
        self.symbols = 2.0 * bits - 1.0
        self.delay = np.zeros(TRACKS) if delay is None else np.asarray(delay, dtype=float)
        self.phase = start
        self.rate = (lambda cycle: 1.0) if rate is None else rate
        self.cycle = 0
        self.noise = rng

    def sample(self):
        """Samples of the next cycle, and the symbol positions they lie at."""
        position = self.phase - self.delay
        first = np.floor(position).astype(int) - self.reach + 1
        total = np.zeros(TRACKS)
        for k in range(2 * self.reach):
            n = first + k
            valid = (n >= 0) & (n < self.symbols.shape[1])
            symbol = self.symbols[np.arange(TRACKS), np.clip(n, 0, self.symbols.shape[1] - 1)]
            total += np.where(valid, symbol * raised_cosine(position - n, self.roll_off), 0.0)
        # unbiased dither of +-3/8 count, as the testbench adds it
        dither = self.noise.integers(0, 4, size=TRACKS) * 0.25 + 0.125
        level = np.clip(np.floor(self.amplitude * total + dither), -128, 127).astype(int)
        self.phase += self.rate(self.cycle)
        self.cycle += 1
        return level, position


# ----------------------------------------------------------------------------
# Partition, mtr_quad registers around four tracks
# ----------------------------------------------------------------------------
class Partition:
    def __init__(self):
        self.tracks = [track.Track(NTAPS) for _ in range(4)]
        self.sample_q = [0] * 4
        self.position_q = [0.0] * 4
        self.loop_phase_q = 0
        self.off_apply_q = 0
        self.track_en_q = 0
        self.off_shadow = [0] * 4
        self.err_low = 0
        self.err_high = 0
        self.active_err = 0
        self.active_sum = 0
        self.loop_err = 0
        self.loop_act = 0
        self.done_toggle = 0
        self.blk_err = [0] * 4
        self.blk_drop = 0
        self.blk_done = 0
        self.sts_lock = 0
        # sample position of every delay-line tap, beside the model's line
        self.lines = [[0.0] * (NTAPS + 2) for _ in range(4)]

    def instants(self):
        """Symbol position and emit of the interpolant each track asks for."""
        result = []
        centre = (NTAPS - 1) // 2
        for k, unit in enumerate(self.tracks):
            acc = unit.phase
            line = self.lines[k]
            early = line[acc.win + NTAPS - 1 - centre]
            late = line[acc.win + NTAPS - 2 - centre]
            result.append((early + (late - early) * acc.mu / 4096.0, acc.emit))
        return result

    def edge(self, samples, positions, loop_phase, off_apply, qtr_edge, off_data, config):
        outputs = []
        for k, unit in enumerate(self.tracks):
            out = unit.step(self.sample_q[k], self.loop_phase_q, self.off_shadow[k], self.off_apply_q,
                            self.track_en_q >> k & 1, config["drop_thr"], config["sync_tol"],
                            config["blk_len"])
            outputs.append(out)
            self.lines[k] = [self.position_q[k]] + self.lines[k][:-1]

        err = [track.signed(out["err"], 10) for out in outputs]
        active = sum(out["active"] << k for k, out in enumerate(outputs))
        blk_end = sum(out["blk_end"] << k for k, out in enumerate(outputs))

        # clk_qtr registers
        if qtr_edge:
            self.blk_done = self.done_toggle
            self.blk_drop = sum(out["blk_drop_hold"] << k for k, out in enumerate(outputs))
            self.sts_lock = sum(out["lock"] << k for k, out in enumerate(outputs))
            self.blk_err = [out["blk_err_hold"] for out in outputs]
            self.track_en_q = config["track_en"]
            self.off_shadow = list(off_data)

        # loop error sum
        self.loop_err = track.signed(self.err_low + self.err_high, 12)
        self.loop_act = self.active_sum
        self.active_sum = self.active_err
        self.active_err = active
        self.err_low = err[0] + err[1]
        self.err_high = err[2] + err[3]
        self.done_toggle ^= blk_end

        # pin registers
        self.sample_q = list(samples)
        self.position_q = list(positions)
        self.loop_phase_q = loop_phase
        # one strobe register per partition, then each track's step register
        # in PhaseAcc, so the offsets move mu on the third edge after the spine
        self.off_apply_q = off_apply
        return outputs


# ----------------------------------------------------------------------------
# System, mtr_top without deskew
# ----------------------------------------------------------------------------
DEFAULT_CONFIG = {
    "loop_en": 1, "solver_en": 1, "track_en": 0xFFFF, "kp": 0x20, "ki": 0x10, "lock_thr": 0x30,
    "drop_thr": 0x18, "sync_tol": 2, "blk_len": 512, "slope_thr": 0xA0, "off_clamp": 0x800,
}


class System:
    def __init__(self, tape, **config):
        self.tape = tape
        self.config = dict(DEFAULT_CONFIG)
        self.config.update(config)
        self.partitions = [Partition() for _ in range(4)]
        self.vloop = loop.VLoop()
        self.solver = solver.Solver()
        self.apply = loop.Apply()
        self.edges = 0

    def edge(self):
        """One clk_smp edge.  Returns the interpolants asked for in the cycle
        before it, as (symbol position, emit) per track."""
        config = self.config
        self.edges += 1
        qtr_edge = self.edges % 4 == 0
        samples, positions = self.tape.sample()
        instants = [i for part in self.partitions for i in part.instants()]

        loop_phase = self.vloop.phase
        off_apply = self.apply.strobe
        off_data = self.solver.off_data
        loop_err = [part.loop_err for part in self.partitions]
        loop_act = sum(part.loop_act << (4 * p) for p, part in enumerate(self.partitions))
        # Python integers, because a numpy value would overflow in the 256-bit word
        blk_err = sum(int(part.blk_err[k]) << (16 * (4 * p + k)) for p, part in enumerate(self.partitions)
                      for k in range(4))
        blk_drop = sum(part.blk_drop << (4 * p) for p, part in enumerate(self.partitions))
        blk_done = sum(part.blk_done << (4 * p) for p, part in enumerate(self.partitions))
        sts_lock = sum(part.sts_lock << (4 * p) for p, part in enumerate(self.partitions))

        self.outputs = []
        for p, part in enumerate(self.partitions):
            # each partition sees its own four enable bits, as cfg_track_en in mtr_top
            local = dict(config, track_en=config["track_en"] >> (4 * p) & 0xF)
            self.outputs += part.edge(samples[4 * p:4 * p + 4], positions[4 * p:4 * p + 4], loop_phase[p],
                                      off_apply, qtr_edge, off_data[4 * p:4 * p + 4], local)

        self.vloop.edge(loop_err, loop_act, config["loop_en"], config["kp"], config["ki"], config["lock_thr"])
        request = self.solver.apply_req
        if qtr_edge:
            self.solver.edge(blk_err, blk_drop, blk_done, sts_lock, config["track_en"], config["solver_en"],
                             config["slope_thr"], config["off_clamp"], config["blk_len"], self.apply.ack)
        self.apply.edge(request)
        return instants


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def bench_delay(seed=1, intercept=0.25, slope=0.01, rate=1.0, integer=True):
    """Per-track delay as the testbench's workload sets it."""
    rng = np.random.default_rng(seed + 100)
    skew = rng.integers(-100, 101, size=TRACKS) if integer else np.zeros(TRACKS)
    return (skew + intercept + slope * np.arange(TRACKS)) * rate


def ramp(start, target, begin, cycles):
    step = (target - start) / cycles

    def rate(cycle):
        if cycle < begin:
            return start
        return target if cycle >= begin + cycles else start + step * (cycle - begin)
    return rate


class Record:
    """Per-cycle loop state and per-interpolant timing error."""

    def __init__(self):
        self.lock = []
        self.freq = []
        self.deviation = []
        self.stuff_ovf = 0
        self.skips = 0

    def lock_cycle(self):
        for cycle, lock in enumerate(self.lock):
            if lock:
                return cycle
        return None

    def held_from(self, cycle):
        return cycle is not None and all(self.lock[cycle:])

    def rms(self, first, last=None, mask=0xFFFF):
        tail = np.array(self.deviation[first:last])[:, [t for t in range(TRACKS) if mask >> t & 1]]
        return float(np.sqrt(np.nanmean(tail ** 2)))

    def worst(self, first, last=None, mask=0xFFFF):
        tail = np.array(self.deviation[first:last])[:, [t for t in range(TRACKS) if mask >> t & 1]]
        return float(np.nanmax(np.abs(tail)))


def run(cycles, rate=1.0, delay=None, seed=1, start=294.0, ramp_to=None, ramp_begin=3000, ramp_cycles=10000,
        roll_off=ROLL_OFF, amplitude=AMPLITUDE, lead_in=LEAD_IN, **config):
    rate_of = ramp(rate, ramp_to, ramp_begin, ramp_cycles) if ramp_to is not None else (lambda cycle: rate)
    tape = Tape(blk_len=config.get("blk_len", 512), symbols=int(cycles * 1.02) + 400, seed=seed,
                delay=delay, start=start, rate=rate_of, roll_off=roll_off, amplitude=amplitude, lead_in=lead_in)
    system = System(tape, **config)
    record = Record()
    for _ in range(cycles):
        instants = system.edge()
        deviation = [position - round(position) if emit else np.nan for position, emit in instants]
        record.deviation.append(deviation)
        record.skips += sum(1 for _, emit in instants if not emit)
        record.stuff_ovf += sum(out["stuff_ovf"] for out in system.outputs)
        record.lock.append(system.vloop.lock)
        record.freq.append(system.vloop.freq)
    return system, record


# ----------------------------------------------------------------------------
# Detector gain
# ----------------------------------------------------------------------------
def detector_gain(amplitude, roll_off, data="runs", cycles=6000, settle=200, spread=0.2, seed=2):
    """Counts of timing error per sample on one interpolant, loop and solver off.

    Every track sits at its own fixed timing error between -spread and
    +spread sample, and the gain is the fitted slope of each track's mean
    error against its mean timing, sign turned so that early is positive."""
    timing = np.linspace(-spread, spread, TRACKS)
    tape = Tape(blk_len=1 << 20, symbols=cycles + 400, seed=seed, delay=timing, start=300.0,
                roll_off=roll_off, amplitude=amplitude, lead_in=0, data=data)
    model = System(tape, loop_en=0, solver_en=0)
    errors = np.zeros(TRACKS)
    counts = np.zeros(TRACKS)
    deviation = np.zeros(TRACKS)
    for cycle in range(cycles):
        instants = model.edge()
        if cycle < settle:
            continue
        err = np.array([track.signed(out["err"], 10) for out in model.outputs])
        valid = np.array([out["active"] for out in model.outputs])
        errors += np.where(valid, err, 0)
        counts += valid
        deviation += [position - round(position) for position, _ in instants]
    mean_error = errors / np.maximum(counts, 1)
    mean_timing = deviation / (cycles - settle)
    return -float(np.polyfit(mean_timing, mean_error, 1)[0])


if __name__ == "__main__":
    import sys
    phase = float(sys.argv[1]) if len(sys.argv) > 1 else 0.25
    speed = float(sys.argv[2]) if len(sys.argv) > 2 else 1.0
    system, record = run(3000, rate=speed, delay=bench_delay(intercept=phase, rate=speed))
    locked = record.lock_cycle()
    print("lock %s held %s freq 0x%03x rms %.4f" % (locked, record.held_from(locked), record.freq[-1],
                                                    record.rms(-500)))
