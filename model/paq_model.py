# ----------------------------------------------------------------------------
# paq_model.py : bit-exact frame model of the quality engine
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field
from operator import mul

from pattern import frame_planes

# ----------------------------------------------------------------------------
# Readings of open points
# ----------------------------------------------------------------------------

# A no-fit frame reports target 0 and offset sum 0, also when no-fit high left
# a best target behind. Its offsets are all sent as zero and no target in the
# range is rate neutral.
NOFIT_TARGET = 0

# The prediction is formed on exact integers and clamped only at the end,
# because no intermediate width is given for base * 2^16 + slope * d.

# Frames of more than 2,047 lines are rejected although 2,048 blocks would
# allow 8,192 at four columns, because GEOM holds the line count in 11 bits.
MAX_LINES = (1 << 11) - 1

# ----------------------------------------------------------------------------
# Field widths
# ----------------------------------------------------------------------------

Q_ONE        = 1 << 14
PASSES       = 12
LANES_OUT    = 8
MAX_BLOCKS   = 2048

SLOPE_BITS   = 24
BIAS_BITS    = 13
SUM_BITS     = 20
TARGET_BITS  = 15

SQUARE = tuple(p * p for p in range(256))


def msb(x):
    return x.bit_length() - 1 if x > 0 else 0


def trunc_div(num, den):
    quotient = abs(num) // den
    return -quotient if num < 0 else quotient


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Frame settings
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Settings:
    cols:      int
    lines:     int
    qp_base:   int
    qp_a:      int
    qp_b:      int
    thresh:    int  = 0x0010
    ofs_min:   int  = -6
    ofs_max:   int  = 6
    target_lo: int  = 0x2000
    target_hi: int  = 0x4000
    mask:      int  = 0

    @property
    def rows(self):
        return (self.lines + 15) // 16

    @property
    def blocks(self):
        return self.cols * self.rows

    @property
    def beats(self):
        return (self.blocks + LANES_OUT - 1) // LANES_OUT

    @property
    def base(self):
        return self.qp_a - self.qp_base

    @property
    def dq(self):
        return self.qp_b - self.qp_a

    def block_lines(self, row):
        return min(16, self.lines - 16 * row)

    def check(self):
        """Raise ValueError unless the settings describe a normal frame."""
        problems = []
        if not 4 <= self.cols <= 64:
            problems.append(f"cols {self.cols} outside 4..64")
        if not 1 <= self.lines <= MAX_LINES:
            problems.append(f"lines {self.lines} outside 1..{MAX_LINES}")
        if self.blocks > MAX_BLOCKS:
            problems.append(f"{self.blocks} blocks above {MAX_BLOCKS}")
        for name in ("qp_base", "qp_a", "qp_b", "mask"):
            if not 0 <= getattr(self, name) <= 255:
                problems.append(f"{name} {getattr(self, name)} outside 0..255")
        if not 1 <= self.dq <= 255:
            problems.append(f"qp_b {self.qp_b} not above qp_a {self.qp_a}")
        for name in ("thresh", "target_lo", "target_hi"):
            if not 0 <= getattr(self, name) < (1 << TARGET_BITS):
                problems.append(f"{name} {getattr(self, name)} outside 15 bits")
        for name in ("ofs_min", "ofs_max"):
            if not -128 <= getattr(self, name) <= 127:
                problems.append(f"{name} {getattr(self, name)} outside a signed byte")
        if self.ofs_min > self.ofs_max:
            problems.append("ofs_min above ofs_max")
        if self.target_lo > self.target_hi:
            problems.append("target_lo above target_hi")
        if problems:
            raise ValueError("; ".join(problems))


# ----------------------------------------------------------------------------
# Moments
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Moments:
    n:   int
    ss:  int
    sa:  int
    sb:  int
    sss: int
    saa: int
    sbb: int
    ssa: int
    ssb: int


def frame_moments(src, rec0, rec1, settings):
    """Return the moments of every block in raster order."""
    cols = settings.cols
    result = []
    for row in range(settings.rows):
        height = settings.block_lines(row)
        sums = [[0] * 8 for _ in range(cols)]
        for y in range(16 * row, 16 * row + height):
            line_s, line_a, line_b = src[y], rec0[y], rec1[y]
            for bx in range(cols):
                s = line_s[16 * bx:16 * bx + 16]
                a = line_a[16 * bx:16 * bx + 16]
                b = line_b[16 * bx:16 * bx + 16]
                acc = sums[bx]
                acc[0] += sum(s)
                acc[1] += sum(a)
                acc[2] += sum(b)
                acc[3] += sum(map(SQUARE.__getitem__, s))
                acc[4] += sum(map(SQUARE.__getitem__, a))
                acc[5] += sum(map(SQUARE.__getitem__, b))
                acc[6] += sum(map(mul, s, a))
                acc[7] += sum(map(mul, s, b))
        result.extend(Moments(16 * height, *acc) for acc in sums)
    return result


# ----------------------------------------------------------------------------
# Block arithmetic
# ----------------------------------------------------------------------------

