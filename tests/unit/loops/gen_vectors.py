#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py
# Vectors for the vloop and solver unit checks
# ============================================================================
"""Writes tests/cases/loops/vloop.vec and solver.vec from the models.

vloop.vec, one line per clk_smp edge after the reset release:
    C en kp ki thr          configuration from this edge on
    E err act | phase3 phase2 phase1 phase0 freq lock
solver.vec, one line per change, clk_smp edge numbers:
    I edge blk_err drop done lock track_en solver_en slope_thr off_clamp blk_len
    O edge off_data apply_req srv_update fit_offset fit_slope count held few off_apply
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import loop  # noqa: E402
import solver  # noqa: E402

CASES = os.path.join(HERE, "..", "..", "cases", "loops")


def vloop_vectors(path):
    import system

    rng = random.Random(7)
    stimulus = []

    # recorded partition sums from an acquisition at rate 0.995 with the reset gains
    recorded = []
    original = loop.VLoop.edge

    def record(self, loop_err, loop_act, *arguments):
        recorded.append((list(loop_err), loop_act))
        original(self, loop_err, loop_act, *arguments)

    loop.VLoop.edge = record
    system.run(1500, rate=0.995, delay=system.bench_delay(intercept=0.3))
    loop.VLoop.edge = original
    config = (1, 0x20, 0x10, 0x30)
    for err, act in recorded:
        stimulus.append((config, err, act))

    # random sums, active sets, gains and enables
    for segment in range(40):
        config = (int(rng.random() > 0.15), rng.randrange(256), rng.randrange(256), rng.randrange(64))
        act = rng.choice([0, 0xFFFF, 0x0001, 0x8000, 0x0F0F, rng.randrange(1 << 16)])
        bias = rng.randrange(-600, 600)
        for _ in range(rng.randrange(20, 120)):
            err = []
            for p in range(4):
                tracks = bin(act >> (4 * p) & 15).count("1")
                limit = 512 * tracks
                value = bias * tracks + rng.randrange(-limit, limit + 1) // 4 if tracks else 0
                err.append(max(-limit, min(limit - 1, value)) if tracks else 0)
            stimulus.append((config, err, act))

    model = loop.VLoop()
    lines = []
    previous = None
    for config, err, act in stimulus:
        if config != previous:
            lines.append("C %x %02x %02x %04x" % config)
            previous = config
        loop_en, kp, ki, thr = config
        model.edge(err, act, loop_en, kp, ki, thr)
        word = 0
        for p in range(4):
            word |= (err[p] & 0xFFF) << (12 * p)
        lines.append("E %012x %04x %04x %04x %04x %04x %04x %x" % (
            word, act, model.phase[3], model.phase[2], model.phase[1], model.phase[0], model.freq, model.lock))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(stimulus)


class SolverScenario:
    """Block ends with skew, drop, lock and enable cases."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.events = {}

    def add(self, edge, **fields):
        self.events.setdefault(edge, {}).update(fields)

    def build(self):
        rng = self.rng
        state = dict(errors=[0] * 16, drop=0, done=0, lock=0xFFFF, track_en=0xFFFF, solver_en=1,
                     slope_thr=0xA0, off_clamp=0x800, blk_len=0x400)
        edge = 40
        blocks = []
        cases = ["line", "line", "noise", "pair01", "pair78", "single", "timeout", "huge", "clamp",
                 "disabled", "held", "line", "drop", "solver_off", "line", "small", "line", "line", "line",
                 "huge", "small"]
        for case in cases:
            config = dict(slope_thr=0xA0, off_clamp=rng.choice([0x800, 0x0BFF, 0xFFF, 0x123]),
                          track_en=0xFFFF, lock=0xFFFF, solver_en=1,
                          blk_len=rng.choice([0x200, 0x400, 0xFFF, 0x1FF, 0x5DC, 0x800, 0x7FF]))
            active = list(range(16))
            offset = rng.randrange(-1500, 1500)
            slope = rng.randrange(-200, 200)
            noise = 40
            drop = 0
            if case == "pair01":
                active = [0, 1]
            elif case == "pair78":
                active = [7, 8]
            elif case == "single":
                active = [5]
            elif case == "huge":
                offset, slope, noise = 30000, -3000, 2000
            elif case == "clamp":
                offset, slope = 2500, 300
            elif case == "disabled":
                config["track_en"] = 0x3FFC
                active = list(range(2, 14))
            elif case == "held":
                config["slope_thr"] = 0xFFFF
            elif case == "drop":
                drop = 0x0F00
            elif case == "solver_off":
                config["solver_en"] = 0
            elif case == "small":
                offset, slope, noise = 3, 0, 2
            errors = [max(-32768, min(32767, offset + slope * t + rng.randrange(-noise, noise + 1)))
                      for t in range(16)]
            lock = config["lock"]
            if case not in ("pair01", "pair78", "single"):
                pass
            else:
                lock = sum(1 << t for t in active)
            config["lock"] = lock
            self.add(edge, **config)
            late = rng.randrange(0, 120)
            for t in range(16):
                if case == "timeout" and t == 9:
                    continue
                if case in ("pair01", "pair78", "single") and t not in active:
                    continue
                when = edge + 4 * rng.randrange(1, late + 2)
                blocks.append((when, t, errors[t] & 0xFFFF, drop >> t & 1))
            edge += 4 * 300
        blocks.sort()
        return blocks, edge


