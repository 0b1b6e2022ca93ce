import math

TAPS = 20
COEF_MACROS = (12 * TAPS + 31) // 32

# FORMATS
HOST_FRAC = 32                      # fraction bits of x and d1 as loaded
FRAC = 56                           # fraction bits of the internal position
EXTRA = FRAC - HOST_FRAC
ONE = 1 << FRAC
D1_MIN = 1 << HOST_FRAC             # 1.0 in host units
D1_LIMIT = 3 << (HOST_FRAC - 1)     # 1.5 in host units
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
OVERRUN_DISTANCE = 2048 - 8
# A load decided with K at least LEAST_LEAD instants ahead of N has its first
# window prefetched and takes effect without a stall.
PREFETCH_PAIRS = 40
LEAST_LEAD = 2 * PREFETCH_PAIRS


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


# SINE TABLE AND MIX

def quarter_table():
    return [math.floor(32767 * math.sin(2 * math.pi * (i + 0.5) / 4096) + 0.5)
            for i in range(1024)]


TABLE = quarter_table()


def table_sin(n):
    quadrant = (n >> 10) & 3
    index = n & 1023
    if quadrant == 0:
        return TABLE[index]
    if quadrant == 1:
        return TABLE[1023 - index]
    if quadrant == 2:
        return -TABLE[index]
    return -TABLE[1023 - index]


def table_cos(n):
    return table_sin((n + 1024) & 4095)


def mix(f, phase):
    n = (phase >> 20) & 4095
    real = (f * table_cos(n) + (1 << 14)) >> 15
    imag = (-f * table_sin(n) + (1 << 14)) >> 15
    return real, imag


# INTERPOLATOR

def taps_of(word):
    return [signed(word >> (12 * t), 12) for t in range(TAPS)]


def word_of(taps):
    word = 0
    for t, c in enumerate(taps):
        word |= (c & 0xFFF) << (12 * t)
    return word


def macro_words(word):
    return [(word >> (32 * m)) & MASK32 for m in range(COEF_MACROS)]


def filter_output(taps, window):
    total = sum(c * s for c, s in zip(taps, window))
    return sat16((total + 8) >> 4)


def pack_beat(i0, q0, i1, q1):
    return ((q1 & 0xFFFF) << 48) | ((i1 & 0xFFFF) << 32) | ((q0 & 0xFFFF) << 16) | (i0 & 0xFFFF)


# LOADS

class Load:
    """Host values of one load. x is absolute, in units of 2^-32 sample."""

    def __init__(self, x, d1, d2, k, nco_freq=0, nco_phase=0):
        self.x = x
        self.d1 = d1 & MASK48
        self.d2 = d2 & MASK48
        self.k = k & MASK48
        self.nco_freq = nco_freq & MASK32
        self.nco_phase = nco_phase & MASK32

    def registers(self):
        x = self.x & MASK48
        return [x & MASK32, x >> 32, self.d1 & MASK32, self.d1 >> 32,
                self.d2 & MASK32, self.d2 >> 32, self.k & MASK32, self.k >> 32,
                self.nco_freq, self.nco_phase]

    def in_range(self):
        return D1_MIN <= self.d1 < D1_LIMIT and self.k % 2 == 0


# DELAY MODEL

class Pair:
    def __init__(self, count, xa, xb, nco_a, nco_b, clamp):
        self.count = count
        self.xa = xa
        self.xb = xb
        self.nco_a = nco_a
        self.nco_b = nco_b
        self.clamp = clamp

    @staticmethod
    def integer(x):
        return x >> FRAC

    @staticmethod
    def phase(x):
        return (x >> (FRAC - 9)) & 511

    def first(self):
        return self.integer(self.xa) - TAPS // 2 + 1

    def last(self):
        return self.integer(self.xb) + TAPS // 2