def ssim(n, ss, st, sss, stt, sst):
    m = n * n
    lnum = 4 * ss * st + 13 * m
    lden = 2 * (ss * ss + st * st) + 13 * m
    cnum = 4 * (n * sst - ss * st) + 117 * m
    cden = 2 * (n * sss - ss * ss + n * stt - st * st) + 117 * m
    luminance = (lnum << 15) // lden
    contrast = trunc_div(cnum << 15, cden)
    return (luminance * contrast) >> 16


def masking_bias(n, ss, sss, mask):
    variance = n * sss - ss * ss
    return max(0, msb(variance) - msb(n * n)) * mask


def slope_of(dq, q_a, q_b, thresh):
    """Return (slope, insensitive)."""
    drop = q_a - q_b
    if drop <= thresh:
        return 0, True
    return (dq << 16) // drop, False


@dataclass(frozen=True)
class Record:
    q_a:         int
    slope:       int
    bias:        int
    insensitive: bool
    partial:     bool
    q_b:         int = 0

    def word(self):
        assert -Q_ONE <= self.q_a <= Q_ONE
        assert 0 <= self.slope < (1 << SLOPE_BITS)
        assert 0 <= self.bias < (1 << BIAS_BITS)
        return ((self.q_a & 0xFFFF)
                | self.slope << 16
                | self.bias << 40
                | int(self.insensitive) << 53
                | int(self.partial) << 54
                | 1 << 55)


def block_record(moments, settings):
    mo = moments
    q_a = ssim(mo.n, mo.ss, mo.sa, mo.sss, mo.saa, mo.ssa)
    q_b = ssim(mo.n, mo.ss, mo.sb, mo.sss, mo.sbb, mo.ssb)
    slope, insensitive = slope_of(settings.dq, q_a, q_b, settings.thresh)
    bias = masking_bias(mo.n, mo.ss, mo.sss, settings.mask)
    return Record(q_a, slope, bias, insensitive, mo.n < 256, q_b)


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------

def predict(record, target, settings):
    if record.insensitive:
        return settings.ofs_max
    d = record.q_a + record.bias - target
    v = (settings.base * (1 << 16) + record.slope * d + (1 << 15)) >> 16
    return min(max(v, settings.ofs_min), settings.ofs_max)


def lane_offsets(records, target, settings):
    """Offsets of every lane slot, zero past the last block."""
    offsets = [predict(record, target, settings) for record in records]
    return offsets + [0] * (settings.beats * LANES_OUT - len(offsets))


@dataclass
class Solve:
    targets:      list = field(default_factory=list)
    sums:         list = field(default_factory=list)
    best:         int  = 0
    found:        bool = False
    all_positive: bool = True

    @property
    def nofit_low(self):
        return not self.found

    @property
    def nofit_high(self):
        return self.all_positive

    @property
    def fits(self):
        return not (self.nofit_low or self.nofit_high)

    @property
    def target(self):
        return self.best if self.fits else NOFIT_TARGET


def bisect(records, settings):
    solve = Solve()
    lo, hi = settings.target_lo, settings.target_hi
    for _ in range(PASSES):
        t = (lo + hi) >> 1
        total = sum(lane_offsets(records, t, settings))
        solve.targets.append(t)
        solve.sums.append(total)
        if total >= 0:
            solve.best, solve.found, lo = t, True, t
        else:
            hi = t
        if total <= 0:
            solve.all_positive = False
    return solve


# ----------------------------------------------------------------------------
# Output beats and summary
# ----------------------------------------------------------------------------

def pack_beats(offsets):
    beats = []
    for j in range(0, len(offsets), LANES_OUT):
        word = 0
        for i, offset in enumerate(offsets[j:j + LANES_OUT]):
            word |= (offset & 0xFF) << (8 * i)
        beats.append(word)
    return beats


def pack_summary(frame, error, nofit_low, nofit_high, target, blocks, total):
    assert 0 <= target < (1 << TARGET_BITS)
    assert -(1 << (SUM_BITS - 1)) <= total < (1 << (SUM_BITS - 1))
    return ((frame & 0xF)
            | int(error) << 4
            | int(nofit_low) << 5
            | int(nofit_high) << 6
            | target << 8
            | blocks << 23
            | (total & ((1 << SUM_BITS) - 1)) << 35)


# ----------------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------------

@dataclass
class Frame:
    settings: Settings
    records:  list
    solve:    Solve
    offsets:  list
    beats:    list
    total:    int
    summary:  int


def run_records(records, settings):
    solve = bisect(records, settings)
    if solve.fits:
        offsets = lane_offsets(records, solve.best, settings)
    else:
        offsets = [0] * (settings.beats * LANES_OUT)
    total = sum(offsets)
    summary = pack_summary(0, False, solve.nofit_low, solve.nofit_high,
                           solve.target, settings.blocks, total)
    return Frame(settings, records, solve, offsets, pack_beats(offsets), total, summary)


def run_frame(src, rec0, rec1, settings):
    """Model one frame from its three pixel planes (lists of lines)."""
    settings.check()
    records = [block_record(mo, settings) for mo in frame_moments(src, rec0, rec1, settings)]
    return run_records(records, settings)


def run_seed(seed, settings):
    return run_frame(*frame_planes(seed, settings.cols, settings.lines), settings)
