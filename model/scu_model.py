"""Caserta-SCU reference model"""

P = (1 << 31) - 1
LANES = 4
MASK_ROUNDS = 12
REPETITIONS = 5
MIN_LOG_SIZE = 4
MAX_LOG_SIZE = 12
ID_VALUE = 0x5343_5501
CFG_RESET = 0x0000_000C
PLL_CTRL_RESET = 0x0000_0109

# multiplier schedule of a slice
MULTIPLIERS = 2
PAIR_CYCLES = {3: (2, 5), 2: (3, 7)}
SUMCHECK_CYCLES_LIMIT = {3: 4200, 2: 5750}

# register indices
REG_ID = 0
REG_CTRL = 1
REG_CFG = 2
REG_STATUS = 3
REG_PLL_CTRL = 4

# commands
CMD_LOAD_MASK = 1
CMD_LOAD_TABLES = 2
CMD_START = 3
CMD_ABORT = 4
CMD_CLEAR = 5

# STATUS bits
BUSY = 1 << 0
WAITING = 1 << 1
DONE = 1 << 2
ABORTED = 1 << 3
ERR_STATE = 1 << 4
ERR_CONFIG = 1 << 5
TABLES_LOADED = 1 << 7
MASK_LOADED_SHIFT = 8
LOCK = 1 << 16
CORE_DOWN = 1 << 17
ERR_DOWN = 1 << 18
ERR_PLL = 1 << 19


# field arithmetic
def reduce(value):
    return value % P


def add(a, b):
    return (a + b) % P


def sub(a, b):
    return (a - b) % P


def mul(a, b):
    return (a * b) % P


def power_of_two(k):
    return pow(2, k, P)


# mask polynomials
def mask_eval(coefficients, x):
    c0, c1, c2, c3 = coefficients
    return (c0 + x * (c1 + x * (c2 + x * c3))) % P


def mask_pair_sum(coefficients):
    c0, c1, c2, c3 = coefficients
    return (2 * c0 + c1 + c2 + c3) % P


def mask_term(mask, n, j, prefix, t):
    """M_j(t) for round j (1-based), with prefix = P_j."""
    rest = 0
    for i in range(j + 1, n + 1):
        rest = add(rest, mask_pair_sum(mask[i - 1]))
    value = mul(power_of_two(n - j), add(prefix, mask_eval(mask[j - 1], t)))
    if j < n:
        value = add(value, mul(power_of_two(n - j - 1), rest))
    return value


# throughput
def round_pairs(n, j):
    """Pairs of one slice in round j, or 0 in the top's rounds n - 1 and n."""
    if j > n - 2:
        return 0
    return (1 << n) // 4 >> j


def slice_pair_cycles(n, multipliers=MULTIPLIERS):
    """Core cycles that one slice spends on pairs in rounds 1 to n - 2."""
    first, later = PAIR_CYCLES[multipliers]
    return sum(round_pairs(n, j) * (first if j == 1 else later) for j in range(1, n + 1))


# beat packing
def pack_lanes(lanes):
    word = 0
    for i, lane in enumerate(lanes):
        word |= (lane & 0xFFFF_FFFF) << (32 * i)
    return word


def unpack_lanes(word, count=LANES):
    return [(word >> (32 * i)) & 0xFFFF_FFFF for i in range(count)]


