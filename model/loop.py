# ============================================================================
# loop.py
# Bit-exact model of the velocity loop and apply strobe
# ============================================================================

# Reciprocal of the active track count, 256 / n rounded, n = 1 to 16
RECIPROCAL = [256, 128, 85, 64, 51, 43, 37, 32, 28, 26, 23, 21, 20, 18, 17, 16]

STEP_LIMIT = 0x400
PROP_SHIFT = 7
PROP_ROUND = 1 << (PROP_SHIFT - 1)
FREQ_SHIFT = 12

# Integrator bounds in 2^-24 sample per clk_smp cycle
INTEG_LOW = 0
INTEG_HIGH = 0x1F8 << FREQ_SHIFT


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def popcount(value):
    return bin(value & 0xFFFF).count("1")


class VLoop:
    """One call of edge() is one clk_smp rising edge.

    Edge 0 is the reset release at divider phase 0, so clk_half edges are
    the even edges.  Inputs are the values present before the edge.
    """

    def __init__(self):
        self.edge_count = 0

        # clk_smp registers
        self.err_in = [0, 0, 0, 0]
        self.act_in = 0
        self.err_prev = [0, 0, 0, 0]
        self.act_prev = 0
        self.phase = [0, 0, 0, 0]

        # clk_half registers
        self.pair = [0, 0, 0, 0]
        self.act_pair = 0
        self.total = 0
        self.count = 0
        self.error = 0
        self.hold3 = 1
        self.prop = 0
        self.increment = 0
        self.mean_acc = 0
        self.hold4 = 1
        self.integ = 0
        self.step = 0
        self.lock_count = 0
        self.lock = 0

    @property
    def freq(self):
        return (self.integ >> FREQ_SHIFT) & 0xFFFF

    @property
    def loop_phase(self):
        return list(self.phase)

    def half_edge(self, loop_en, kp, ki, lock_thr):
        pair = [signed(self.err_in[p] + self.err_prev[p], 13) for p in range(4)]
        act_pair = self.act_in | self.act_prev

        total = signed(sum(self.pair), 15)
        count = popcount(self.act_pair)

        hold3 = int(not loop_en or self.count == 0)
        if hold3:
            error = 0
        else:
            error = signed((self.total * RECIPROCAL[self.count - 1] + 128) >> 8, 12)

        prop = (self.error * kp + PROP_ROUND) >> PROP_SHIFT
        increment = self.error * ki
        magnitude = -self.error if self.error < 0 else self.error
        mean_acc = self.mean_acc + magnitude - (self.mean_acc >> 4)
        hold4 = self.hold3

        integ = clamp(self.integ + self.increment, INTEG_LOW, INTEG_HIGH)
        step = clamp((self.integ >> FREQ_SHIFT) + self.prop, -STEP_LIMIT, STEP_LIMIT)
        mean = self.mean_acc >> 4
        lock_count = self.lock_count
        lock = self.lock
        if self.hold4 or mean >= lock_thr:
            lock_count = 0
            lock = 0
        elif lock_count == 255:
            lock = 1
        else:
            lock_count += 1

        self.pair = pair
        self.act_pair = act_pair
        self.total = total
        self.count = count
        self.error = error
        self.hold3 = hold3
        self.prop = prop
        self.increment = increment
        self.mean_acc = mean_acc
        self.hold4 = hold4
        self.integ = integ
        self.step = step
        self.lock_count = lock_count
        self.lock = lock

    def edge(self, loop_err, loop_act, loop_en=1, kp=0x20, ki=0x10, lock_thr=0x30):
        """loop_err: four signed 12-bit sums, loop_act: 16-bit mask."""
        self.edge_count += 1
        phase = [(self.phase[p] + self.step) & 0xFFFF for p in range(4)]
        err_prev = list(self.err_in)
        act_prev = self.act_in
        if self.edge_count % 2 == 0:
            self.half_edge(loop_en, kp, ki, lock_thr)
        self.phase = phase
        self.err_prev = err_prev
        self.act_prev = act_prev
        self.err_in = [signed(e, 12) for e in loop_err]
        self.act_in = loop_act & 0xFFFF


class Apply:
    """apply on clk_smp: one strobe at divider phase 0 per request toggle."""

    def __init__(self):
        self.divider = 0
        self.request = 0
        self.ack = 0
        self.strobe = 0

    def edge(self, apply_req):
        fire = int(self.divider == 3 and self.request != self.ack)
        self.strobe = fire
        self.ack ^= fire
        self.divider = (self.divider + 1) & 3
        self.request = apply_req
