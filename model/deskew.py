#!/usr/bin/env python3
# ============================================================================
# deskew.py
# Bit-exact clock-cycle model of the deskew path
# ============================================================================
"""Each class holds the registers of one RTL unit.  A clk_smp edge ends every
model cycle and a clk_half edge ends every odd one.  comb() gives the
combinational values from the registers and inputs of the cycle, and the
edge methods compute the next registers from them."""

FILL_LIMIT = 508
BEHIND = 960
DUE_LEAD = 16
ROUND_LIMIT = 235
ALIGNED_LIMIT = 242
SPREAD_LIMIT = 480
HOLDOFF = 5
OWED_MAX = 0x1FF
MEMBER_TOL = 8
PASSED_TOL = 16
AGE_LIMIT = 480
FRESH_AGE = 128
AHEAD_MAX = 512


def wrap10(value):
    return value & 0x3FF


def later(a, b):
    return (a ^ 0x200) > (b ^ 0x200)


def pick(a, b):
    """Candidates are (valid, distance, due); a wins a tie."""
    if b[0] and (not a[0] or later(b[1], a[1])):
        return b
    return a


# ----------------------------------------------------------------------------
# deskew_fifo
# ----------------------------------------------------------------------------
class Fifo:
    def __init__(self):
        # clk_smp
        self.sym_count = 0
        self.low_byte = 0
        self.pair_data = 0
        self.pair_toggle = 0
        self.mark_smp = 0
        self.mark_toggle = 0
        self.skip_smp = 0
        self.skip_count_smp = 0
        self.skip_toggle = 0
        # clk_half
        self.pair_seen = 0
        self.wr_en = 0
        self.wr_data = 0
        self.wr_count = 0
        self.read_pos = 0
        self.run = 0
        self.aligned = 0
        self.mark_seen = 0
        self.mark_pos = 0
        self.found = 0
        self.skip_seen = 0
        self.drop_pos = 0
        self.drop_count = 0
        self.missed = 0
        self.late_mark = 0
        self.suspect = 0
        self.ahead = 0
        self.sram_odd = 0
        self.sram_repeat = 0
        self.sram_lane = 0
        self.rd_q = 0
        self.rd_odd = 0
        self.rd_repeat = 0
        self.rd_lane = 0
        self.prev_entry = 0
        self.skid_data = 0
        self.out_data = 0
        self.mem = [0] * 256
        self.dout = 0

    def smp_edge(self, valid, first, data, skip=0):
        if not valid:
            return
        count = self.sym_count
        self.sym_count = wrap10(count + 1)
        if count & 1:
            self.pair_data = (data << 8) | self.low_byte
            self.pair_toggle ^= 1
        else:
            self.low_byte = data
        if first:
            self.mark_smp = count
            self.mark_toggle ^= 1
        if skip:
            self.skip_smp = count
            self.skip_count_smp = skip
            self.skip_toggle ^= 1

    def comb(self, enable, read_count, read_lag, start, start_pos, last_pos, window):
        c = {}
        c["fill"] = fill = wrap10(self.wr_count - self.read_pos)
        # a track in dropout stays counted, so the reads never pass its writes
        c["counted"] = int(self.run and enable)
        c["fill_high"] = int(FILL_LIMIT < fill < BEHIND)
        c["fill_ok"] = int(2 <= fill <= FILL_LIMIT)
        age = wrap10(self.wr_count - self.mark_pos)
        c["age"] = age
        # a mark up to 16 symbols ahead of the written count is fresh
        if age >= 1008:
            limited = 0
        else:
            limited = min(age, AGE_LIMIT)
        ahead = wrap10(read_count + read_lag)
        # an aligned track without a mark reports the due of a mark written now
        c["due_mark"] = due_mark = wrap10(self.mark_pos + self.drop_count - self.read_pos + read_count)
        due_written = wrap10(self.wr_count + self.drop_count - self.read_pos + read_count)
        if self.aligned:
            c["due"] = due_mark if self.found else due_written
        else:
            c["due"] = wrap10(ahead - limited - DUE_LEAD)
        # symbols dropped by a recentre and not yet passed by the reads
        c["drop_here"] = int(self.drop_count != 0 and wrap10(self.drop_pos - self.read_pos) < 2)
        c["drop_expired"] = int((wrap10(self.wr_count - self.drop_pos) >> 6) == 9)
        # a start aligns at its own position, a late mark at the last start's
        reference = start_pos if start else last_pos
        c["aligned_base"] = base = wrap10(self.mark_pos - reference + read_count)
        early = wrap10(base + self.drop_count)
        c["keep_drop"] = int(self.drop_count != 0 and not (wrap10(self.drop_pos - early) & 0x200))
        c["still"] = still = int(self.run and early == self.read_pos)
        c["start_base"] = early if c["keep_drop"] else base
        c["nomark_base"] = wrap10(self.wr_count - read_lag)
        # an aligned track takes a start with its mark only when the mark is
        # due within MEMBER_TOL of the start position, or when it was off at
        # the start before as well
        c["member"] = member = int(wrap10(due_mark - start_pos + MEMBER_TOL) <= 2 * MEMBER_TOL)
        c["take"] = take = int(start and self.found and (not self.aligned or member or self.suspect))
        # a late mark of a track that is not aligned, checked a cycle after it
        c["late_join"] = late_join = int(self.late_mark and not self.aligned and enable)
        # A member never moves back past a drop that its reads have passed,
        # which would leave it one symbol off up to that drop.
        back = wrap10(self.read_pos - c["start_base"])
        c["held"] = held = int(self.aligned and member and self.drop_count == 0 and 0 < back <= MEMBER_TOL
                               and wrap10(self.read_pos - self.drop_pos) < back)
        c["moving"] = int((take or late_join) and not still and not held)
        c["expired"] = int((age >> 6) == 9)
        c["ovf_event"] = int(self.run and enable and c["fill_high"] and not self.ahead)
        # a mark after a missed start, checked against that start a cycle later
        c["capture"] = capture = int(self.mark_toggle != self.mark_seen)
        # a track that is not aligned joins the start of the window's block
        c["late_capture"] = int(capture and ((self.missed and window) or (start and not take)
                                             or (not self.aligned and window and not start)))
        c["confirmed"] = int(self.run and self.aligned and due_mark == reference)
        c["late_start"] = int(start and self.late_mark and (c["confirmed"] or not self.aligned))
        c["nomark_event"] = int(start and enable and not take and not c["late_start"])
        c["prime_need"] = int(c["moving"] and enable and (c["start_base"] & 1))
        # A fresh mark that leaves the read position ahead of the write count
        # holds the reads until the data is written. The lead is judged at
        # the spine's read count, read_lag ahead of this one, where it lies
        # below 512, so a move behind the writes with words owed is no lead.
        # An old mark is behind. The mark can lie a pair ahead of the written
        # count.
        fresh = wrap10(age + 16) < FRESH_AGE + 16
        spine_lead = wrap10(c["start_base"] + read_lag - self.wr_count)
        c["ahead_set"] = int(read_lag < spine_lead < AHEAD_MAX and fresh)
        c["window"] = window
        return c

    def word(self):
        if not self.rd_lane:
            return 0
        if self.rd_odd:
            pair = ((self.rd_q & 0xFF) << 8) | (self.prev_entry >> 8)
        else:
            pair = self.rd_q
        if self.rd_repeat:
            return ((pair & 0xFF) << 8) | (pair & 0xFF)
        return pair

    def half_edge(self, c, enable, start, start_pos, read_count, read_lag, ctl):
        issue_word = ctl["issue_word"]
        issue_prime = ctl["issue_prime"]
        step = 2 if issue_word else 0
        repeat = int(issue_word and self.run and c["drop_here"] and not c["moving"])
        advance = 1 if repeat else step
        rd_en = (issue_word or issue_prime) and self.run and c["fill_ok"]
        next_pos = ((self.read_pos >> 1) + (self.read_pos & 1)) & 0x1FF
        rd_addr = ((self.read_pos >> 1) & 0xFF) if issue_prime else (next_pos & 0xFF)
        word = self.word()

        # SRAM, the two ports never share an address
        if self.wr_en:
            assert not (rd_en and rd_addr == (self.wr_count >> 1) & 0xFF), "port clash"
        new_dout = self.mem[rd_addr] if rd_en else self.dout
        if self.wr_en:
            self.mem[(self.wr_count >> 1) & 0xFF] = self.wr_data

        nxt = {}
        nxt["pair_seen"] = self.pair_toggle
        nxt["wr_en"] = self.pair_toggle ^ self.pair_seen
        nxt["wr_data"] = self.pair_data
        nxt["wr_count"] = wrap10(self.wr_count + 2) if self.wr_en else self.wr_count
        nxt["mark_seen"] = self.mark_toggle
        if c["capture"]:
            nxt["mark_pos"] = self.mark_smp
        nxt["late_mark"] = int(c["late_capture"] and enable)
        if c["capture"]:
            nxt["found"] = int(enable and not c["late_capture"])
        elif self.late_mark:
            nxt["found"] = int(enable and self.aligned and not c["confirmed"] and not start)
        elif start or c["expired"] or not enable:
            nxt["found"] = 0
        if c["capture"] or not enable:
            nxt["missed"] = 0
        elif start and not c["take"] and not c["late_start"]:
            nxt["missed"] = 1
        elif not c["window"]:
            nxt["missed"] = 0
        if not enable or c["take"] or c["late_join"]:
            nxt["suspect"] = 0
        elif start and self.found:
            nxt["suspect"] = 1
        if not enable:
            nxt["ahead"] = 0
        elif c["moving"]:
            nxt["ahead"] = c["ahead_set"]
        elif not (c["fill"] & 0x200):
            nxt["ahead"] = 0

        nxt["skip_seen"] = self.skip_toggle
        if self.skip_toggle != self.skip_seen:
            nxt["drop_pos"] = self.skip_smp
            nxt["drop_count"] = self.skip_count_smp
        elif not enable or c["drop_expired"] or (c["moving"] and not c["keep_drop"]):
            nxt["drop_count"] = 0
        elif repeat:
            nxt["drop_pos"] = wrap10(self.read_pos + 1)
            nxt["drop_count"] = self.drop_count - 1

        if not enable:
            nxt["run"] = 0
            nxt["aligned"] = 0
            nxt["read_pos"] = wrap10(self.read_pos + step)
        elif c["moving"]:
            nxt["run"] = 1
            nxt["aligned"] = 1
            nxt["read_pos"] = wrap10(c["start_base"] + step)
        elif c["take"] or c["late_join"]:
            nxt["aligned"] = 1
            nxt["read_pos"] = wrap10(self.read_pos + advance)
        elif c["fill_high"] and self.run and not self.ahead:
            nxt["run"] = 0
            nxt["aligned"] = 0
            nxt["read_pos"] = wrap10(self.read_pos + advance)
        elif start and not self.run:
            nxt["run"] = 1
            nxt["read_pos"] = wrap10(c["nomark_base"] + step)
        else:
            nxt["read_pos"] = wrap10(self.read_pos + advance)

        if issue_word or issue_prime:
            nxt["sram_odd"] = self.read_pos & 1
            nxt["sram_repeat"] = repeat
            nxt["sram_lane"] = int(bool(rd_en and enable))
        if ctl["rd_capture"]:
            nxt["rd_q"] = self.dout
            nxt["rd_odd"] = self.sram_odd
            nxt["rd_repeat"] = self.sram_repeat
            nxt["rd_lane"] = self.sram_lane
            nxt["prev_entry"] = self.rd_q
        if ctl["skid_load"]:
            nxt["skid_data"] = word
        if ctl["out_load"]:
            nxt["out_data"] = self.skid_data if ctl["out_select"] else word
        nxt["dout"] = new_dout
        return nxt


