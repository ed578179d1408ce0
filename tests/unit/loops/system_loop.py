#!/usr/bin/env python3
# ============================================================================
# system_loop.py
# Closed-loop acquisition and tracking on the system model
# ============================================================================

import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import system  # noqa: E402

# Lock cycle bound, 512 cycles of lock qualification included
LOCK_LIMIT = 1500
RMS_LIMIT = 0.08
# Acquisition: every track within this of its final timing from then on
SETTLE_LIMIT = 0.15
SETTLE_LIMIT_CYCLES = 1500


def case(arguments):
    name, keywords = arguments
    keywords = dict(keywords)
    keywords.pop("hold", None)
    delay = system.bench_delay(intercept=keywords.pop("phase"), slope=keywords.pop("slope", 0.01))
    sys_model, record = system.run(delay=delay, **keywords)
    locked = record.lock_cycle()
    held = record.held_from(locked)
    mask = keywords.get("track_en", 0xFFFF)
    rms = record.rms(-500, mask=mask)
    worst = record.worst(locked + 512, mask=mask) if locked is not None else float("nan")
    return name, settled(record, mask), locked, held, sys_model.vloop.freq, rms, worst, record.stuff_ovf


def settled(record, mask):
    """First cycle from which every track stays within SETTLE_LIMIT of its own final timing."""
    deviation = np.array(record.deviation)[:, [t for t in range(system.TRACKS) if mask >> t & 1]]
    final = np.nanmean(deviation[-500:], axis=0)
    error = np.abs(deviation - final)
    error = np.nan_to_num(np.minimum(error, 1.0 - error))
    late = np.nonzero(np.nanmax(error, axis=1) > SETTLE_LIMIT)[0]
    return int(late[-1]) + 1 if late.size else 0


# ----------------------------------------------------------------------------
# Skew model
# ----------------------------------------------------------------------------
SKEW_OFFSET = 0.3
SKEW_SLOPE = 0.02
SKEW_LIMIT = 0.05
SKEW_SOLVES = 4


def skew_delay(seed):
    """Whole-symbol skews of up to +-240 samples, both extremes present, with the fine line on top."""
    rng = np.random.default_rng(seed)
    whole = rng.integers(-240, 241, size=system.TRACKS)
    whole[rng.permutation(system.TRACKS)[:2]] = (-240, 240)
    return whole + SKEW_OFFSET + SKEW_SLOPE * np.arange(system.TRACKS)


def skew_run(cycles, delay, rate_of, switch=None, amplitude=system.AMPLITUDE, **config):
    """Per-track mean timing error between applies, and the offset steps of every apply."""
    tape = system.Tape(blk_len=config.get("blk_len", 512), symbols=int(cycles * 1.15) + 400, seed=3, delay=delay,
                       start=294.0, rate=rate_of, amplitude=amplitude)
    model = system.System(tape, **config)
    updates, deviation, applies = [], [], []
    offsets = list(model.solver.off_data)
    for cycle in range(cycles):
        if switch is not None and cycle == switch[0]:
            model.config["track_en"] = switch[1]
        instants = model.edge()
        deviation.append([position - round(position) if emit else np.nan for position, emit in instants])
        if model.edges % 4 == 0 and model.solver.srv_update:
            updates.append(cycle)
            state = model.solver
            steps = [system.track.signed(state.off_data[t] - offsets[t], 16) for t in range(system.TRACKS)]
            applies.append((cycle, steps, state.slope_held, system.track.signed(state.fit_slope, 16)))
            offsets = list(state.off_data)
    deviation = np.array(deviation)
    windows = [np.nanmean(deviation[first:last], axis=0) for first, last in zip(updates, updates[1:] + [cycles])]
    before = np.nanmean(deviation[updates[0] - 400:updates[0]], axis=0)
    return before, windows, applies


def line_slope(errors):
    return float(np.polyfit(np.arange(system.TRACKS), errors, 1)[0])


def skew_case(arguments):
    name, keywords = arguments
    keywords = dict(keywords)
    blk_len = keywords.get("blk_len", 512)
    ramp_to = keywords.pop("ramp_to", None)
    rate_of = system.ramp(1.0, ramp_to, 2000, 10000) if ramp_to else (lambda cycle: 1.0)
    amplitude = keywords.get("amplitude", system.AMPLITUDE)
    before, windows, applies = skew_run(keywords.pop("cycles"), skew_delay(keywords.pop("seed")), rate_of,
                                        **keywords)
    removed = 1.0 - line_slope(windows[0]) / line_slope(before)
    absolute = float(np.max(np.abs(windows[SKEW_SOLVES - 1])))
    relative = float(np.max(np.abs(windows[SKEW_SOLVES - 1] - np.mean(windows[SKEW_SOLVES - 1]))))
    first = next(k for k, window in enumerate(windows)
                 if np.max(np.abs(window - np.mean(window))) < SKEW_LIMIT)
    return name, amplitude, removed, first + 1, absolute, relative, len(applies)


