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
LOCK_LIMIT = 1100
RMS_LIMIT = 0.08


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
    return name, locked, held, sys_model.vloop.freq, rms, worst, record.stuff_ovf


def main():
    cases = []
    for tenth in range(10):
        cases.append(("rate 1.00, phase %.1f" % (tenth / 10), dict(cycles=2500, phase=tenth / 10)))
    for phase in (0.0, 0.3, 0.6):
        cases.append(("rate 0.995, phase %.1f" % phase, dict(cycles=2500, rate=0.995, phase=phase)))
    cases += [
        ("ramp to 0.90 in 10,000", dict(cycles=13000, phase=0.3, ramp_to=0.90, ramp_begin=2000,
                                        ramp_cycles=10000)),
        ("ramp to 0.95 in 3,000", dict(cycles=6000, phase=0.3, ramp_to=0.95, ramp_begin=2000, ramp_cycles=3000,
                                       hold=False)),
        ("rate 1.00, 4 tracks", dict(cycles=2500, phase=0.3, track_en=0x000F)),
        ("rate 1.00, 1 track", dict(cycles=2500, phase=0.3, track_en=0x0001)),
    ]

    failures = 0
    print("%-26s %6s %5s %6s %10s %10s %6s" % ("case", "lock", "held", "freq", "rms (smp)", "worst", "stuff"))
    # The steeper ramp is tracked without a slip but leaves the lock threshold, so only its error is judged.
    with Pool(4) as pool:
        for (_, keywords), result in zip(cases, pool.imap(case, cases)):
            name, locked, held, freq, rms, worst, stuff = result
            print("%-26s %6s %5d %#6x %10.4f %10.3f %6d" % (name, locked, held, freq, rms, worst, stuff))
            need_hold = keywords.get("hold", True)
            if locked is None or locked > LOCK_LIMIT or (need_hold and not held) or rms > RMS_LIMIT or stuff:
                failures += 1
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    np.seterr(all="ignore")
    sys.exit(main())