# ----------------------------------------------------------------------------
# dsk_read
# ----------------------------------------------------------------------------
class Read:
    def __init__(self):
        self.owed = 0
        self.last_pos = 0
        self.prime_pending = 0
        self.read_count = 0
        self.sram_full = 0
        self.sram_prime = 0
        self.rd_word = 0
        self.out_valid = 0
        self.skid_valid = 0

    def lag(self, cadence):
        pairs = (self.owed + cadence + 1) & 0x3FF
        return ((pairs & 0x1FF) << 1) & 0x3FF

    def comb(self, cadence, det_ready, fills, counted, ahead):
        c = {}
        starved = any(counted[k] and (fills[k] < 2 or fills[k] >= BEHIND or ahead[k]) for k in range(4))
        room = not (self.sram_full and self.rd_word and self.skid_valid)
        # a prime waits for data like a word, or it reads an unwritten entry
        c["issue_prime"] = int(self.prime_pending and room and not starved)
        c["issue_word"] = int((not self.prime_pending) and room
                              and (self.owed != 0 or cadence) and not starved)
        c["rd_capture"] = int(self.sram_full and not (self.rd_word and self.skid_valid))
        c["skid_load"] = int(self.rd_word and not self.skid_valid)
        c["out_select"] = self.skid_valid
        c["out_load"] = int((self.skid_valid or self.rd_word) and (not self.out_valid or det_ready))
        return c

    def have(self, fills, counted):
        used = [0 if f & 0x200 else f for f in fills]
        if counted[0] and counted[1]:
            low = min(used[0], used[1])
        else:
            low = used[0] if counted[0] else used[1]
        if counted[2] and counted[3]:
            high = min(used[2], used[3])
        else:
            high = used[2] if counted[2] else used[3]
        low_any = counted[0] or counted[1]
        high_any = counted[2] or counted[3]
        if low_any and high_any:
            least = min(low, high)
        else:
            least = low if low_any else high
        none = 0 if (low_any or high_any) else 1
        if none:
            least = 0
        return (none << 10) | wrap10(self.read_count + least)

    def half_edge(self, c, cadence, det_ready, start, start_pos, prime_need):
        nxt = {}
        if cadence and not c["issue_word"] and self.owed != OWED_MAX:
            nxt["owed"] = self.owed + 1
        elif not cadence and c["issue_word"]:
            nxt["owed"] = self.owed - 1
        nxt["prime_pending"] = int((self.prime_pending and not c["issue_prime"]) or any(prime_need))
        # start position of the last start, for marks found after it
        if start:
            nxt["last_pos"] = start_pos
        if c["issue_word"]:
            nxt["read_count"] = wrap10(self.read_count + 2)
        issue = c["issue_word"] or c["issue_prime"]
        nxt["sram_full"] = int(issue or (self.sram_full and not c["rd_capture"]))
        if issue:
            nxt["sram_prime"] = c["issue_prime"]
        nxt["rd_word"] = int((c["rd_capture"] and not self.sram_prime)
                             or (self.rd_word and self.skid_valid))
        nxt["out_valid"] = int((self.out_valid and not det_ready) or self.skid_valid or self.rd_word)
        if self.skid_valid:
            nxt["skid_valid"] = int(not det_ready)
        else:
            nxt["skid_valid"] = int(self.rd_word and self.out_valid and not det_ready)
        return nxt