def solver_vectors(path):
    scenario = SolverScenario(11)
    blocks, end = scenario.build()
    inputs = dict(errors=[0] * 16, drop=0, done=0, lock=0xFFFF, track_en=0xFFFF, solver_en=1,
                  slope_thr=0xA0, off_clamp=0x800, blk_len=0x400)
    model = solver.Solver()
    apply = loop.Apply()
    lines = []
    last_in = None
    last_out = None
    block_index = 0
    for edge in range(1, end + 1):
        if edge % 4 == 1:
            # inputs change after a clk_qtr edge, as from clk_qtr flops
            changes = scenario.events.get(edge - 1, {})
            inputs.update(changes)
            while block_index < len(blocks) and blocks[block_index][0] == edge - 1:
                _, t, value, drop = blocks[block_index]
                inputs["errors"][t] = value
                inputs["drop"] = (inputs["drop"] & ~(1 << t)) | (drop << t)
                inputs["done"] ^= 1 << t
                block_index += 1
        word = sum(inputs["errors"][t] << (16 * t) for t in range(16))
        record = (word, inputs["drop"], inputs["done"], inputs["lock"], inputs["track_en"], inputs["solver_en"],
                  inputs["slope_thr"], inputs["off_clamp"], inputs["blk_len"])
        if record != last_in:
            lines.append("I %d %064x %04x %04x %04x %04x %x %04x %03x %03x" % ((edge,) + record))
            last_in = record

        request = model.apply_req
        acknowledge = apply.ack
        if edge % 4 == 0:
            model.edge(word, inputs["drop"], inputs["done"], inputs["lock"], inputs["track_en"],
                       inputs["solver_en"], inputs["slope_thr"], inputs["off_clamp"], inputs["blk_len"], acknowledge)
        apply.edge(request)

        out = (model.off_word, model.apply_req, model.srv_update, model.fit_offset, model.fit_slope,
               model.solve_count, model.slope_held, model.too_few, 0xF * apply.strobe)
        if out != last_out:
            lines.append("O %d %064x %x %x %04x %04x %02x %x %x %x" % ((edge,) + out))
            last_out = out
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return end, model.solve_count


def main():
    os.makedirs(CASES, exist_ok=True)
    count = vloop_vectors(os.path.join(CASES, "vloop.vec"))
    end, solves = solver_vectors(os.path.join(CASES, "solver.vec"))
    print("vloop %d edges, solver %d edges with %d solves" % (count, end, solves))


if __name__ == "__main__":
    sys.path.insert(0, HERE)
    main()
