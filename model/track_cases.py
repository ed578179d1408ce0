#!/usr/bin/env python3
# ============================================================================
# track_cases.py
# Unit test vectors of the track data path
# ============================================================================
"""Writes tests/cases/track/ from the model: phase_acc.hex (random phase and
offset steps up to the limits) and track_n<NTAPS>.hex (a tape signal through
mtr_track with a simple loop closed in the generator)."""

import pathlib
import random

import numpy as np

import track

OUT = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "track"
COMMON_LIMIT = 0x400
OFF_CLAMP = 0x0BFF
ONE = 4096


# ----------------------------------------------------------------------------
# phase_acc
# ----------------------------------------------------------------------------
def phase_acc_case(cycles=6000, seed=11):
    rng = random.Random(seed)
    acc = track.PhaseAcc()
    theta = 0
    offset = 0
    shadow = 0
    lines = []
    limits = {"up": 0, "down": 0}
    planned = None
    landing = 0
    for n in range(cycles):
        mode = rng.random()
        if mode < 0.05:
            common = rng.choice((COMMON_LIMIT, -COMMON_LIMIT))
        elif mode < 0.5:
            common = rng.randint(-COMMON_LIMIT, COMMON_LIMIT)
        else:
            common = rng.randint(0, 0x200)
        # an apply's step is added in the cycle after it
        step = landing
        landing = 0
        if abs(step) == OFF_CLAMP:
            common = COMMON_LIMIT if step > 0 else -COMMON_LIMIT
        # the shadow takes a new offset one cycle ahead of its apply
        apply = int(planned is not None)
        if apply:
            landing = track.signed(shadow - offset, 16)
            planned = None
        elif rng.random() < 0.04:
            if rng.random() < 0.5:
                planned = OFF_CLAMP if common >= 0 else -OFF_CLAMP
            else:
                planned = rng.randint(-OFF_CLAMP, OFF_CLAMP)
            shadow = (offset + planned) & 0xFFFF
        elif rng.random() < 0.1:
            # the shadow may change between applies without effect
            shadow = rng.randint(0, 0xFFFF)
        recentre = int(rng.random() < 0.01)
        theta = (theta + common) & 0xFFFF
        d = common + step
        assert abs(d) < ONE
        if d == OFF_CLAMP + COMMON_LIMIT:
            limits["up"] += 1
        if d == -(OFF_CLAMP + COMMON_LIMIT):
            limits["down"] += 1
        if apply:
            offset = shadow
        out = acc.step(theta, shadow, apply, recentre)
        word = (theta << 36) | (shadow << 20) | (apply << 19) | (recentre << 18)
        word |= (out["skip"] << 16) | (out["mu"] << 4) | (out["win"] << 2) | (out["emit"] << 1)
        word |= out["stuff_ovf"]
        lines.append(f"{word:013x}")
    return lines, limits


# ----------------------------------------------------------------------------
# Tape signal
# ----------------------------------------------------------------------------
def raised_cosine(t, beta=0.5):
    t = np.asarray(t, float)
    den = 1 - (2 * beta * t) ** 2
    safe = np.where(np.abs(den) < 1e-9, 1.0, den)
    edge = np.pi / 4 * np.sinc(1 / (2 * beta))
    return np.where(np.abs(den) < 1e-9, edge, np.sinc(t) * np.cos(np.pi * beta * t) / safe)


def tape_symbols(rng, blocks, blk_len):
    symbols = []
    data = []
    for _ in range(blocks):
        symbols += [1, 1, 0, 0] * 16
        symbols += [(track.MARK >> (31 - i)) & 1 for i in range(32)]
        block = [rng.randint(0, 1) for _ in range(blk_len)]
        data.append(block)
        symbols += block
    return np.array(symbols), data


def tape_sample(levels, period, t, amplitude):
    index = np.arange(len(levels))
    j = int(t / period)
    lo = max(0, j - 8)
    hi = min(len(levels), j + 9)
    v = np.sum(levels[lo:hi] * raised_cosine((t - index[lo:hi] * period) / period)) * amplitude
    return int(np.clip(np.round(v), -128, 127)) & 0xFF


def tape_samples(symbols, period, delay, count, amplitude):
    levels = 2.0 * symbols - 1
    return [tape_sample(levels, period, n - delay, amplitude[n]) for n in range(count)]