class Evaluator:
    """Delay model state from one load on, with absolute internal positions."""

    def __init__(self, load):
        self.x = load.x << EXTRA
        self.d1 = load.d1 << EXTRA
        self.d2 = signed(load.d2, 48)
        self.count = load.k
        self.nco = load.nco_phase
        self.step = load.nco_freq

    def peek(self):
        xa = self.x
        xb = self.x + self.d1
        nco_a = self.nco
        nco_b = (self.nco + self.step) & MASK32
        d1_next = self.d1 + 2 * self.d2
        clamp = not (ONE <= d1_next < ONE + ONE // 2)
        return Pair(self.count, xa, xb, nco_a, nco_b, clamp)

    def advance(self, pair):
        if pair.clamp:
            self.x = self.x + 2 * self.d1
        else:
            self.x = self.x + 2 * self.d1 + self.d2
            self.d1 = self.d1 + 2 * self.d2
        self.count = (self.count + 2) & MASK48
        self.nco = (self.nco + 2 * self.step) & MASK32


def evaluate(pair, coefs, samples):
    """Output beat of one pair; samples are indexed by absolute sample number."""
    values = []
    for x, phase in ((pair.xa, pair.nco_a), (pair.xb, pair.nco_b)):
        base = Pair.integer(x) - TAPS // 2 + 1
        window = [samples[base + t] for t in range(TAPS)]
        f = filter_output(taps_of(coefs[Pair.phase(x)]), window)
        values.extend(mix(f, phase))
    i0, q0, i1, q1 = values
    return pack_beat(i0, q0, i1, q1)


# CORE

class Expected:
    def __init__(self, pair, data, overrun, jump, first=False):
        self.pair = pair
        self.data = data
        self.overrun = overrun
        self.jump = jump
        self.first = first


class Core:
    """Core domain: enable, delay model, pending and queued loads, output list.

    Pairs are issued in program order as samples are streamed. W at the issue
    of a pair is known only within bounds: from the jump that started the
    segment the evaluator issues at least one pair a cycle and W grows by at
    most two samples a cycle. The overrun decision refuses to guess when the
    bounds straddle the limit.

    A load decided at least LEAST_LEAD instants ahead of N is prefetched and
    never stalls; any other load that moves the position refills the window.
    A queued load is decided a few edges after the load before it takes
    effect, after up to two more pairs unless queued_issues says how many.
    """

    def __init__(self, coefs):
        self.coefs = coefs
        self.samples = []
        self.settled = 0
        self.enable = False
        self.model = None
        self.pending = None
        self.queued = None
        self.queued_result = None
        self.count = 0
        self.jump_next = False
        self.jump_low = 0
        self.jump_high = 0
        self.jump_slack = 24
        self.since_jump = 0
        self.last_issued = 0
        self.overruns = 0
        self.clamps = 0
        self.phases = set()
        self.output = []
        self.exact_w = False
        self.pending_prefetch = False
        self.queued_issues = None
        self.frozen_from = None
        self.evaluating = True
        self.first_next = False
        self.last_high = 0
        self.refills = 0
        self.prefetches = 0

    # ingress
    @property
    def written(self):
        return len(self.samples)

    def feed(self, samples):
        self.samples.extend(samples)

    def mark_settled(self):
        self.settled = self.written

    # resets and enable
    def reset_core(self):
        self.samples = []
        self.settled = 0
        self.enable = False
        self.invalidate()
        self.queued = None
        self.overruns = 0

    def reset_fabric(self):
        self.enable = False
        self.invalidate()
        self.queued = None

    def set_enable(self, value):
        self.enable = value
        if not value:
            self.invalidate()

    def invalidate(self):
        self.model = None
        self.pending = None

    @property
    def valid(self):
        return self.model is not None

    # loads
    def arm(self, load):
        """Result of an armed load: invalid, now, late, pending or queued."""
        if self.pending is not None:
            self.queued = load
            return "queued"
        return self.check(load, self.count)

    def start_bounds(self, low, high, slack=24):
        self.jump_low = low
        self.jump_high = high
        self.jump_slack = slack
        self.since_jump = 0

    def start_jump(self, low, high):
        self.jump_next = True
        self.refills += 1
        self.start_bounds(low, high)

    def check(self, load, count, spread=0):
        """Decide a load at N = count, or anywhere up to count + spread."""
        if not self.enable or not load.in_range():
            return "invalid"
        if self.model is None:
            self.model = Evaluator(load)
            self.count = load.k
            self.first_next = True
            self.start_jump(self.settled, self.written)
            return "now"
        if signed(load.k - count, 48) < 0:
            return "late"
        early = signed(load.k - count - spread, 48) >= LEAST_LEAD
        if early != (signed(load.k - count, 48) >= LEAST_LEAD):
            raise ValueError("prefetch of the load at K = %d depends on timing" % load.k)
        self.pending = load
        self.pending_prefetch = early
        return "pending"

    def take_pending(self):
        load = self.pending
        running = self.model.x
        self.pending = None
        self.model = Evaluator(load)
        self.first_next = True
        if self.pending_prefetch:
            self.prefetches += 1
            if abs(self.model.x - running) >= ONE:
                # no stall: K issues a cycle after the pair before it or
                # when its last sample arrives
                self.start_bounds(self.last_issued + 1, self.last_high, 1)
        elif abs(self.model.x - running) >= ONE:
            self.start_jump(self.last_issued + 1, self.written)
        if self.queued is not None:
            queued = self.queued
            self.queued = None
            # the queued load is checked a few pairs after K at the latest
            if 0 <= signed(queued.k - load.k, 48) < 64:
                raise ValueError("queued load K too close to the pending one")
            if self.queued_issues is None:
                self.queued_result = self.check(queued, load.k, 4)
            else:
                self.queued_result = self.check(queued, load.k + 2 * self.queued_issues)

    # issue
    def advance(self):
        """Issue every pair whose last sample has been streamed."""
        while self.model is not None:
            if self.pending is not None and self.model.count == self.pending.k:
                self.take_pending()
            pair = self.model.peek()
            if abs(pair.last() - self.written) >= 1 << 15:
                raise ValueError("position aliases in the 16-bit compare")
            if signed(pair.last() - self.written, 16) >= 0:
                break
            self.issue(pair)
            self.model.advance(pair)

    def issue(self, pair):
        first = pair.first()
        low = max(pair.last() + 1, self.jump_low)
        if self.frozen_from is not None and signed(pair.count - self.frozen_from, 48) >= 0:
            low = high = self.written
        elif self.exact_w:
            high = low
        else:
            high = max(pair.last() + 13, self.jump_high + 2 * (self.jump_slack + self.since_jump))
        self.last_high = high
        self.since_jump += 1
        certain = low - first > OVERRUN_DISTANCE
        possible = high - first > OVERRUN_DISTANCE
        if certain != possible:
            raise ValueError("overrun of pair %d depends on timing" % pair.count)
        if not certain and first < 0:
            raise ValueError("pair %d reads before the first sample" % pair.count)
        if pair.clamp:
            self.clamps += 1
        data = 0
        if certain:
            self.overruns += 1
        elif self.evaluating:
            data = evaluate(pair, self.coefs, self.samples)
            self.phases.add(Pair.phase(pair.xa))
            self.phases.add(Pair.phase(pair.xb))
        self.output.append(Expected(pair, data, certain, self.jump_next, self.first_next))
        self.jump_next = False
        self.first_next = False
        self.last_issued = pair.last()
        self.count = (pair.count + 2) & MASK48

    def continued(self, pairs):
        """Host values that continue the running curve a number of pairs ahead."""
        probe = Evaluator(Load(0, D1_MIN, 0, 0))
        probe.x, probe.d1, probe.d2 = self.model.x, self.model.d1, self.model.d2
        probe.count = self.model.count
        for _ in range(pairs):
            probe.advance(probe.peek())
        return probe.x >> EXTRA, probe.d1 >> EXTRA, probe.count