# ----------------------------------------------------------------------------
# mtr_quad deskew part: pin registers, four FIFOs, read control
# ----------------------------------------------------------------------------
class Quad:
    def __init__(self):
        self.fifos = [Fifo() for _ in range(4)]
        self.read = Read()
        self.start_q = 0
        self.start_pos_q = 0
        self.cadence_q = 0
        self.window_q = 0
        self.dsk_mark = [0] * 4
        self.dsk_have = 0x400
        self.dsk_found = [0] * 4
        self.dsk_aligned = [0] * 4
        self.ovf = [0] * 4
        self.nomark = [0] * 4

    def det_valid(self):
        return self.read.out_valid

    def det_data(self):
        return [f.out_data for f in self.fifos]

    def half_edge(self, enable, det_ready, dsk_start, dsk_pos, dsk_cadence, dsk_window):
        rd = self.read
        cad = self.cadence_q
        lag = rd.lag(cad)
        fc = [self.fifos[k].comb(enable[k], rd.read_count, lag,
                                 self.start_q, self.start_pos_q, rd.last_pos, self.window_q) for k in range(4)]
        fills = [c["fill"] for c in fc]
        counted = [c["counted"] for c in fc]
        ahead = [f.ahead for f in self.fifos]
        ctl = rd.comb(cad, det_ready, fills, counted, ahead)
        have = rd.have(fills, counted)
        prime_need = [c["prime_need"] for c in fc]
        nf = [self.fifos[k].half_edge(fc[k], enable[k], self.start_q, self.start_pos_q,
                                      rd.read_count, lag, ctl) for k in range(4)]
        nr = rd.half_edge(ctl, cad, det_ready, self.start_q, self.start_pos_q, prime_need)
        self.ovf = [c["ovf_event"] for c in fc]
        self.nomark = [c["nomark_event"] for c in fc]
        found = [f.found for f in self.fifos]
        aligned = [f.aligned for f in self.fifos]
        # commit
        for fifo, nxt in zip(self.fifos, nf):
            fifo.__dict__.update(nxt)
        rd.__dict__.update(nr)
        self.dsk_mark = [c["due"] for c in fc]
        self.dsk_have = have
        self.dsk_found = found
        self.dsk_aligned = aligned
        self.start_q = dsk_start
        self.start_pos_q = dsk_pos
        self.cadence_q = dsk_cadence
        self.window_q = dsk_window