def track_case(ntaps, cycles, seed=5):
    rng = random.Random(seed)
    rate = 0.95
    blk_len = 512
    symbols, data = tape_symbols(rng, 4, blk_len)
    amplitude = np.full(cycles, 80.0)
    amplitude[1500:1560] = 4.0
    samples = tape_samples(symbols, 1 / rate, 10.3, cycles, amplitude)

    model = track.Track(ntaps)
    integ = (1 / rate - 1) * ONE
    theta = 0.0
    offset = 0
    lines = []
    outs = []
    for n in range(cycles):
        apply = 0
        common_cap = COMMON_LIMIT
        # offset steps at the clamp, together with the largest common step
        if n in (899, 2299):
            offset = (offset + OFF_CLAMP) & 0xFFFF
        if n in (939, 2339):
            offset = (offset - OFF_CLAMP) & 0xFFFF
        if n in (900, 940, 2300, 2340):
            apply = 1
        enable = 0 if 1800 <= n < 1830 else 1
        config = (enable, 0x18, 2, blk_len if n < 1000 else 100)
        theta_word = int(theta) & 0xFFFF
        out = model.step(samples[n], theta_word, offset, apply, *config)
        outs.append(out)

        error = track.signed(out["err"], 10)
        integ += error / 32
        step = integ + error * 1.25
        if n in (900, 940, 2300, 2340):
            step = COMMON_LIMIT if n in (900, 2300) else -COMMON_LIMIT
        step = max(-common_cap, min(common_cap, step))
        theta = (theta + step) % 65536

        word = (samples[n] << 56) | (theta_word << 40) | (offset << 24) | (apply << 23)
        word |= (config[0] << 22) | (config[1] << 14) | (config[2] << 11)
        inputs = (word << 12) | config[3]
        outputs = out["sym_data"] | (out["sym_valid"] << 8) | (out["sym_first"] << 9)
        outputs |= (out["err"] << 10) | (out["active"] << 20) | (out["blk_end"] << 21)
        outputs |= (out["blk_err_hold"] << 22) | (out["blk_drop_hold"] << 38) | (out["lock"] << 39)
        outputs |= (out["drop"] << 40) | (out["stuff_ovf"] << 41) | (out["sym_skip"] << 42)
        lines.append(f"{inputs:019x}{outputs:011x}")

    # every complete data block decodes to the transmitted data
    decisions = [int(track.signed(o["sym_data"], 8) >= 0) for o in outs if o["sym_valid"]]
    firsts = [i for i, o in enumerate([o for o in outs if o["sym_valid"]]) if o["sym_first"]]
    errors = []
    for number, i in enumerate(firsts):
        block = decisions[i:i + blk_len]
        errors.append(sum(a != b for a, b in zip(block, data[number])))
    summary = {
        "firsts": firsts,
        "bit_errors": errors,
        "blk_end": sum(o["blk_end"] for o in outs),
        "stuff_ovf": sum(o["stuff_ovf"] for o in outs),
        "lock_end": outs[-1]["lock"],
    }
    return lines, summary


def timing_case(ntaps, rate, cycles=8000, settle=2000, seed=3):
    """Closed loop at a fixed symbol rate without offsets or dropout.  Returns
    the worst distance, in samples, of the emitted interpolation instants from
    the symbol centres after the loop has settled, and the peak-to-peak range
    of its mean over the interpolants grouped by their count since a skip
    (the part that follows the skips, free of the loop's own jitter)."""
    rng = random.Random(seed)
    symbols, _ = tape_symbols(rng, int(cycles * rate / 600) + 2, 512)
    delay = 10.3
    samples = tape_samples(symbols, 1 / rate, delay, cycles, np.full(cycles, 80.0))
    model = track.Track(ntaps)
    centre = (ntaps - 1) // 2
    integ = (1 / rate - 1) * ONE
    theta = 0.0
    since_skip = 0
    groups = {}
    worst = 0.0
    for n in range(cycles):
        phase = model.phase.outputs()
        if not phase["emit"]:
            since_skip = 0
        elif n >= settle:
            instant = n - phase["win"] - ntaps + centre + (phase["mu"] >> 2) / 1024
            position = (instant - delay) * rate
            deviation = (position - round(position)) / rate
            worst = max(worst, abs(deviation))
            groups.setdefault(since_skip, []).append(deviation)
            since_skip += 1
        out = model.step(samples[n], int(theta) & 0xFFFF, 0, 0, 1, 0x18, 2, 512)
        error = track.signed(out["err"], 10)
        integ += error / 32
        step = max(-COMMON_LIMIT, min(COMMON_LIMIT, integ + error * 1.25))
        theta = (theta + step) % 65536
    means = [np.mean(v) for v in groups.values() if len(v) >= 20]
    return worst, float(max(means) - min(means))


