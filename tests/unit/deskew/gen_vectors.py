#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py
# Deskew scenarios, model run, property checks and vectors
# ============================================================================
"""Usage: gen_vectors.py OUTDIR [CASE ...]

Writes OUTDIR/CASE.stim (one line per clk_smp cycle) and OUTDIR/CASE.exp (one
line per clk_half cycle) for dsk_unit_tb, and checks the model's own
properties on the way."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import deskew  # noqa: E402

PREAMBLE = 64
MARK_LEN = 32


# ----------------------------------------------------------------------------
# Track streams
# ----------------------------------------------------------------------------
class Stream:
    """Symbols of one track: a common emit pattern delayed by the skew.
    The data byte is the low byte of the symbol's index in the tape's own
    symbol sequence, so aligned tracks carry equal bytes."""

    def __init__(self, skew, blk_len):
        self.skew = skew
        self.period = PREAMBLE + MARK_LEN + blk_len
        self.index = 0
        self.missing_marks = set()
        self.false_marks = set()
        self.skip = 0

    def symbol(self):
        index = self.index
        self.index += 1
        position = index % self.period
        block = index // self.period
        first = int(position == PREAMBLE + MARK_LEN and block not in self.missing_marks
                    or index in self.false_marks)
        skip, self.skip = self.skip, 0
        return first, index & 0xFF, skip


class Scenario:
    def __init__(self, name, cycles, rate=1.0, blk_len=512, seed=1):
        self.name = name
        self.cycles = cycles
        self.rate = rate
        self.blk_len = blk_len
        self.rng = random.Random(seed)
        self.skews = [0] * 16
        self.enable = [[1] * 16 for _ in range(cycles)]
        self.drop = [[0] * 16 for _ in range(cycles)]
        self.ready = [[1] * 4 for _ in range(cycles)]
        self.missing = {}
        self.slips = {}
        self.drops = {}
        self.flagged = True
        self.exempt = {}
        # tracks whose lane must carry the symbols of a later block
        self.block_shift = {}
        self.heads = {}
        # first data flags inside the data, by symbol index per track
        self.false_marks = {}
        # (first symbol, length in symbols, final rate) of a linear rate ramp
        self.ramp = None
        # NOMARK per block: tracks that must raise it and tracks that may
        self.nomarks = None
        self.nomark_may = {}
        self.last_block = 0
        # every start at the first start's due plus whole periods
        self.periodic_starts = False
        # tracks whose symbol count dates the starts, all when None
        self.dating = None
        # block from whose start on a track's lane must be aligned
        self.lanes_from = {}
        # half cycles after that start before the check begins
        self.lanes_after = {}
        # half cycles of det_ready low on every port, starts needed after it
        self.stall_all = None
        self.starts_after = 0
        # (port, first cycle, half cycles) of det_ready low on one port, whose
        # tape index check starts at the first start after its owed words drain
        self.stall_one = None
        # block from whose start on every aligned lane must carry the tape
        # index of the others, or None
        self.index_block = None
        # stream index of every written symbol, per track
        self.written = [[] for _ in range(16)]

    def stall_port(self, port, start, halves):
        self.stall_one = (port, start // 2, start // 2 + halves)
        self.set_range(self.ready, start, start + 2 * halves, port, 0)

    def stall_every_port(self, start, halves):
        self.stall_all = (start // 2, start // 2 + halves)
        for p in range(4):
            self.set_range(self.ready, start, start + 2 * halves, p, 0)

    def rate_at(self, emitted):
        if self.ramp is None:
            return self.rate
        first, length, final = self.ramp
        done = min(max(emitted - first, 0) / length, 1.0)
        return self.rate + (final - self.rate) * done

    def set_range(self, table, start, stop, index, value):
        for c in range(start & ~1, min(stop & ~1, self.cycles)):
            table[c][index] = value

    def emits(self):
        acc = 0.0
        emitted = 0
        pattern = []
        for _ in range(self.cycles + 600):
            acc += self.rate_at(emitted)
            if acc >= 1.0 - 1e-9:
                acc -= 1.0
                emitted += 1
                pattern.append(1)
            else:
                pattern.append(0)
        return pattern


def run(scn):
    model = deskew.Deskew(scn.blk_len)
    pattern = scn.emits()
    streams = [deskew_stream(scn, t) for t in range(16)]
    stim = []
    exp = []
    lock = [0] * 16
    trace = []
    for c in range(scn.cycles):
        syms = []
        for t in range(16):
            s = streams[t]
            moment = c - s.skew
            valid = pattern[moment] if moment >= 0 else 0
            if valid and (t, s.index) in scn.slips:
                s.index += 1
            # a recentre drops symbols and flags the next one
            if valid and (t, s.index) in scn.drops:
                count = scn.drops[(t, s.index)]
                s.index += count
                s.skip = count if scn.flagged else 0
            if valid:
                scn.written[t].append(s.index)
                first, data, skip = s.symbol()
                if first:
                    lock[t] = 1
            else:
                first, data, skip = 0, 0, 0
            syms.append((valid, first, data, skip))
        enable = scn.enable[c]
        drop = scn.drop[c]
        ready = scn.ready[c]
        record = None
        if c & 1:
            ctrl = model.ctrl
            record = {
                "valid": [q.det_valid() for q in model.quads],
                "data": [q.det_data() for q in model.quads],
                "start": ctrl.dsk_start, "pos": ctrl.dsk_pos, "cadence": ctrl.dsk_cadence,
                "owed": [q.read.owed for q in model.quads],
                "run": [f.run for q in model.quads for f in q.fifos],
                "aligned": [f.aligned for q in model.quads for f in q.fifos],
                "read_pos": [f.read_pos for q in model.quads for f in q.fifos],
                "read_count": [q.read.read_count for q in model.quads],
                "written": [len(scn.written[t]) for t in range(16)],
            }
        model.step(syms, enable, drop, list(lock), ready)
        if record is not None:
            record["ovf"] = [v for q in model.quads for v in q.ovf]
            record["nomark"] = [v for q in model.quads for v in q.nomark]
            record["ready"] = list(ready)
            record["enable"] = list(enable)
            record["index"] = [s.index for s in streams]
            trace.append(record)
        word = 0
        for t in range(16):
            valid, first, data, skip = syms[t]
            word |= ((valid << 9) | (first << 8) | data) << (10 * t)
            word |= skip << (212 + 2 * t)
        word |= bits(enable) << 160
        word |= bits(drop) << 176
        word |= bits(lock) << 192
        word |= bits(ready) << 208
        stim.append(word)
    for r in trace:
        word = 0
        for p in range(4):
            for k in range(4):
                word |= r["data"][p][k] << (64 * p + 16 * k)
        word |= bits(r["valid"]) << 256
        word |= r["cadence"] << 260
        word |= r["pos"] << 261
        word |= r["start"] << 271
        word |= bits(r["nomark"]) << 272
        word |= bits(r["ovf"]) << 288
        exp.append(word)
    return stim, exp, trace


def deskew_stream(scn, t):
    s = Stream(scn.skews[t], scn.blk_len)
    s.missing_marks = scn.missing.get(t, set())
    s.false_marks = scn.false_marks.get(t, set())
    s.index = scn.heads.get(t, 0)
    return s


def bits(flags):
    value = 0
    for i, f in enumerate(flags):
        value |= int(f) << i
    return value


# ----------------------------------------------------------------------------
# Properties of the model run
# ----------------------------------------------------------------------------
def check(scn, trace, expect_ovf=False, moves=False):
    """Returns a list of failures: words of aligned, enabled tracks must
    carry equal bytes, each pair must hold consecutive symbols, every
    partition's stream must advance by one pair per transfer unless a start
    moved it, and overflow must appear only where expected."""
    starts = start_blocks(scn, trace)
    fails, strict, steady = settle(scn, trace, starts)
    period = PREAMBLE + MARK_LEN + scn.blk_len
    transfers = [0] * 4
    last = [None] * 4
    last_half = [0] * 4
    ovf_seen = False
    # a lane that repeats a symbol next to a drop: the symbol before it, or
    # one of the two after it
    repeats = {}
    for (t, index), count in scn.drops.items():
        for value in (index - 1, index + count, index + count + 1):
            repeats.setdefault(t, set()).add(value & 0xFF)
    repeated = [0] * 16
    first = {}
    for h, r in enumerate(trace):
        if any(r["ovf"]):
            ovf_seen = True
        for p in range(4):
            if not (r["valid"][p] and r["ready"][p]):
                continue
            transfers[p] += 1
            if transfers[p] == 1:
                fails += first_word(h, p, r, first, scn.exempt.get(h // 64, ()), scn.block_shift, period)
            low = {}
            for k in range(4):
                t = 4 * p + k
                if t in scn.exempt.get(h // 64, ()):
                    continue
                held = r["enable"][t] and h >= strict[t]
                settled = all(trace[max(0, h - j)]["aligned"][t] for j in range(5))
                if held or settled and r["enable"][t]:
                    value = r["data"][p][k]
                    if held and value == 0:
                        fails.append(f"half {h} track {t}: lane zero")
                        continue
                    if value >> 8 == value & 0xFF and value & 0xFF in repeats.get(t, ()):
                        repeated[t] += 1
                        continue
                    low[t] = ((value & 0xFF) - scn.block_shift.get(t, 0) * period) & 0xFF
                    if value >> 8 != ((value & 0xFF) + 1) & 0xFF:
                        fails.append(f"half {h} track {t}: pair {value:04x} not consecutive")
            if not low:
                continue
            values = sorted(low.values())
            common = max(set(values), key=values.count)
            for t, v in low.items():
                if v != common:
                    fails.append(f"half {h} track {t}: byte {v:02x} against {common:02x}")
            watched = not moves or last_half[p] >= steady
            if last[p] is not None and (common - last[p]) & 0xFF != 2 and watched:
                fails.append(f"half {h} quad {p}: stream jumps from {last[p]:02x} to {common:02x}")
            last[p] = common
            last_half[p] = h
    fails += index_check(scn, trace, starts)
    if ovf_seen != expect_ovf:
        fails.append(f"overflow seen {ovf_seen}, expected {expect_ovf}")
    # event failures lead, so the printed head of the list shows them
    fails[:0] = events(scn, trace, starts, steady, transfers)
    # every dropped symbol gives exactly one repeated lane
    expected = [0] * 16
    for (t, _), count in scn.drops.items():
        expected[t] += count
    if repeated != expected:
        fails.append(f"repeated lanes {repeated}, expected {expected}")
    return fails, transfers


SETTLE = 8
INDEX_TOL = 8


def index_check(scn, trace, starts):
    """From the start of scn.index_block, or the first start after the
    owed words of scn.stall_one drain, every running, aligned and enabled
    track must read the tape index that the other tracks read at the same
    read count.  The data bytes repeat every 256 symbols, so this catches
    what the lane check cannot, such as a track 1024 symbols off.  A read
    position is taken as the write count within 511 behind and 512 ahead
    of the written symbols, and the partition's read count is unwrapped."""
    fails = []
    if scn.stall_one is not None:
        port, first, stop = scn.stall_one
        drained = next((h for h in range(stop, len(trace)) if not trace[h]["owed"][port]), None)
        after = [h for h, _ in starts if drained is not None and h >= drained]
        if not after:
            return [f"no start after the owed words of port {port} drained"]
        begin = after[0] + SETTLE
    elif scn.index_block is not None:
        at = [h for h, b in starts if b == scn.index_block]
        if not at:
            return [f"no start of block {scn.index_block} for the index check"]
        begin = at[0] + SETTLE
    else:
        return fails
    counts = [0] * 4
    last = list(trace[0]["read_count"])
    for h, r in enumerate(trace):
        for p in range(4):
            counts[p] += (r["read_count"][p] - last[p]) & 0x3FF
            last[p] = r["read_count"][p]
        if h < begin:
            continue
        keys = {}
        for t in range(16):
            if not (r["run"][t] and r["aligned"][t] and r["enable"][t]):
                continue
            n = r["written"][t]
            if n == 0:
                continue
            position = n + ((r["read_pos"][t] - n + 511) & 0x3FF) - 511
            if position < 0:
                continue
            if position < n:
                index = scn.written[t][position]
            else:
                index = scn.written[t][n - 1] + position - n + 1
            keys[t] = index - counts[t // 4]
        if not keys:
            continue
        values = sorted(keys.values())
        common = max(set(values), key=values.count)
        for t, key in keys.items():
            if abs(key - common) > INDEX_TOL:
                fails.append(f"half {h} track {t}: tape index {key - common:+d} from the others'")
                if len(fails) >= 8:
                    return fails
    return fails


def start_blocks(scn, trace):
    """Half cycle and block of every start.  A start belongs to the block
    whose mark the earliest dating track presented last."""
    period = PREAMBLE + MARK_LEN + scn.blk_len
    dating = range(16) if scn.dating is None else scn.dating
    return [(h, (max(r["index"][t] for t in dating) - PREAMBLE - MARK_LEN) // period)
            for h, r in enumerate(trace) if r["start"]]


def settle(scn, trace, starts):
    """Half cycle from which each track's lane must be aligned whatever the
    model's flags say, and the half cycle from which a stall on every port
    must have left no trace."""
    fails = []
    never = len(trace)
    strict = [never] * 16
    for t, block in scn.lanes_from.items():
        at = [h for h, b in starts if b == block]
        if at:
            strict[t] = at[0] + SETTLE + scn.lanes_after.get(t, 0)
        else:
            fails.append(f"track {t}: no start of block {block}")
    steady = never
    if scn.stall_all is not None:
        first, stop = scn.stall_all
        drained = next((h for h in range(stop, len(trace)) if not any(trace[h]["owed"])), None)
        if drained is None:
            owed = trace[-1]["owed"]
            fails.append(f"owed words never drain after the stall, owed {owed} at the end")
        else:
            after = [h for h, _ in starts if h >= drained]
            if after:
                steady = after[0] + SETTLE
                strict = [min(strict[t], steady) for t in range(16)]
            else:
                fails.append(f"no start after the drain at half {drained}")
    return fails, strict, steady


def events(scn, trace, starts, steady, transfers):
    """NOMARK per block, one start per block, overflow of a stall on every
    port and nothing after it, equal transfers on the ports."""
    fails = []
    if scn.nomarks is not None:
        count = {}
        for h, block in starts:
            count.setdefault(block, []).append(h)
        final = max(count) if count else -1
        for block in range(0, final + 1):
            halves = count.get(block, [])
            if len(halves) != 1:
                fails.append(f"block {block}: starts at halves {halves}, expected one")
        if final < scn.last_block:
            fails.append(f"starts end with block {final}, expected to reach block {scn.last_block}")
        if scn.periodic_starts and starts:
            period = PREAMBLE + MARK_LEN + scn.blk_len
            first_half, first_block = starts[0]
            origin = trace[first_half]["pos"]
            for h, block in starts:
                due = (origin + (block - first_block) * period) & 0x3FF
                if trace[h]["pos"] != due:
                    fails.append(f"half {h}: start of block {block} at {trace[h]['pos']}, expected {due}")
        raised = {}
        for h, r in enumerate(trace):
            tracks = {t for t in range(16) if r["nomark"][t]}
            before = [b for s, b in starts if s < h]
            if tracks and before:
                raised.setdefault(before[-1], set()).update(tracks)
            elif tracks:
                fails.append(f"half {h}: NOMARK on {sorted(tracks)} before any start")
        for block in range(0, final + 1):
            got = raised.get(block, set())
            want = scn.nomarks.get(block, set())
            may = scn.nomark_may.get(block, set())
            if not want <= got <= want | may:
                text = f"block {block}: NOMARK on tracks {sorted(got)}, expected {sorted(want)}"
                fails.append(text + (f" and at most {sorted(may)}" if may else ""))
    if scn.stall_all is not None:
        first, stop = scn.stall_all
        hit = {t for h in range(first, stop) for t in range(16) if trace[h]["ovf"][t]}
        missed = sorted(set(range(16)) - hit)
        if missed:
            fails.append(f"tracks {missed} did not overflow in halves {first} to {stop - 1}")
        late = [(h, t) for h in range(steady, len(trace)) for t in range(16) if trace[h]["ovf"][t]]
        for h, t in late[:4]:
            fails.append(f"half {h} track {t}: overflow after the realigning start")
        after = sum(1 for h, _ in starts if h >= steady)
        if steady < len(trace) and after < scn.starts_after:
            fails.append(f"{after} starts after the realigning start, expected {scn.starts_after}")
        if len(set(transfers)) != 1:
            fails.append(f"transfers {transfers} differ between the ports")
    return fails


def first_word(h, p, r, first, exempt=(), block_shift=None, period=0):
    """The first word of every partition carries consecutive symbols and
    the same symbol index on every aligned, enabled track."""
    fails = []
    for k in range(4):
        t = 4 * p + k
        if not (r["aligned"][t] and r["enable"][t]) or t in exempt:
            continue
        value = r["data"][p][k]
        first[t] = ((value & 0xFF) - (block_shift or {}).get(t, 0) * period) & 0xFF
        if value >> 8 != ((value & 0xFF) + 1) & 0xFF:
            fails.append(f"half {h} track {t}: first pair {value:04x} not consecutive")
    if len(set(first.values())) > 1:
        fails.append(f"half {h} quad {p}: first words {sorted(set(first.values()))} differ")
    return fails


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def case_skew():
    """Spread of 480 samples over all four partitions, odd and even mark
    differences (239 included), rate 1.0, every ready high."""
    scn = Scenario("skew", 9000)
    skews = [0, 480, 239, 1, 240, 120, 77, 478, 2, 479, 300, 13, 241, 400, 100, 55]
    scn.skews = skews
    return scn, {}


def case_prime():
    """Rate 1.0, spread of 480 samples, and tracks whose marks lie at odd
    write counts, among them the latest one, so that the first start leaves
    them at odd read positions while the latest has no data yet.  The
    first word of every partition must be aligned."""
    scn = Scenario("prime", 6000)
    scn.skews = [0, 480, 239, 1, 240, 120, 77, 478, 2, 479, 300, 13, 241, 400, 100, 55]
    scn.heads = {1: 1, 7: 3, 9: 1, 13: 1, 4: 1}
    return scn, {}


def case_rate90():
    """Rate 0.9, isolated det_ready low cycles on partition 1 only; the backlog
    drains without overflow."""
    scn = Scenario("rate90", 12000, rate=0.9, seed=3)
    scn.skews = [scn.rng.randrange(0, 481) for _ in range(16)]
    for c in range(3000, 11000, 40):
        scn.set_range(scn.ready, c, c + 2, 1, 0)
    return scn, {}


def case_nomark():
    """A locked track misses its mark, a track is disabled, a track is in
    dropout for a stretch and a track slips one symbol and is realigned."""
    scn = Scenario("nomark", 12000, rate=0.95, seed=5)
    scn.skews = [scn.rng.randrange(0, 481) for _ in range(16)]
    scn.missing = {5: {2}, 12: {0}}
    for c in range(scn.cycles):
        scn.enable[c][9] = 0
    scn.set_range(scn.drop, 3000, 5000, 2, 1)
    scn.slips = {(14, 1500): True}
    # the slipped track is one symbol early until the next start moves it
    for slot in range(10, 21):
        scn.exempt[slot] = (14,)
    return scn, {"moves": True}


def case_dropback():
    """The latest track is in dropout while the others drain a backlog.  It
    stays counted, so the reads never pass its writes, and its lane is
    aligned and never zero, during the dropout and after it."""
    scn = Scenario("dropback", 9000, rate=0.95, seed=7)
    scn.skews = [scn.rng.randrange(0, 21) for _ in range(16)]
    scn.skews[13] = 60
    scn.set_range(scn.drop, 2400, 4470, 13, 1)
    scn.set_range(scn.ready, 2000, 2080, 0, 0)
    return scn, {}


def case_latemark():
    """Rate 1.0.  The latest tracks miss their marks in block 1 and are in
    dropout across their marks in block 2, so the start goes without them,
    and their marks are found after it or in the cycles around it, one of
    them in the cycle before it.  No such mark may open a round of its own:
    no start moves a track, and every lane stays aligned."""
    scn = Scenario("latemark", 9000, seed=11)
    scn.skews = [scn.rng.randrange(0, 201) for _ in range(16)]
    scn.skews[0] = 300
    period = PREAMBLE + MARK_LEN + scn.blk_len
    for step, t in enumerate((5, 6, 7, 9, 10, 11, 13, 14)):
        scn.skews[t] = 301 + 3 * step
        scn.missing[t] = {1}
        mark = scn.skews[t] + 2 * period + PREAMBLE + MARK_LEN
        scn.set_range(scn.drop, mark - 60, mark + 40, t, 1)
    return scn, {}


def case_recentre(flagged=True):
    """Rate 1.0, BLK_LEN 1024 and a spread of 480 samples.  In three blocks
    a recentre drops one preamble symbol on several tracks, two on one of
    them and on the latest track; the dues stay equal, so no start moves a
    track and every mark leaves in one word."""
    scn = Scenario("recentre", 9000, blk_len=1024, seed=9)
    scn.skews = [0, 480, 239, 1, 240, 120, 77, 478, 2, 479, 300, 13, 241, 400, 100, 55]
    period = PREAMBLE + MARK_LEN + scn.blk_len
    for block, tracks in ((2, (0, 3, 6, 9, 10)), (3, (1, 4, 7, 11, 12, 14)), (4, (2, 5, 8, 13, 15))):
        for t in tracks:
            scn.drops[(t, block * period + 13)] = 2 if t in (9, 1, 5) else 1
    scn.flagged = flagged
    return scn, {}


def case_earlymiss():
    """Rate 1.0 and BLK_LEN 512 (period 608).  Track 3 is the earliest at
    skew 0, every other track lies 140 to 480 samples later, and all are
    locked and aligned from block 0.  Track 3 misses its block-3 mark.
    Track 3 must keep its base and raise NOMARK at the block-3 start alone,
    and no other track may raise it at any start.  There is exactly one
    start per block, no stream jumps and nothing overflows.  From the
    block-0 start on, every enabled lane, track 3's included, is non-zero
    and carries the symbol index of the others."""
    scn = Scenario("earlymiss", 6500, seed=13)
    scn.skews = [scn.rng.randrange(140, 481) for _ in range(16)]
    scn.skews[3] = 0
    scn.skews[8] = 140
    scn.skews[15] = 480
    scn.missing = {3: {3}}
    scn.nomarks = {3: {3}}
    scn.last_block = 8
    scn.lanes_from = dict.fromkeys(range(16), 0)
    return scn, {}


def first_mark(name):
    scn = Scenario(name, 9000, blk_len=1024, seed=19)
    scn.skews = [scn.rng.randrange(0, 449) for _ in range(16)]
    scn.skews[0] = 0
    scn.skews[9] = 448
    scn.last_block = 7
    scn.lanes_from = dict.fromkeys(range(16), 0)
    scn.lanes_from[5] = 1
    return scn


def case_firstmiss():
    """Rate 1.0 and BLK_LEN 1024.  Track 5 is the latest at skew 474, the
    others lie at 0 to 448.  Its block-0 mark is missing, so it is neither
    locked nor found before its block-1 mark.  Track 5 alone must raise
    NOMARK at the block-0 start, and no track at any later start.  There is
    exactly one start per block, no stream jumps and nothing overflows.
    Every other track is aligned and non-zero from the block-0 start on,
    and track 5 from the block-1 start on."""
    scn = first_mark("firstmiss")
    scn.skews[5] = 474
    scn.missing = {5: {0}}
    scn.nomarks = {0: {5}}
    return scn, {}


def case_firstdrop():
    """As firstmiss, with every mark present and track 5 in dropout across
    its block-0 mark, which comes 20 samples after the latest other mark,
    so the block-0 start goes without it and its mark is found after that
    start.  Track 5 may raise NOMARK at the block-0 start, and no track may
    raise it anywhere else.  There is exactly one start per block, no
    stream jumps and nothing overflows.  Every other track is aligned and
    non-zero from the block-0 start on, and track 5 from the block-1 start
    on."""
    scn = first_mark("firstdrop")
    scn.skews[5] = max(scn.skews[:5] + scn.skews[6:]) + 20
    mark = scn.skews[5] + PREAMBLE + MARK_LEN
    scn.set_range(scn.drop, mark - 40, mark + 40, 5, 1)
    scn.nomarks = {}
    scn.nomark_may = {0: {5}}
    return scn, {}


def case_firstlate():
    """As firstmiss, with the other tracks at 0 to 260, so that track 5 lies
    214 samples after the latest of them.  The block-1 round waits for it,
    although it has no lock, because it is not aligned.  It takes that
    start with its mark, ahead of its write count by far more than 64
    symbols, and the reads wait for its data.  Track 5 must raise NOMARK at
    the block-0 start alone, no other track raises it, nothing overflows,
    and track 5 is aligned and non-zero from the block-1 start on."""
    scn = first_mark("firstlate")
    scn.skews = [scn.rng.randrange(0, 261) for _ in range(16)]
    scn.skews[0] = 0
    scn.skews[9] = 260
    scn.skews[5] = 474
    scn.missing = {5: {0}}
    scn.nomarks = {0: {5}}
    return scn, {}


def case_falsefirst():
    """As firstmiss, with a false first-data flag on track 5 40 symbols after
    the place of its missing block-0 mark.  The first start takes that flag
    as the track's mark, so track 5 is aligned 40 symbols off.  At the
    block-1 start its true mark is found off and it keeps its base, at the
    block-2 start it is off again and takes the start.  Track 5 must raise
    NOMARK at the block-1 start alone, no other track raises it, nothing
    overflows, and track 5 is aligned and non-zero from the block-2 start
    on."""
    scn = first_mark("falsefirst")
    scn.missing = {5: {0}}
    scn.false_marks = {5: {PREAMBLE + MARK_LEN + 40}}
    scn.nomarks = {1: {5}}
    scn.lanes_from[5] = 2
    # the track is off until the block-2 start
    for slot in range(23):
        scn.exempt[slot] = (5,)
    return scn, {}


def case_silentup():
    """Rate 1.0 and BLK_LEN 512.  Tracks 3, 6, 9 and 12 are in dropout and
    give no mark until cycle 6000, so they are never aligned and never
    locked, and det_ready is low in two of every three cycles on every port
    around the marks of the next two blocks.  Their first marks after that
    are found, with or after a start, and each of them lines up at a later
    start with a mark of its own.  No other track raises NOMARK or moves,
    nothing overflows, and the four tracks are aligned and non-zero from the
    block-12 start on."""
    scn = Scenario("silentup", 16000, blk_len=512, seed=3)
    scn.skews = [scn.rng.randrange(0, 61) for _ in range(16)]
    scn.skews[5] = 130
    period = PREAMBLE + MARK_LEN + scn.blk_len
    silent = (3, 6, 9, 12)
    for t in silent:
        scn.missing[t] = {b for b in range(40) if b * period + scn.skews[t] < 6000}
        scn.set_range(scn.drop, 0, 6000, t, 1)
    first = 6000 // period + 1
    for block in (first, first + 1):
        mark = block * period + 30
        for c in range(mark - 60, mark + 200, 6):
            for p in range(4):
                scn.set_range(scn.ready, c, c + 4, p, 0)
    scn.nomarks = {b: set(silent) for b in range(first)}
    scn.nomark_may = {b: set(silent) for b in range(first, first + 2)}
    scn.last_block = 20
    scn.lanes_from = dict.fromkeys(range(16), 0)
    for t in silent:
        scn.lanes_from[t] = first + 2
    return scn, {}


def case_twofalse():
    """Rate 1.0, BLK_LEN 1024.  Tracks 0 and 1, the earliest and both in
    partition 0, miss their block-3 marks and carry false first-data flags
    20 and 40 symbols after them, so the first aligned mark of partition 0
    is false.  The other partitions' candidates carry the round.  Tracks 0
    and 1 must raise NOMARK at the block-3 start alone, every block has one
    start, nothing overflows and every lane stays aligned."""
    scn = Scenario("twofalse", 9000, blk_len=1024, seed=23)
    scn.skews = [max(scn.rng.randrange(0, 201), 100) for _ in range(16)]
    scn.skews[0] = 0
    scn.skews[1] = 10
    period = PREAMBLE + MARK_LEN + scn.blk_len
    scn.missing = {0: {3}, 1: {3}}
    scn.false_marks = {0: {3 * period + PREAMBLE + MARK_LEN + 20}, 1: {3 * period + PREAMBLE + MARK_LEN + 40}}
    scn.nomarks = {3: {0, 1}}
    scn.last_block = 7
    scn.lanes_from = dict.fromkeys(range(2, 16), 0)
    scn.lanes_from[0] = 4
    scn.lanes_from[1] = 4
    return scn, {}


def case_twoslips():
    """Rate 1.0, BLK_LEN 512.  In block 2, track 0 slips two symbols and
    track 1 one, so partition 0 votes for a due that no other track has.
    Every block has one start, nothing overflows, no NOMARK is raised, and
    both tracks are realigned and every lane aligned from the block-4 start
    on."""
    scn = Scenario("twoslips", 8000, blk_len=512, seed=5)
    scn.skews = [scn.rng.randrange(0, 201) for _ in range(16)]
    period = PREAMBLE + MARK_LEN + scn.blk_len
    at = 2 * period + 300
    scn.slips = {(0, at): True, (0, at + 50): True, (1, at): True}
    scn.nomarks = {}
    scn.last_block = 10
    scn.lanes_from = dict.fromkeys(range(2, 16), 0)
    scn.lanes_from[0] = 4
    scn.lanes_from[1] = 4
    # the slipped tracks are off until the block-3 start moves them
    for slot in range(12, 30):
        scn.exempt[slot] = (0, 1)
    return scn, {"moves": True}


def false_mark(name, data):
    scn = Scenario(name, 9000, blk_len=1024, seed=23)
    scn.skews = [scn.rng.randrange(140, 341) for _ in range(16)]
    period = PREAMBLE + MARK_LEN + scn.blk_len
    scn.missing = {0: {3}}
    scn.false_marks = {0: {3 * period + PREAMBLE + MARK_LEN + data}}
    scn.nomarks = {3: {0}}
    scn.last_block = 7
    scn.lanes_from = dict.fromkeys(range(1, 16), 0)
    scn.lanes_from[0] = 4
    return scn, {}


def case_falsemark():
    """Rate 1.0, BLK_LEN 1024 and skews of 140 to 340 samples.  Track 0
    misses its block-3 mark, and a false first-data flag lies at data
    symbol 171 of block 3, 171 symbols after the missing one.  The false
    flag must move no track.  Track 0 raises NOMARK at the block-3 start,
    no track raises it at any other start, and there is exactly one start
    per block.  The other 15 tracks keep their bases, so they are aligned
    and non-zero from the block-0 start on and no stream jumps.  Track 0 is
    aligned and non-zero from the block-4 start on, and nothing
    overflows."""
    return false_mark("falsemark", 171)


def case_falselate():
    """As falsemark, with the false flag 200 symbols before the end of block
    3's data, after the block-3 start.  The expectations are the same."""
    return false_mark("falselate", 1024 - 200)


def case_stallall():
    """BLK_LEN 512, skews of 160 to 320 samples, and a rate that falls
    linearly from 1.0 to 0.9 over the first 9500 symbols and then holds.
    From cycle 11000 det_ready is low on every port for 320 half cycles,
    then high for good.  Every one of the 16 tracks must overflow during
    the stall.  The owed words then drain to zero on every port, and from
    the first start after the drain no track overflows again, every enabled
    lane is non-zero and aligned and no stream jumps, over at least three
    more starts.  At the end every port has transferred the same number of
    words."""
    scn = Scenario("stallall", 30000, seed=29)
    scn.ramp = (0, 9500, 0.9)
    scn.skews = [scn.rng.randrange(160, 321) for _ in range(16)]
    scn.stall_every_port(11000, 320)
    scn.starts_after = 3
    return scn, {"expect_ovf": True, "moves": True}


def case_period1024():
    """Rate 1.0 and BLK_LEN 928, so the period is exactly 1024 symbols and
    every block's mark lies at the same write count.  Skews of 0 to 480
    samples.  Track 9, locked, misses its block-3 mark.  Track 9 must raise
    NOMARK at the block-3 start and at no other, so its marks of block 4
    and later are found, and no other track may raise it.  There is exactly
    one start per block, no stream jumps and nothing overflows, and every
    enabled lane is non-zero and aligned from the block-0 start on."""
    scn = Scenario("period1024", 9500, blk_len=928, seed=17)
    scn.skews = [scn.rng.randrange(0, 481) for _ in range(16)]
    scn.skews[2] = 0
    scn.skews[11] = 480
    scn.missing = {9: {3}}
    scn.nomarks = {3: {9}}
    scn.last_block = 8
    scn.lanes_from = dict.fromkeys(range(16), 0)
    return scn, {}


def case_alldrop():
    """Rate 1.0, BLK_LEN 1024 and skews of 12 to 468 samples, track 2 the
    earliest.  Every track is locked and aligned from block 0.  Every track
    enters dropout after the block-2 start and leaves it after the block-5
    marks, while its signal and its marks go on unchanged.  With every
    track in dropout each round waits for every track as usual, so every
    block has exactly one start, at the due that the found tracks share.
    Every start is a whole number of periods from the block-0 start, no
    track moves and no track raises NOMARK.  No stream jumps, nothing
    overflows, and every lane is aligned and non-zero from the block-0
    start on."""
    scn = Scenario("alldrop", 9000, blk_len=1024, seed=31)
    scn.skews = [scn.rng.randrange(12, 469) for _ in range(16)]
    scn.skews[2] = 12
    scn.skews[9] = 468
    period = PREAMBLE + MARK_LEN + scn.blk_len
    for t in range(16):
        scn.set_range(scn.drop, 2 * period + 700, 5 * period + 700, t, 1)
    scn.nomarks = {}
    scn.periodic_starts = True
    scn.last_block = 7
    scn.lanes_from = dict.fromkeys(range(16), 0)
    return scn, {}


def case_latefirst():
    """Rate 1.0, BLK_LEN 1024 and skews of 0 to 480 samples, track 1 the
    latest at 480.  Every track is already sending at reset, and the
    block-0 mark of every track but track 1 has passed, so the first round
    holds track 1's mark alone and times out.  Every track but track 1
    raises NOMARK at that start.  The start on the old mark must not leave
    track 1 so far behind its writes that the tracks leading it overflow.
    There is exactly one start per block and no other NOMARK, nothing
    overflows, no stream jumps, and every lane is aligned and non-zero from
    the block-1 start on."""
    scn = Scenario("latefirst", 9000, blk_len=1024, seed=37)
    scn.skews = [scn.rng.randrange(0, 471) for _ in range(16)]
    scn.skews[6] = 0
    scn.skews[1] = 480
    # every track sends from cycle 0, track 1 five symbols before its mark
    head = PREAMBLE + MARK_LEN - 5 + max(scn.skews)
    scn.heads = {t: head - scn.skews[t] for t in range(16)}
    scn.skews = [0] * 16
    scn.nomarks = {0: set(range(16)) - {1}}
    scn.last_block = 7
    scn.lanes_from = dict.fromkeys(range(16), 1)
    return scn, {}


def case_earlynext():
    """Rate 1.0 and BLK_LEN 512 (period 608).  Track 12 is the earliest at
    skew 40 and misses its block-0 mark, every other track lies at 140 to
    480.  Its block-1 mark comes shortly before the first round would time
    out and must not join that round.  Track 12 alone raises NOMARK at the
    block-0 start and no track at any later one.  There is exactly one
    start per block, no stream jumps and nothing overflows.  Every other
    track is aligned and non-zero from the block-0 start on, and track 12
    from the block-1 start on."""
    scn = Scenario("earlynext", 7000, blk_len=512, seed=41)
    scn.skews = [scn.rng.randrange(140, 481) for _ in range(16)]
    scn.skews[12] = 40
    scn.skews[3] = 140
    scn.skews[14] = 480
    scn.missing = {12: {0}}
    # a first start after track 12's block-1 mark still belongs to block 0
    scn.dating = [t for t in range(16) if t != 12]
    scn.nomarks = {0: {12}}
    scn.last_block = 9
    scn.lanes_from = dict.fromkeys(range(16), 0)
    scn.lanes_from[12] = 1
    return scn, {}


def case_latejoin():
    """Rate 1.0 and BLK_LEN 512.  Track 7 is the latest at skew 456 and
    misses its block-0 mark, track 4 lies at 60 and the others at 0 to 420.
    Later rounds wait for track 7 only a short time, so its marks can come
    after the start.  Track 7 must raise NOMARK at the block-0 start and
    may raise it at the block-1 start.  A track that is not aligned takes a
    start only with a mark of that start's block, no other track raises
    NOMARK, there is exactly one start per block and nothing overflows.
    Every other track is aligned and non-zero from the block-0 start on,
    and track 7 from the block-2 start on."""
    scn = Scenario("latejoin", 9000, blk_len=512, seed=43)
    scn.skews = [scn.rng.randrange(0, 421) for _ in range(16)]
    scn.skews[4] = 60
    scn.skews[7] = 456
    scn.missing = {7: {0}}
    scn.nomarks = {0: {7}}
    scn.nomark_may = {1: {7}}
    scn.last_block = 12
    scn.lanes_from = dict.fromkeys(range(16), 0)
    scn.lanes_from[7] = 2
    return scn, {}


def case_dropjoin():
    """Rate 1.0 and BLK_LEN 512, the others at 100 to 300.  Track 13 is in
    dropout throughout at skew 416, so no round waits for it and its marks
    come after the starts.  Track 6 at skew 380 is enabled in the data of
    block 1, after the block-1 start, and its marks also come after the
    starts.  Neither track may take a start with a mark of an earlier
    block.  Both may raise NOMARK at any start, no other track raises it,
    there is exactly one start per block and nothing overflows.  Every
    other track is aligned and non-zero from the block-0 start on, track
    13 from the block-1 start on and track 6 from the block-3 start on."""
    scn = Scenario("dropjoin", 11000, blk_len=512, seed=47)
    scn.skews = [scn.rng.randrange(100, 301) for _ in range(16)]
    scn.skews[0] = 100
    scn.skews[11] = 300
    scn.skews[13] = 416
    scn.skews[6] = 380
    period = PREAMBLE + MARK_LEN + scn.blk_len
    scn.set_range(scn.drop, 0, scn.cycles, 13, 1)
    scn.set_range(scn.enable, 0, 2 * period, 6, 0)
    scn.nomarks = {}
    scn.nomark_may = {b: {6, 13} for b in range(20)}
    scn.last_block = 15
    scn.lanes_from = dict.fromkeys(range(16), 0)
    scn.lanes_from[13] = 1
    scn.lanes_from[6] = 3
    return scn, {}


def case_period1024b():
    """Rate 1.0 and BLK_LEN 928 (period 1024 symbols).  Track 10 is the
    earliest at skew 20, the others lie at 120 to 480.  Track 12 is enabled
    and never gives a mark, so every round waits the longest time for it.
    Track 10 misses its block-3 mark.  Track 12 must raise NOMARK at every
    start, and track 10 at the block-3 start alone, so its later marks are
    found.  No other track raises it, there is exactly one start per block,
    no stream jumps and nothing overflows, and every lane but track 12's is
    aligned and non-zero from the block-0 start on."""
    scn = Scenario("period1024b", 9500, blk_len=928, seed=53)
    scn.skews = [scn.rng.randrange(120, 481) for _ in range(16)]
    scn.skews[10] = 20
    scn.skews[5] = 480
    period = PREAMBLE + MARK_LEN + scn.blk_len
    scn.missing = {10: {3}, 12: set(range(scn.cycles // period + 1))}
    scn.nomarks = {b: {12} for b in range(12)}
    scn.nomarks[3] = {10, 12}
    scn.last_block = 8
    scn.lanes_from = {t: 0 for t in range(16) if t != 12}
    return scn, {}


def near_next(name, gap):
    """Rate 1.0 and BLK_LEN 512 (period 608).  Track 4 is the earliest and
    misses its block-0 mark, and the earliest other track lies GAP samples
    after it, the others up to 324 samples later still.  Its block-1 mark
    then comes 608 - GAP samples after the round's first mark, at least 484
    for a GAP of 124 and less, and must stay out of the first round and its
    late window.  Track 4 alone raises NOMARK at the block-0 start and no
    track at any later one.  There is exactly one start per block, no
    stream jumps and nothing overflows.  Every other track is aligned and
    non-zero from the block-0 start on, and track 4 from the block-1 start
    on."""
    scn = Scenario(name, 7000, blk_len=512, seed=59)
    scn.skews = [scn.rng.randrange(40 + gap, 40 + gap + 325) for _ in range(16)]
    scn.skews[4] = 40
    scn.skews[9] = 40 + gap
    scn.skews[14] = 40 + gap + 324
    scn.missing = {4: {0}}
    scn.dating = [t for t in range(16) if t != 4]
    scn.nomarks = {0: {4}}
    scn.last_block = 9
    scn.lanes_from = dict.fromkeys(range(16), 0)
    scn.lanes_from[4] = 1
    return scn, {}


def case_nextnear():
    return near_next("nextnear", 109)


def case_nextedge():
    return near_next("nextedge", 124)


def near_window(name, gap):
    """Rate 1.0 and BLK_LEN 512.  Track 7 is the earliest at skew 40, and
    the others lie GAP to GAP + 324 samples after it.  Track 7 is disabled
    until just after its block-2 mark, so the block-2 round, whose held due
    comes from the aligned tracks, goes without it and positions it.  Its
    block-3 mark comes 608 - GAP samples after that round's first mark, at
    least 484 for a GAP of 124 and less, and must stay out of the late
    window of the block-2 start.  Track 7 raises NOMARK at the block-2
    start alone, and no other track at any start.  There is exactly one
    start per block and nothing overflows.  Every other track is aligned
    and non-zero from the block-0 start on, and track 7 from the block-3
    start on."""
    scn = Scenario(name, 7000, blk_len=512, seed=61)
    scn.skews = [scn.rng.randrange(40 + gap, 40 + gap + 325) for _ in range(16)]
    scn.skews[7] = 40
    scn.skews[2] = 40 + gap
    scn.skews[11] = 40 + gap + 324
    period = PREAMBLE + MARK_LEN + scn.blk_len
    mark = scn.skews[7] + 2 * period + PREAMBLE + MARK_LEN
    scn.set_range(scn.enable, 0, mark + 8, 7, 0)
    scn.dating = [t for t in range(16) if t != 7]
    scn.nomarks = {2: {7}}
    scn.last_block = 9
    scn.lanes_from = {t: 0 for t in range(16) if t != 7}
    scn.lanes_from[7] = 3
    return scn, {}


def case_windownear():
    return near_window("windownear", 112)


def case_windowedge():
    return near_window("windowedge", 124)


def case_farlate():
    """Rate 1.0 and BLK_LEN 1024.  Track 13 misses its block-0 mark and
    lies 283 samples after the latest other track, the others at 0 to 179.
    The block-1 round waits for it, and it takes that start with its mark
    about 275 symbols ahead of its write count.  The reads wait for its
    data, so it must not overflow.  Track 13 alone raises NOMARK at the
    block-0 start and no track at any later one.  There is exactly one
    start per block and nothing overflows.  Every other track is aligned
    and non-zero from the block-0 start on, and track 13 from the block-1
    start on."""
    scn = Scenario("farlate", 9000, blk_len=1024, seed=67)
    scn.skews = [scn.rng.randrange(0, 180) for _ in range(16)]
    scn.skews[0] = 0
    scn.skews[6] = 179
    scn.skews[13] = 462
    scn.missing = {13: {0}}
    scn.nomarks = {0: {13}}
    scn.last_block = 6
    scn.lanes_from = dict.fromkeys(range(16), 0)
    scn.lanes_from[13] = 1
    return scn, {}


def case_farjoin():
    """Rate 1.0 and BLK_LEN 512.  Track 2 misses its block-0 mark and lies
    273 samples after the latest other track, the others at 0 to 171.  The
    block-1 round waits only 64 cycles for it, so it joins in the late
    window with its mark about 265 symbols ahead of its write count, and
    must not overflow.  Track 2 raises NOMARK at the block-0 start and may
    raise it at the block-1 start, and no other track raises it.  There is
    exactly one start per block and nothing overflows.  Every other track
    is aligned and non-zero from the block-0 start on, and track 2 from
    the block-2 start on."""
    scn = Scenario("farjoin", 7000, blk_len=512, seed=71)
    scn.skews = [scn.rng.randrange(0, 172) for _ in range(16)]
    scn.skews[0] = 0
    scn.skews[9] = 171
    scn.skews[2] = 444
    scn.missing = {2: {0}}
    scn.nomarks = {0: {2}}
    scn.nomark_may = {1: {2}}
    scn.last_block = 9
    scn.lanes_from = dict.fromkeys(range(16), 0)
    scn.lanes_from[2] = 2
    return scn, {}


def case_blockoff():
    """Rate 1.0 and BLK_LEN 512.  Track 4 is the earliest at skew 0 and
    misses its block-0 mark, and the others lie 150 to 300 samples after
    it.  Its block-1 mark comes 458 samples after the round's first mark,
    inside the round, and is taken as its block-0 mark, the limit that the
    specification leaves.  Track 4 is then aligned one block off: its lane
    carries the symbols of the next block, no start finds it off, no track
    raises NOMARK and nothing overflows.  There is exactly one start per
    block, and every lane is aligned and non-zero from the block-0 start
    on."""
    scn = Scenario("blockoff", 7000, blk_len=512, seed=73)
    scn.skews = [scn.rng.randrange(150, 301) for _ in range(16)]
    scn.skews[4] = 0
    scn.skews[8] = 150
    scn.skews[12] = 300
    scn.missing = {4: {0}}
    scn.dating = [t for t in range(16) if t != 4]
    scn.block_shift = {4: 1}
    scn.nomarks = {}
    scn.last_block = 9
    scn.lanes_from = dict.fromkeys(range(16), 0)
    return scn, {}


def case_roundfar():
    """Rate 1.0 and BLK_LEN 1024.  Track 0 lies at skew 0 and track 5 at
    480, with every other track between them.  Track 9 misses its block-0
    mark, so the first round runs to its time-out, and track 5's mark,
    480 samples after the round's first, must still be taken with that
    start.  Track 9 alone raises NOMARK at the block-0 start and no track
    at any later one.  There is exactly one start per block and nothing
    overflows.  Every other track is aligned and non-zero from the block-0
    start on, and track 9 from the block-1 start on."""
    scn = Scenario("roundfar", 9000, blk_len=1024, seed=79)
    scn.skews = [scn.rng.randrange(0, 481) for _ in range(16)]
    scn.skews[0] = 0
    scn.skews[5] = 480
    scn.missing = {9: {0}}
    scn.nomarks = {0: {9}}
    scn.last_block = 6
    scn.lanes_from = dict.fromkeys(range(16), 0)
    scn.lanes_from[9] = 1
    return scn, {}


def case_windowfar():
    """Rate 1.0 and BLK_LEN 512.  Track 0 lies at skew 0 and track 11 at
    480, the others at 0 to 300.  Track 11 misses its block-0 mark, so it
    is not aligned at the block-1 round, which waits only 64 cycles for it.
    Its block-1 mark, 480 samples after the round's first, comes after the
    start and must be taken in that start's late window.  Track 11 raises
    NOMARK at the block-0 start and may raise it at the block-1 start, and
    no other track raises it.  There is exactly one start per block and
    nothing overflows.  Every other track is aligned and non-zero from the
    block-0 start on, and track 11 from the block-2 start on."""
    scn = Scenario("windowfar", 7000, blk_len=512, seed=83)
    scn.skews = [scn.rng.randrange(0, 301) for _ in range(16)]
    scn.skews[0] = 0
    scn.skews[11] = 480
    scn.missing = {11: {0}}
    scn.nomarks = {0: {11}}
    scn.nomark_may = {1: {11}}
    scn.last_block = 9
    scn.lanes_from = dict.fromkeys(range(16), 0)
    scn.lanes_from[11] = 2
    return scn, {}


def case_windowheld():
    """Rate 1.0 and BLK_LEN 512 (period 608).  Track 9 lies 121 samples
    before track 8 and the other 14 tracks 57 to 351 samples after track
    8.  Tracks 8 and 9 are disabled until 35 samples before track 8's
    block-2 mark and 8 samples after track 9's, so track 8's mark, not
    aligned, opens the block-2 round, and the held due is set by the first
    aligned mark 57 samples later.  Track 9's block-3 mark comes 487
    samples after the round's first mark and must stay out of the late
    window of the block-2 start.  Track 9 alone raises NOMARK, at the
    block-2 start.  There is exactly one start per block and nothing
    overflows.  The other tracks are aligned and non-zero from the block-0
    start on, track 8 from the block-2 start and track 9 from the block-3
    start."""
    scn = Scenario("windowheld", 7000, blk_len=512, seed=73)
    scn.skews = [scn.rng.randrange(186, 481) for _ in range(16)]
    scn.skews[9] = 8
    scn.skews[8] = 129
    scn.skews[0] = 186
    scn.skews[15] = 480
    period = PREAMBLE + MARK_LEN + scn.blk_len
    mark = [scn.skews[t] + 2 * period + PREAMBLE + MARK_LEN for t in range(16)]
    scn.set_range(scn.enable, 0, mark[8] - 35, 8, 0)
    scn.set_range(scn.enable, 0, mark[9] + 8, 9, 0)
    scn.dating = [t for t in range(16) if t not in (8, 9)]
    scn.nomarks = {2: {9}}
    scn.last_block = 9
    scn.lanes_from = {t: 0 for t in range(16) if t not in (8, 9)}
    scn.lanes_from[8] = 2
    scn.lanes_from[9] = 3
    scn.index_block = 4
    return scn, {}


def case_stallahead():
    """BLK_LEN 1024, skews within 80 samples either way and a rate that
    falls linearly from 1.0 to 0.9 over the first 9500 symbols.  From cycle
    11000 det_ready is low on port 2 alone for 320 half cycles.  Tracks 8
    to 11 overflow, and a start that takes their fresh marks while the port
    still owes words leaves them behind their writes, where they must
    overflow again rather than be held as ahead.  From the first start
    after the owed words have drained, every aligned track must read the
    same tape index as the others at each read count."""
    scn = Scenario("stallahead", 26000, blk_len=1024, seed=79)
    scn.ramp = (0, 9500, 0.9)
    scn.skews = [scn.rng.randrange(80, 241) for _ in range(16)]
    scn.stall_port(2, 11000, 320)
    return scn, {"expect_ovf": True, "moves": True}


def case_falseahead():
    """Rate 1.0 and BLK_LEN 1024.  Track 8 lies 215 samples before the
    other tracks, which lie within 30 samples.  Track 3 misses its marks
    of blocks 0 to 3 and has a false first-data flag 408 symbols into the
    data of block 3, and track 8 misses its block-3 mark.  The false flag
    comes when the reads could no longer wait for it without overflowing
    track 8, so it must move no track.  Track 3 raises NOMARK at the starts
    of blocks 0 to 3, track 8 at the block-3 start, and no track at a later
    start.  There is exactly one start per block and nothing overflows.
    Every track but track 3 is aligned and non-zero from the block-0 start
    on, and track 3 from the block-4 start."""
    scn = Scenario("falseahead", 9000, blk_len=1024, seed=83)
    scn.skews = [scn.rng.randrange(220, 251) for _ in range(16)]
    scn.skews[8] = 5
    scn.skews[3] = 230
    scn.skews[0] = 220
    scn.skews[15] = 250
    period = PREAMBLE + MARK_LEN + scn.blk_len
    scn.missing = {3: {0, 1, 2, 3}, 8: {3}}
    scn.false_marks = {3: {3 * period + PREAMBLE + MARK_LEN + 408}}
    scn.dating = [t for t in range(16) if t not in (3, 8)]
    scn.nomarks = {0: {3}, 1: {3}, 2: {3}, 3: {3, 8}}
    scn.last_block = 6
    scn.lanes_from = {t: 0 for t in range(16) if t != 3}
    scn.lanes_from[3] = 4
    scn.index_block = 4
    return scn, {}


def case_oldflag():
    """Rate 1.0 and BLK_LEN 512 (period 608).  Only tracks 0, 6, 11 and 14
    are enabled, track 6 73, track 11 86 and track 14 437 samples after
    track 0.  Tracks 0, 6 and 11 miss their block-2 marks, so track 14's
    block-2 mark, one aligned mark of four, makes no start: its round
    closes without a start until track 0's writes have passed its due by
    512 symbols, and then stays open on that old flag until the block-3
    marks come.  The window of the block-3 start must still end 241 cycles
    after track 0's block-3 mark, so that track 14's block-3 mark, 437
    samples after it, is taken in the window.  Nothing overflows, and every
    enabled track is aligned and non-zero from the block-0 start on and at
    the others' tape index from the block-4 start on."""
    scn = Scenario("oldflag", 8000, blk_len=512, seed=89)
    scn.skews = [0] * 16
    scn.skews[0] = 13
    scn.skews[6] = 86
    scn.skews[11] = 99
    scn.skews[14] = 450
    for t in range(16):
        if t not in (0, 6, 11, 14):
            scn.set_range(scn.enable, 0, scn.cycles, t, 0)
    scn.missing = {0: {2}, 6: {2}, 11: {2}}
    scn.lanes_from = dict.fromkeys((0, 6, 11, 14), 0)
    scn.index_block = 4
    return scn, {}


def case_stall(extra):
    """Largest spread at rate 1.0 and one stall of det_ready on partition 0;
    the budget holds, one cycle more overflows."""
    scn = Scenario(f"stall{extra}", 5000)
    scn.skews = [0] * 16
    scn.skews[0] = 480
    scn.skews[15] = 0
    scn.set_range(scn.ready, 3000, 3000 + 2 * (STALL_BUDGET + extra), 0, 0)
    return scn, {"expect_ovf": extra > 0, "moves": extra > 0}


STALL_BUDGET = 0


def stall_budget():
    """Largest number of half-rate cycles with det_ready low at the largest
    spread before an overflow, found from the model."""
    good = 0
    for n in range(0, 40):
        scn = Scenario("budget", 5000)
        scn.skews = [0] * 16
        scn.skews[0] = 480
        scn.set_range(scn.ready, 3000, 3000 + 2 * n, 0, 0)
        _, _, trace = run(scn)
        if any(any(r["ovf"]) for r in trace):
            return good
        good = n
    return good


def main():
    global STALL_BUDGET
    out = sys.argv[1]
    names = sys.argv[2:] or ["skew", "prime", "rate90", "nomark", "dropback", "latemark", "recentre",
                            "stall", "earlymiss", "firstmiss", "firstdrop", "firstlate", "falsefirst", "silentup", "twofalse", "twoslips", "falsemark", "falselate",
                            "stallall", "period1024", "alldrop", "latefirst", "earlynext", "latejoin", "dropjoin",
                            "period1024b", "nextnear", "nextedge", "windownear", "windowedge", "farlate", "farjoin", "blockoff",
                            "roundfar", "windowfar", "windowheld", "stallahead", "falseahead", "oldflag"]
    os.makedirs(out, exist_ok=True)
    cases = []
    for name in names:
        if name == "stall":
            STALL_BUDGET = stall_budget()
            print(f"stall budget {STALL_BUDGET} half-rate cycles")
            cases += [case_stall(0), case_stall(1)]
        else:
            cases.append(globals()["case_" + name]())
    failed = False
    if "recentre" in names:
        # without the flags (the design before the drop record) the case fails
        scn, opts = case_recentre(flagged=False)
        fails, _ = check(scn, run(scn)[2])
        print(f"recentre without skip flags: {len(fails)} property failures")
        failed |= not fails
    for scn, opts in cases:
        stim, exp, trace = run(scn)
        fails, transfers = check(scn, trace, opts.get("expect_ovf", False), opts.get("moves", False))
        starts = sum(r["start"] for r in trace)
        print(f"{scn.name}: {scn.cycles} cycles, transfers {transfers}, starts {starts}, "
              f"max owed {max(max(r['owed']) for r in trace)}")
        for f in fails[:10]:
            print("  model property:", f)
        if len(fails) > 10:
            print(f"  model property: {len(fails) - 10} more failures")
        failed |= bool(fails)
        with open(os.path.join(out, scn.name + ".stim"), "w") as fh:
            for w in stim:
                fh.write(f"{w:061x}\n")
        with open(os.path.join(out, scn.name + ".exp"), "w") as fh:
            for w in exp:
                fh.write(f"{w:076x}\n")
        with open(os.path.join(out, scn.name + ".cycles"), "w") as fh:
            fh.write(f"{scn.cycles}\n")
        with open(os.path.join(out, scn.name + ".blklen"), "w") as fh:
            fh.write(f"{scn.blk_len}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