def table_beats(tables):
    """Load beats of LOAD_TABLES: eq, A, B, C, each N/4 beats, entry 4b+i in lane i."""
    beats = []
    for table in tables:
        for b in range(len(table) // LANES):
            beats.append(pack_lanes(table[LANES * b:LANES * b + LANES]))
    return beats


def mask_beats(mask_rounds):
    """Load beats of LOAD_MASK: beat j-1 holds c_j0..c_j3 in lanes 0..3."""
    return [pack_lanes(coefficients) for coefficients in mask_rounds]


class JobResult:
    def __init__(self, polynomials, beats, claim_sum, values_at_one):
        self.polynomials = polynomials
        self.beats = beats
        self.claim_sum = claim_sum
        self.values_at_one = values_at_one

    def poly_words(self):
        return [pack_lanes(lanes) for lanes in self.polynomials]

    def result_words(self):
        return [pack_lanes(lanes) for lanes in self.beats]


def run_job(n, q, mask_rounds, tables, challenges):
    """One repetition: round polynomials (lanes 0..2) and the two result beats.

    mask_rounds holds the 12 raw mask beats of repetition q as lists of four raw
    32-bit coefficients, tables the raw eq, A, B and C entries, and challenges the
    raw r_1..r_n. Raw values are reduced on entry, as the cluster does.
    """
    size = 1 << n
    if len(tables) != 4 or any(len(t) != size for t in tables):
        raise ValueError("four tables of 2^n entries are needed")
    if len(challenges) != n:
        raise ValueError("n challenges are needed")
    mask = [[reduce(c) for c in coefficients] for coefficients in mask_rounds]
    folded = [[reduce(v) for v in table] for table in tables]
    r = [reduce(c) for c in challenges]

    claim_sum = 0
    for x in range(size):
        eq, a, b, c = (t[x] for t in folded)
        claim_sum = add(claim_sum, mul(eq, sub(mul(a, b), c)))
    mask_total = 0
    for x in range(size):
        for i in range(n):
            mask_total = add(mask_total, mask_eval(mask[i], (x >> i) & 1))
    claim_sum = add(claim_sum, mask_total)

    polynomials = []
    values_at_one = []
    prefix = 0
    for j in range(1, n + 1):
        sums = {0: 0, 1: 0, 2: 0, 3: 0}
        half = len(folded[0]) // 2
        for k in range(half):
            for t in sums:
                line = [add(f[2 * k], mul(t, sub(f[2 * k + 1], f[2 * k]))) for f in folded]
                eq, a, b, c = line
                sums[t] = add(sums[t], mul(eq, sub(mul(a, b), c)))
        values = {t: add(sums[t], mask_term(mask, n, j, prefix, t)) for t in sums}
        polynomials.append([values[0], values[2], values[3]])
        values_at_one.append(values[1])
        rj = r[j - 1]
        folded = [[add(f[2 * k], mul(rj, sub(f[2 * k + 1], f[2 * k]))) for k in range(half)] for f in folded]
        prefix = add(prefix, mask_eval(mask[j - 1], rj))

    eq, a, b, c = (f[0] for f in folded)
    mask_value = prefix
    claim = add(mul(eq, sub(mul(a, b), c)), mask_value)
    beats = [[eq, a, b, c], [mask_value, claim, q, n]]
    return JobResult(polynomials, beats, claim_sum, values_at_one)


# sumcheck consistency
def interpolate_cubic(values, x):
    """Value at x of the cubic through (0, v0), (1, v1), (2, v2), (3, v3)."""
    total = 0
    points = [0, 1, 2, 3]
    for i, xi in enumerate(points):
        numerator = 1
        denominator = 1
        for xk in points:
            if xk != xi:
                numerator = mul(numerator, sub(x, xk))
                denominator = mul(denominator, sub(xi, xk))
        total = add(total, mul(values[i], mul(numerator, pow(denominator, P - 2, P))))
    return total


def check_transcript(result, challenges):
    """Verifier's checks: g_1(0) + g_1(1) = claim, g_j(0) + g_j(1) = g_(j-1)(r_(j-1)), g_n(r_n) = masked claim."""
    expected = result.claim_sum
    for j, lanes in enumerate(result.polynomials):
        s0, s2, s3 = lanes
        s1 = result.values_at_one[j]
        if add(s0, s1) != expected:
            return False
        expected = interpolate_cubic([s0, s1, s2, s3], reduce(challenges[j]))
    return expected == result.beats[1][1]


def multilinear_value(table, point):
    """Multilinear extension of table at point, index bit i bound to point[i]."""
    values = [reduce(v) for v in table]
    for r in point:
        r = reduce(r)
        values = [add(values[2 * k], mul(r, sub(values[2 * k + 1], values[2 * k]))) for k in range(len(values) // 2)]
    return values[0]


class Registers:
    """Register-level outcome of commands, as fixed by the command and abort rules."""

    def __init__(self):
        self.cfg = CFG_RESET
        self.pll_ctrl = PLL_CTRL_RESET
        self.en_active = False
        self.lock = False
        self.core_down = True
        self.err_down = False
        self.err_pll = False
        self.core_reset()

    # core state after the core leaves reset
    def core_reset(self):
        self.busy = False
        self.waiting = False
        self.done = False
        self.aborted = True
        self.err_state = False
        self.err_config = False
        self.tables_loaded = False
        self.mask_loaded = 0
        self.load_left = 0
        self.load_kind = 0
        self.load_n = 0
        self.loaded_n = 0
        self.job_q = 0

    def status(self):
        if self.core_down:
            low = ABORTED
        else:
            low = ((BUSY if self.busy else 0) | (WAITING if self.waiting else 0) | (DONE if self.done else 0)
                   | (ABORTED if self.aborted else 0) | (ERR_STATE if self.err_state else 0)
                   | (ERR_CONFIG if self.err_config else 0) | (TABLES_LOADED if self.tables_loaded else 0)
                   | (self.mask_loaded << MASK_LOADED_SHIFT))
        return (low | (LOCK if self.lock else 0) | (CORE_DOWN if self.core_down else 0)
                | (ERR_DOWN if self.err_down else 0) | (ERR_PLL if self.err_pll else 0))

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CFG:
            return self.cfg
        if address == REG_STATUS:
            return self.status()
        if address == REG_PLL_CTRL:
            return self.pll_ctrl | ((1 << 16) if self.en_active else 0)
        return 0

    def write(self, address, value):
        """Returns reg_rdata of the write: STATUS after it."""
        value &= 0xFFFF_FFFF
        if address == REG_CTRL:
            self.command(value & 7)
        elif address == REG_CFG:
            self.cfg = value & 0x70F
        elif address == REG_PLL_CTRL:
            self.write_pll(value)
        return self.status()

    def write_pll(self, value):
        if self.busy:
            self.err_pll = True
            return
        old_divider = self.pll_ctrl & 0x3F
        self.pll_ctrl = value & 0x13F
        if (self.pll_ctrl & 0x3F) != old_divider or not (self.pll_ctrl & 0x100):
            self.enable_lost()

    # events outside the register port
    def enable_lost(self):
        self.en_active = False
        self.lock = False
        self.go_down()

    def go_down(self):
        self.core_down = True
        self.core_reset()

    def pll_locked(self):
        """EN_ACTIVE high and LOCK back: the core leaves reset with ABORTED set."""
        self.en_active = bool(self.pll_ctrl & 0x100)
        self.lock = self.en_active
        if self.lock:
            self.core_down = False
            self.core_reset()

    def reg_reset(self):
        self.cfg = CFG_RESET
        self.pll_ctrl = PLL_CTRL_RESET
        self.err_down = False
        self.err_pll = False
        self.enable_lost()

    def net_reset(self):
        self.abort()

    def abort(self):
        self.busy = False
        self.waiting = False
        self.done = False
        self.tables_loaded = False
        self.load_left = 0
        self.aborted = True

    def command(self, code):
        log_size = self.cfg & 0xF
        repetition = (self.cfg >> 8) & 7
        if code in (0, 6, 7):
            self.err_config = True
            return False
        if self.core_down:
            self.err_down = True
            return False
        if code == CMD_ABORT:
            self.abort()
            return True
        if code == CMD_CLEAR:
            # the link is taken as clean: offered beats are the bench's to take first
            self.aborted = False
            self.err_state = False
            self.err_config = False
            self.err_down = False
            self.err_pll = False
            return True
        if code in (CMD_LOAD_MASK, CMD_START) and repetition >= REPETITIONS:
            self.err_config = True
            return False
        if code == CMD_LOAD_TABLES and not MIN_LOG_SIZE <= log_size <= MAX_LOG_SIZE:
            self.err_config = True
            return False
        if self.busy or self.aborted:
            self.err_state = True
            return False
        if code == CMD_START and not (self.tables_loaded and self.mask_loaded >> repetition & 1):
            self.err_state = True
            return False
        self.busy = True
        self.done = False
        if code == CMD_LOAD_MASK:
            self.load_kind = code
            self.load_left = MASK_ROUNDS
            self.job_q = repetition
        elif code == CMD_LOAD_TABLES:
            self.load_kind = code
            self.tables_loaded = False
            self.load_n = log_size
            self.load_left = 1 << log_size
        else:
            self.load_kind = 0
            self.tables_loaded = False
            self.job_q = repetition
        return True

    def load_beat(self):
        """One load beat stored; returns False when no window is open."""
        if self.load_left == 0 or self.aborted:
            return False
        self.load_left -= 1
        if self.load_left == 0:
            self.busy = False
            if self.load_kind == CMD_LOAD_MASK:
                self.mask_loaded |= 1 << self.job_q
            else:
                self.tables_loaded = True
                self.loaded_n = self.load_n
        return True

    def job_done(self):
        self.busy = False
        self.waiting = False
        self.done = True