def recentre_case(ntaps, cycles, seed=7):
    """Top symbol rate, three offset applies of -OFF_CLAMP in a row, one after
    each block end, with the track's signal moving earlier by the same step."""
    rng = random.Random(seed)
    blk_len = 512
    symbols, data = tape_symbols(rng, 4, blk_len)
    levels = 2.0 * symbols - 1
    model = track.Track(ntaps)
    integ = 0.0
    theta = 0.0
    offset = 0
    delay = 10.3
    applies = []
    lines = []
    outs = []
    for n in range(cycles):
        apply = 0
        if applies and applies[-1] == n + 1 and len(applies) <= 3:
            offset = (offset - OFF_CLAMP) & 0xFFFF
        if applies and applies[-1] == n and len(applies) <= 3:
            delay -= OFF_CLAMP / ONE
            apply = 1
        sample = tape_sample(levels, 1.0, n - delay, 80.0)
        config = (1, 0x18, 2, blk_len)
        theta_word = int(theta) & 0xFFFF
        out = model.step(sample, theta_word, offset, apply, *config)
        outs.append(out)
        if out["blk_end"]:
            applies.append(n + 20)

        error = track.signed(out["err"], 10)
        integ += error / 32
        step = max(-COMMON_LIMIT, min(COMMON_LIMIT, integ + error * 1.25))
        theta = (theta + step) % 65536

        word = (sample << 56) | (theta_word << 40) | (offset << 24) | (apply << 23)
        word |= (config[0] << 22) | (config[1] << 14) | (config[2] << 11)
        inputs = (word << 12) | config[3]
        outputs = out["sym_data"] | (out["sym_valid"] << 8) | (out["sym_first"] << 9)
        outputs |= (out["err"] << 10) | (out["active"] << 20) | (out["blk_end"] << 21)
        outputs |= (out["blk_err_hold"] << 22) | (out["blk_drop_hold"] << 38) | (out["lock"] << 39)
        outputs |= (out["drop"] << 40) | (out["stuff_ovf"] << 41) | (out["sym_skip"] << 42)
        lines.append(f"{inputs:019x}{outputs:011x}")

    valid = [o for o in outs if o["sym_valid"]]
    decisions = [int(track.signed(o["sym_data"], 8) >= 0) for o in valid]
    firsts = [i for i, o in enumerate(valid) if o["sym_first"]]
    errors = [sum(a != b for a, b in zip(decisions[i:i + blk_len], data[k])) for k, i in enumerate(firsts)]
    # no data symbol lost, no stuff beyond the slack
    assert len(firsts) == 4 and not any(errors)
    assert not any(o["stuff_ovf"] for o in outs)
    # every recentre that drops symbols flags them beside sym_data
    skips = [o["sym_skip"] for o in valid if o["sym_skip"]]
    assert skips
    summary = {
        "firsts": firsts,
        "bit_errors": errors,
        "skips": skips,
        "applies": applies[:3],
        "stuff_ovf": sum(o["stuff_ovf"] for o in outs),
    }
    return lines, summary


if __name__ == "__main__":
    OUT.mkdir(parents=True, exist_ok=True)
    lines, limits = phase_acc_case()
    (OUT / "phase_acc.hex").write_text("\n".join(lines) + "\n")
    print("phase_acc", len(lines), "cycles, limit steps", limits)
    for ntaps in (4, 6, 8):
        lines, summary = track_case(ntaps, 2600)
        (OUT / f"track_n{ntaps}.hex").write_text("\n".join(lines) + "\n")
        print(f"track_n{ntaps}", len(lines), "cycles", summary)
    lines, summary = recentre_case(6, 2600)
    (OUT / "recentre_n6.hex").write_text("\n".join(lines) + "\n")
    print("recentre_n6", len(lines), "cycles", summary)
    # no sawtooth after the skips: its peak-to-peak stays below 0.01 sample
    for rate in (0.90, 0.95):
        worst, sawtooth = timing_case(6, rate)
        print(f"rate {rate:.2f}: worst instant error {worst:.3f} sample, sawtooth {sawtooth:.4f} sample")
        assert sawtooth < 0.01