# ----------------------------------------------------------------------------
# dsk_ctrl
# ----------------------------------------------------------------------------
def unaligned_wait(blk_len):
    """Cycles of the round's age for which a track that is not aligned is
    waited for.  An early track's next mark comes at least
    (BLK_LEN + 96) / 2 - 240 cycles after the block's first mark."""
    return min(240, max(blk_len, 512) // 2 - 192)


class Ctrl:
    def __init__(self, blk_len=1024):
        self.blk_len = blk_len
        self.due_q = [0] * 16
        self.found_q = [0] * 16
        self.aligned_q = [0] * 16
        self.en_q = [0] * 16
        self.drop_q = [0] * 16
        self.lock_q = [0] * 16
        self.read_count = 0
        self.started = 0
        self.reading = 0
        self.holdoff = 0
        self.round_age = 0
        self.rearm = 0
        self.vote_valid = 0
        self.vote_due = 0
        self.vote_turn = 0
        self.cand_due = 0
        self.start_due = 0
        self.aligned_age = 0
        self.go_q = 0
        self.use_vote = 0
        self.window_left = 0
        self.window_vote = 0
        self.passed = [0] * 4
        self.part = [(0, 0, 0)] * 4
        self.dsk_start = 0
        self.dsk_pos = 0
        self.dsk_cadence = 0
        self.dsk_window = 0

    def half_edge(self, dsk_mark, dsk_found, dsk_aligned, dsk_have, trk_en, trk_drop, trk_lock):
        found = self.found_q
        aligned_found = [int(found[t] and self.aligned_q[t]) for t in range(16)]
        any_aligned = any(aligned_found)

        # The round's due is held in vote_due, and a candidate in cand_due.
        # Each cycle both are counted over the aligned found tracks, and the
        # candidate replaces the held due when more tracks agree with it. The
        # next candidate is the due of the first aligned found track of one
        # partition, the partitions taken in turn, or of the lowest partition
        # with one while no found track agrees with the held due.
        part_due = [0] * 4
        part_valid = [False] * 4
        for p in range(4):
            own = [t for t in range(4 * p, 4 * p + 4) if aligned_found[t]]
            if own:
                part_due[p] = self.due_q[own[0]]
                part_valid[p] = True
        held_count = sum(1 for t in range(16) if self.vote_valid and aligned_found[t]
                         and self.due_q[t] == self.vote_due)
        cand_count = sum(1 for t in range(16) if aligned_found[t] and self.due_q[t] == self.cand_due)
        take_cand = cand_count > held_count
        cand_part = self.vote_turn
        if held_count == 0:
            valid = [p for p in range(4) if part_valid[p]]
            cand_part = valid[0] if valid else 3

        # while every enabled track is in dropout, each is waited for as usual
        all_drop = not any(self.en_q[t] and not self.drop_q[t] for t in range(16))
        drop = [self.drop_q[t] and not all_drop for t in range(16)]
        expected = [self.en_q[t] and not drop[t] and (self.lock_q[t] or not self.aligned_q[t])
                    for t in range(16)]
        # Against the held due, an aligned track is settled when its mark is due within MEMBER_TOL of it or later, or
        # when, without a mark, its writes have passed it by more than
        # PASSED_TOL, because its mark of this block can no longer come. A
        # mark due earlier is another block's or false, and the round waits
        # for the track's true mark, which replaces it.
        # An aligned track without a found mark whose writes have passed the
        # round's due by N symbols lies N symbols before a mark of that due.
        # Once the earliest has passed it by SPREAD_LIMIT, a late or false
        # mark taken would hold the reads until that track overflows. During
        # the late window the due is that of the last start.
        ref_due = self.start_due if self.window_left else self.vote_due
        passed_max = max(self.passed)
        spread_valid = self.window_vote if self.window_left else self.vote_valid
        spread_over = int(spread_valid and passed_max >= SPREAD_LIMIT)
        part_passed = []
        for p in range(4):
            most = 0
            for t in range(4 * p, 4 * p + 4):
                passed = wrap10(self.due_q[t] - ref_due)
                if self.aligned_q[t] and not found[t] and passed < 512:
                    most = max(most, passed)
            part_passed.append(most)
        # A track that is not aligned is waited for until the round's age
        # reaches unaligned_wait(), or until an aligned
        # track without a mark has passed the held due by twice as many
        # symbols, so that the next block's mark of an early track cannot
        # join the round.
        wait = unaligned_wait(self.blk_len)
        settled = []
        for t in range(16):
            offset = wrap10(self.due_q[t] - self.vote_due)
            if not self.aligned_q[t]:
                settled.append(int(found[t] or (self.vote_valid and (self.round_age >= wait
                                                                      or passed_max >= 2 * wait))))
            elif found[t]:
                settled.append(int(self.vote_valid and wrap10(offset + MEMBER_TOL) < 512 + MEMBER_TOL))
            else:
                settled.append(int(self.vote_valid and PASSED_TOL < offset < 512))
        all_found = all(settled[t] or not expected[t] for t in range(16))
        round_open = any(found) and self.holdoff == 0
        # a round closes ALIGNED_LIMIT cycles after the held due was set, or
        # ROUND_LIMIT cycles after it opened while no aligned track is found;
        # every late window ends when the round's age would pass ROUND_LIMIT
        age = self.aligned_age if self.vote_valid else self.round_age
        limit = ALIGNED_LIMIT if self.vote_valid else ROUND_LIMIT
        close = int(round_open and (all_found or age >= limit))
        # With no track counted, a start waits until every partition has read
        # the words it owes, or the realigned tracks would keep that backlog.
        idle = all(have >> 10 for have in dsk_have)
        drained = all(wrap10(have) == self.read_count for have in dsk_have)

        # A close that fewer than half of the expected aligned tracks agree
        # with makes no start, and the round goes on until they do or the
        # flags expire.
        expected_aligned = sum(1 for t in range(16) if self.en_q[t] and not drop[t]
                               and self.aligned_q[t])
        if any_aligned:
            go = int(close and held_count != 0 and 2 * held_count >= expected_aligned)
        else:
            go = int(close and expected_aligned == 0 and (drained or not idle))

        # start position without an aligned mark, the latest due
        cands = [(found[t], wrap10(self.due_q[t] - self.read_count), self.due_q[t]) for t in range(16)]
        best = [pick(pick(cands[4 * p], cands[4 * p + 1]), pick(cands[4 * p + 2], cands[4 * p + 3]))
                for p in range(4)]
        top = pick(pick(self.part[0], self.part[1]), pick(self.part[2], self.part[3]))

        next_count = wrap10(self.read_count + 2)
        ready = True
        counting = False
        for p in range(4):
            have = dsk_have[p]
            ahead = wrap10(have - next_count)
            ready = ready and ((have >> 10) or not (ahead & 0x200))
            counting = counting or not (have >> 10)
        cadence = int(self.reading and ready and counting)

        # registers
        self.dsk_start = self.go_q
        self.dsk_pos = self.start_due if self.use_vote else top[2]
        self.dsk_cadence = cadence
        self.dsk_window = int(self.window_left != 0)
        if go:
            over = self.round_age > ROUND_LIMIT or spread_over
            self.window_left = 0 if over else ROUND_LIMIT + 1 - self.round_age
            self.window_vote = int(any_aligned)
        elif self.window_left:
            self.window_left = 0 if spread_over else self.window_left - 1
        self.passed = part_passed
        if cadence:
            self.read_count = next_count
        self.part = best
        holdoff = self.holdoff
        if self.started and holdoff == 1:
            self.reading = 1
        self.go_q = go
        self.use_vote = int(any_aligned)
        # At a close without a start the age starts again, and once more at
        # the first found flag raised after it, so that it counts from the
        # first mark of the block that starts and not from a flag that is
        # left from the block before.
        new_found = [f for part in dsk_found for f in part]
        raised = any(f and not o for f, o in zip(new_found, found))
        if round_open and not close:
            self.round_age = 0 if (self.rearm and raised) else min(self.round_age + 1, 255)
        else:
            self.round_age = 0
        self.rearm = int(round_open and not raised and ((not go) if close else self.rearm))
        if round_open and not close and self.vote_valid and not take_cand:
            self.aligned_age = min(self.aligned_age + 1, 255)
        else:
            self.aligned_age = 0
        if go:
            self.start_due = self.vote_due
        self.vote_valid = int(any_aligned and (self.vote_valid or take_cand))
        self.vote_turn = (self.vote_turn + 1) & 3
        if take_cand:
            self.vote_due = self.cand_due
        self.cand_due = part_due[cand_part]
        if go:
            self.started = 1
            self.holdoff = HOLDOFF
        elif holdoff:
            self.holdoff = holdoff - 1
        self.due_q = [m for part in dsk_mark for m in part]
        self.found_q = [f for part in dsk_found for f in part]
        self.aligned_q = [a for part in dsk_aligned for a in part]
        self.en_q = list(trk_en)
        self.drop_q = list(trk_drop)
        self.lock_q = list(trk_lock)


# ----------------------------------------------------------------------------
# Four partitions and the spine control
# ----------------------------------------------------------------------------
class Deskew:
    def __init__(self, blk_len=1024):
        self.quads = [Quad() for _ in range(4)]
        self.ctrl = Ctrl(blk_len)
        self.cycle = 0

    def step(self, syms, enable, drop, lock, det_ready):
        """One clk_smp cycle.  syms[t] = (valid, first, data) or (valid, first,
        data, skip), skip being the count of symbols a recentre dropped just
        before this one; enable, drop, lock are 16 flags and det_ready 4 flags,
        held for a clk_half cycle."""
        half = self.cycle & 1
        if half:
            ctrl = self.ctrl
            marks = [q.dsk_mark for q in self.quads]
            founds = [q.dsk_found for q in self.quads]
            aligns = [q.dsk_aligned for q in self.quads]
            haves = [q.dsk_have for q in self.quads]
            start, pos, cadence, window = ctrl.dsk_start, ctrl.dsk_pos, ctrl.dsk_cadence, ctrl.dsk_window
            for p, q in enumerate(self.quads):
                q.half_edge(enable[4 * p:4 * p + 4], det_ready[p], start, pos, cadence, window)
            ctrl.half_edge(marks, founds, aligns, haves, enable, drop, lock)
        for p, q in enumerate(self.quads):
            for k in range(4):
                q.fifos[k].smp_edge(*syms[4 * p + k])
        self.cycle += 1