def held_case(arguments):
    """All tracks until the third apply, then two tracks alone: slope held, every step below a sample."""
    name, active = arguments
    delay = skew_delay(11)
    before, windows, applies = skew_run(9000, delay, lambda cycle: 1.0, switch=(3400, active))
    late = [entry for entry in applies if entry[0] > 3400 + 800]
    slope = applies[2][3]
    held = all(entry[2] and entry[3] == slope for entry in late)
    largest = max(max(abs(step) for step in entry[1]) for entry in applies)
    relative = max(float(np.max(np.abs(window - np.mean(window)))) for window in windows[3:])
    return name, len(late), held, largest / 4096.0, relative


def skew_checks():
    cases = [
        ("rate 1.00, BLK_LEN 512", dict(cycles=6200, seed=5)),
        ("rate 1.00, BLK_LEN 512", dict(cycles=6200, seed=6)),
        ("ramp to 0.90, BLK_LEN 512", dict(cycles=7200, seed=5, ramp_to=0.90)),
        ("ramp to 0.90, BLK_LEN 512", dict(cycles=7200, seed=6, ramp_to=0.90)),
        ("rate 1.00, BLK_LEN 1024", dict(cycles=9400, seed=5, blk_len=1024)),
        ("rate 1.00, BLK_LEN 4095", dict(cycles=24500, seed=5, blk_len=4095)),
        ("rate 1.00, BLK_LEN 512", dict(cycles=6200, seed=5, amplitude=32.0)),
        ("rate 1.00, BLK_LEN 512", dict(cycles=6200, seed=5, amplitude=64.0)),
    ]
    failures = 0
    print("%-28s %8s %8s %7s %9s %9s %8s" % ("skew case", "level", "removed", "solves", "absolute", "relative",
                                            "applies"))
    with Pool(4) as pool:
        for name, amplitude, removed, solves, absolute, relative, count in pool.imap(skew_case, cases):
            print("%-28s %8d %8.2f %7d %9.3f %9.3f %8d" % (name, amplitude, removed, solves, absolute, relative,
                                                           count))
            # A ramp leaves the common lag of the velocity loop, which no track offset removes.
            if solves > SKEW_SOLVES or relative >= SKEW_LIMIT or ("rate" in name and absolute >= SKEW_LIMIT):
                failures += 1
        print("%-28s %8s %8s %9s %9s" % ("active set", "applies", "held", "largest", "relative"))
        for name, count, held, largest, relative in pool.imap(held_case, [("tracks 0 and 1", 0x0003),
                                                                          ("tracks 7 and 8", 0x0180)]):
            print("%-28s %8d %8d %9.3f %9.3f" % (name, count, held, largest, relative))
            if not count or not held or largest >= 1.0 or relative >= SKEW_LIMIT:
                failures += 1
    return failures


def main():
    # Acquisition at both ends of the detector gain: amplitude 32 from data, 64 from the preamble lead-in
    cases = []
    for amplitude, lead_in in ((32.0, 0), (64.0, system.LEAD_IN)):
        for tenth in range(10):
            cases.append(("A %d, rate 1.00, phase %.1f" % (amplitude, tenth / 10),
                          dict(cycles=2500, phase=tenth / 10, amplitude=amplitude, lead_in=lead_in)))
        cases.append(("A %d, rate 0.997, phase 0.5" % amplitude,
                      dict(cycles=3500, rate=0.997, phase=0.5, amplitude=amplitude, lead_in=lead_in)))
    for amplitude in (32.0, 64.0):
        cases.append(("A %d, ramp to 0.90" % amplitude, dict(cycles=15000, phase=0.3, ramp_to=0.90, ramp_begin=2000,
                                                            ramp_cycles=10000, amplitude=amplitude)))
    cases += [
        ("ramp to 0.95 in 3,000", dict(cycles=6000, phase=0.3, ramp_to=0.95, ramp_begin=2000, ramp_cycles=3000,
                                       hold=False)),
        ("rate 1.00, 4 tracks", dict(cycles=2500, phase=0.3, track_en=0x000F)),
        ("rate 1.00, 1 track", dict(cycles=2500, phase=0.3, track_en=0x0001)),
    ]

    failures = 0
    print("%-28s %7s %6s %5s %6s %10s %10s %6s" % ("case", "settled", "lock", "held", "freq", "rms (smp)", "worst",
                                                     "stuff"))
    # The steeper ramp is tracked without a slip but may leave lock, so only its error is judged.
    with Pool(4) as pool:
        for (_, keywords), result in zip(cases, pool.imap(case, cases)):
            name, settle, locked, held, freq, rms, worst, stuff = result
            print("%-28s %7d %6s %5d %#6x %10.4f %10.3f %6d" % (name, settle, locked, held, freq, rms, worst, stuff))
            need_hold = keywords.get("hold", True)
            need_settle = keywords.get("rate", 1.0) == 1.0 and "ramp_to" not in keywords
            if locked is None or locked > LOCK_LIMIT or (need_hold and not held) or rms > RMS_LIMIT or stuff:
                failures += 1
            elif need_settle and settle > SETTLE_LIMIT_CYCLES:
                failures += 1
    failures += skew_checks()
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    np.seterr(all="ignore")
    sys.exit(main())
