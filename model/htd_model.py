"""Reference model of the htd detector."""

from dataclasses import dataclass, field

from htd_arith import rne, rsqrtn, sat18, sats24, satu24

try:
    from htd_schedule import unstalled_block_cycles
except ImportError:
    unstalled_block_cycles = None

BANDS = 32
PIXELS = 128
BEATS = 8
BANDS_PER_BEAT = 4
TARGETS = 8
SPLIT = 17
SATURATE24 = (1 << 24) - 1

SIGNATURE_LAST = 0x0FF
THRESHOLD_BASE = 0x100
LOADING = 0x108
COMMIT = 0x109
STATUS = 0x10A
FRAMING = 0x10B
CYCLES = 0x10C
STALLS = 0x10D
WAITS = 0x10E
IDENT = 0x10F
BLOCKS = 0x110

THRESHOLD_RESET = 0x7FFFFF
LOADING_RESET = 0x000040

EVENT_RING = 1
EVENT_CORE_RESET = 2
EVENT_RING_RESET = 3
EVENT_DRAIN = 4
EVENT_RING_LATE = 5

# The model refuses only for a pending commit; the other reasons depend on timing.
REASON_PENDING = 1 << 2

# Beats of the next block after which the factor update has surely ended: the second
# pixel fills the other half of the pixel register, and the third waits for the first.
UPDATE_WINDOW = 24

RESET_MARKER = 0x8000000000000001

PRODUCT_SHIFT = 16
PIVOT_SHIFT = 8
FACTOR_SHIFT = 15
INVERSE_SHIFT = 16
WHITEN_SHIFT = 10
TARGET_SHIFT = 12
RX_SHIFT = 16
SCORE_SHIFT = 18


def to_signed24(value):
    value &= SATURATE24
    return value - (1 << 24) if value & (1 << 23) else value


# Block statistics

class BlockSums:
    """Raw sums of one block, as the banks hold them."""

    def __init__(self):
        self.S = [[0] * (i + 1) for i in range(BANDS)]
        self.s = [0] * BANDS
        self.count = 0

    def add(self, x):
        # The first pixel writes instead of adding, so nothing older survives.
        first = self.count == 0
        for i in range(BANDS):
            xi = x[i]
            row = self.S[i]
            if first:
                self.s[i] = xi
                for j in range(i + 1):
                    row[j] = xi * x[j]
            else:
                self.s[i] += xi
                for j in range(i + 1):
                    row[j] += xi * x[j]
        self.count += 1


def block_sums(pixels):
    sums = BlockSums()
    for x in pixels:
        sums.add(x)
    return sums.S, sums.s


# Finalize and normalize

def split_product(a, b):
    """a * b from four products of 18-bit operands, as the lanes form it."""
    mask = (1 << SPLIT) - 1
    a_high, a_low = a >> SPLIT, a & mask
    b_high, b_low = b >> SPLIT, b & mask
    return ((a_high * b_high) << (2 * SPLIT)) + ((a_high * b_low) << SPLIT) \
        + ((a_low * b_high) << SPLIT) + a_low * b_low


def covariance(S, s, loading):
    C = [[128 * S[i][j] - split_product(s[i], s[j]) for j in range(i + 1)] for i in range(BANDS)]
    for i in range(BANDS):
        C[i][i] += loading << 14
    return C


def block_exponent(largest):
    e = 0
    while (largest >> e) >= (1 << 17):
        e += 2
    return e


def normalize(C, e):
    return [[sat18(rne(value, e)) for value in row] for row in C]


def band_mean(s):
    return [rne(total, 2) for total in s]


# Cholesky factor with reciprocal diagonals

def cholesky(A):
    """Lq in units of 2^-8, with g(j) in place of L(j, j) and z(j) beside it."""
    Lq = [[0] * (i + 1) for i in range(BANDS)]
    g = [0] * BANDS
    z = [0] * BANDS
    pivots = [0] * BANDS
    clamped = False
    for j in range(BANDS):
        Lj = Lq[j]
        acc = [(A[i][j] << PRODUCT_SHIFT) - sum(Lq[i][k] * Lj[k] for k in range(j)) for i in range(j, BANDS)]
        pivot = rne(acc[0], PIVOT_SHIFT)
        if pivot <= 0:
            pivot = 1
            clamped = True
        pivots[j] = pivot
        g[j], z[j] = rsqrtn(pivot)
        Lq[j][j] = g[j]
        for i in range(j + 1, BANDS):
            N = sat18(rne(acc[i - j], 17 + z[j]))
            Lq[i][j] = sat18(rne(N * g[j], FACTOR_SHIFT))
    return Lq, g, z, pivots, clamped


def inverse_factor(Lq, g, z):
    """M = L^-1, row i in units of 2^-(22 + z(i)), each row from its diagonal towards column 0."""
    Mq = [[0] * (i + 1) for i in range(BANDS)]
    for i in range(BANDS):
        row = Mq[i]
        row[i] = rne(g[i], 2)
        for j in reversed(range(i)):
            acc = sum(row[k] * Lq[k][j] for k in range(j + 1, i + 1))
            T = sat18(rne(acc, INVERSE_SHIFT + z[j]))
            row[j] = sat18(rne(-T * g[j], INVERSE_SHIFT))
    return Mq


# Whitening and targets

def centered(bands, m5):
    return [32 * b - m for b, m in zip(bands, m5)]


def whiten(Mq, z, e, m5, bands):
    """Whitened vector in units of 2^-10 of one standard deviation."""
    v = centered(bands, m5)
    y = []
    for row, shift in zip(Mq, z):
        acc = 0
        for j, coefficient in enumerate(row):
            acc += coefficient * v[j]
        y.append(sat18(rne(acc, WHITEN_SHIFT + shift + e // 2)))
    return y


def normalize_target(w):
    W = sum(value * value for value in w)
    if W == 0:
        return [0] * BANDS, 0, 0
    g, z = rsqrtn(W)
    return [sat18(rne(value * g, TARGET_SHIFT + z)) for value in w], z, g


@dataclass
class Statistics:
    """Everything one factor update produces."""
    C: list
    e: int
    A: list
    m5: list
    Lq: list
    g: list
    z: list
    pivots: list
    clamped: bool
    Mq: list
    signatures: list
    targets_valid: bool
    w: list = field(default_factory=list)
    wn: list = field(default_factory=list)


def factor_update(S, s, loading, signatures):
    """Statistics of one complete block, for scoring the next one; signatures None if targets are not valid."""
    targets_valid = signatures is not None
    signatures = [list(t) for t in signatures] if targets_valid else []
    for target in signatures:
        if any(band is None for band in target):
            raise ValueError("a live signature word was never written")
    C = covariance(S, s, loading)
    e = block_exponent(max(C[i][i] for i in range(BANDS)))
    A = normalize(C, e)
    m5 = band_mean(s)
    Lq, g, z, pivots, clamped = cholesky(A)
    Mq = inverse_factor(Lq, g, z)
    stats = Statistics(C=C, e=e, A=A, m5=m5, Lq=Lq, g=g, z=z, pivots=pivots, clamped=clamped, Mq=Mq,
                       signatures=signatures, targets_valid=targets_valid)
    for target in signatures:
        w = whiten(Mq, z, e, m5, target)
        stats.w.append(w)
        stats.wn.append(normalize_target(w)[0])
    return stats


# Scores

@dataclass
class Score:
    rx: int
    scores: list
    best: int
    index: int
    flags: int
    y: list


def score_pixel(stats, bands, thresholds):
    y = whiten(stats.Mq, stats.z, stats.e, stats.m5, bands)
    rx_sum = sum(value * value for value in y)
    rx = satu24(rne(rx_sum, RX_SHIFT))

    # zero matched-filter fields without valid targets
    if not stats.targets_valid:
        return Score(rx=rx, scores=[], best=0, index=0, flags=0, y=y)
    scores = []
    for wn in stats.wn:
        total = 0
        for a, b in zip(wn, y):
            total += a * b
        scores.append(sats24(rne(total, SCORE_SHIFT)))
    index = best_index(scores)
    return Score(rx=rx, scores=scores, best=scores[index], index=index, flags=threshold_flags(scores, thresholds), y=y)


def best_index(scores):
    index = 0
    for k in range(1, len(scores)):
        if scores[k] > scores[index]:
            index = k
    return index


def threshold_flags(scores, thresholds):
    flags = 0
    for k, score in enumerate(scores):
        if score >= to_signed24(thresholds[k]):
            flags |= 1 << k
    return flags


def pack_beat(score, last, valid, clamped, resync):
    beat = (int(last) << 59) | (int(resync) << 62)
    if valid:
        beat |= score.rx | ((score.best & SATURATE24) << 24) | (score.index << 48) | (score.flags << 51)
        beat |= (1 << 60) | (int(clamped) << 61) | (int(score.flags != 0) << 63)
    return beat


def unpack_beat(beat):
    best = (beat >> 24) & SATURATE24
    return {
        "rx": beat & SATURATE24,
        "best": to_signed24(best),
        "index": (beat >> 48) & 7,
        "flags": (beat >> 51) & 0xFF,
        "last": (beat >> 59) & 1,
        "valid": (beat >> 60) & 1,
        "clamped": (beat >> 61) & 1,
        "resync": (beat >> 62) & 1,
        "flagged": (beat >> 63) & 1,
    }


# Beats and events

def pack_sample(bands4, eop, eob):
    data = 0
    for n, band in enumerate(bands4):
        data |= (band & 0xFFF) << (12 * n)
    return data | (int(eop) << 49) | (int(eob) << 50)


def pixel_beats(pixel):
    return [(pixel[4 * b:4 * b + 4], b == BEATS - 1) for b in range(BEATS)]


@dataclass
class Event:
    index: int
    kind: int
    write: bool = False
    address: int = 0
    data: int = 0
    refused: bool = False
    into_copy: bool = False

    def word(self):
        payload = 0
        if self.kind in (EVENT_RING, EVENT_RING_LATE):
            payload = (int(self.refused) << 35) | (int(self.write) << 34) | (self.address << 24) \
                | (self.data & SATURATE24)
        elif self.kind == EVENT_CORE_RESET:
            payload = int(self.into_copy)
        return (self.index << 40) | (self.kind << 36) | payload


@dataclass
class Response:
    address: int
    data: int = 0
    refused: bool = False

    def frame(self):
        return (1 << 35) | (int(self.refused) << 34) | (self.address << 24) | self.data


@dataclass
class PixelRecord:
    block: int
    pixel: int
    bands: list
    score: Score
    beat: int
    stats: Statistics


class Detector:
    """The block as seen at its ports, beat by beat."""

    def __init__(self):
        self.staged = [[None] * BANDS for _ in range(TARGETS)]
        self.live = [[None] * BANDS for _ in range(TARGETS)]
        self.beats_since_update = None
        self.copied = False
        self.output = []
        self.records = []
        self.block_number = 0
        self.core_reset()
        self.output.clear()

    # resets

    def core_reset(self, into_copy=False):
        """Reset the core; into_copy cuts the commit copy of the factor update that has just run."""
        if into_copy:
            if not (self.copied and self.beats_since_update == 0):
                raise ValueError("a reset timed into a commit copy must follow at once a factor update that copies")
            self.live = [[None] * BANDS for _ in range(TARGETS)]
        self.beats_since_update = None
        self.copied = False
        self.thresholds = [THRESHOLD_RESET] * TARGETS
        self.loading = LOADING_RESET
        self.commit_pending = False
        self.targets_copied = False
        self.framing_errors = 0
        self.blocks = 0
        self.stats = None
        self.discard = True
        self.resync = True
        self.beat_count = 0
        self.pixel_count = 0
        self.pixel = []
        self.sums = BlockSums()
        self.output.append(RESET_MARKER)

    def ring_reset(self):
        pass

    # configuration ring

    def ring(self, write, address, data=0):
        """Execute or refuse one frame; return its response."""
        if write:
            return self.ring_write(address, data & SATURATE24)
        return Response(address, self.read(address))

    def ring_write(self, address, data):
        if address <= SIGNATURE_LAST:
            if self.commit_pending:
                return Response(address, REASON_PENDING, refused=True)
            self.staged[address >> 5][address & 31] = data & 0xFFF
        elif THRESHOLD_BASE <= address < THRESHOLD_BASE + TARGETS:
            self.thresholds[address - THRESHOLD_BASE] = data
        elif address == LOADING:
            self.loading = data & 0x1FFFF
        elif address == COMMIT:
            self.commit_pending = True
        return Response(address)

    def read(self, address):
        if THRESHOLD_BASE <= address < THRESHOLD_BASE + TARGETS:
            return self.thresholds[address - THRESHOLD_BASE]
        if address == LOADING:
            return self.loading
        if address == COMMIT:
            return int(self.commit_pending)
        if address == STATUS:
            return self.status()
        if address == FRAMING:
            return self.framing_errors
        if address == BLOCKS:
            return self.blocks
        if address in (CYCLES, STALLS, WAITS, IDENT):
            raise ValueError("register 0x%03X depends on timing or LANES" % address)
        return 0

    def status(self):
        value = int(self.discard) << 9
        if self.stats is not None:
            value |= 1 | (int(self.stats.clamped) << 1) | (self.stats.e << 4) | (int(self.stats.targets_valid) << 10)
        return value

    # sample port

    def beat(self, bands4, eop, eob):
        if self.beats_since_update is not None:
            self.beats_since_update += 1
        if self.discard:
            if eob:
                self.start_block(None)
            return
        expected_eop = self.beat_count == BEATS - 1
        expected_eob = expected_eop and self.pixel_count == PIXELS - 1
        if bool(eop) != expected_eop or bool(eob) != expected_eob:
            self.framing_error(eob)
            return
        self.pixel.extend(bands4)
        self.beat_count += 1
        if not eop:
            return
        self.finish_pixel()

    def framing_error(self, eob):
        self.framing_errors = min(self.framing_errors + 1, SATURATE24)
        self.stats = None
        self.resync = True
        if eob:
            self.start_block(None)
        else:
            self.discard = True

    def start_block(self, stats):
        self.discard = False
        self.stats = stats
        self.beat_count = 0
        self.pixel_count = 0
        self.pixel = []
        self.sums = BlockSums()
        self.block_number += 1

    def finish_pixel(self):
        pixel = self.pixel
        last = self.pixel_count == PIXELS - 1
        stats = self.stats
        score = score_pixel(stats, pixel, self.thresholds) if stats is not None else None
        beat = pack_beat(score, last, stats is not None, stats is not None and stats.clamped, self.resync)
        self.resync = False
        self.output.append(beat)
        self.records.append(PixelRecord(self.block_number, self.pixel_count, pixel, score, beat, stats))
        self.sums.add(pixel)
        self.pixel = []
        self.beat_count = 0
        self.pixel_count += 1
        if last:
            self.update_factor()

    def update_factor(self):
        self.copied = self.commit_pending
        if self.copied:
            self.live = [list(target) for target in self.staged]
            self.commit_pending = False
            self.targets_copied = True
        self.beats_since_update = 0
        self.stats = factor_update(self.sums.S, self.sums.s, self.loading,
                                   self.live if self.targets_copied else None)
        self.blocks = min(self.blocks + 1, SATURATE24)
        self.start_block(self.stats)

    # whole runs

    def run(self, beats, events):
        """Play beats (bands4, eop, eob) with events; fill in read data; return the output lines."""
        events = sorted(events, key=lambda event: event.index)
        position = 0
        for index in range(len(beats) + 1):
            while position < len(events) and events[position].index == index:
                self.apply(events[position])
                position += 1
            if index < len(beats):
                self.beat(*beats[index])
        if position != len(events):
            raise ValueError("event index beyond the beat stream")
        return self.output

    def apply(self, event):
        self.check_placement(event)
        if event.kind in (EVENT_RING, EVENT_RING_LATE):
            response = self.ring(event.write, event.address, event.data)
            event.refused = response.refused
            if not event.write:
                event.data = response.data
        elif event.kind == EVENT_CORE_RESET:
            self.core_reset(event.into_copy)
        elif event.kind == EVENT_RING_RESET:
            self.ring_reset()
        elif event.kind != EVENT_DRAIN:
            raise ValueError("unknown event kind %d" % event.kind)

    def check_placement(self, event):
        """Refuse an event whose outcome would depend on the timing of a factor update."""
        timed = event.kind == EVENT_RING_LATE or (event.kind == EVENT_CORE_RESET and event.into_copy)
        if timed and self.beats_since_update != 0:
            raise ValueError("timed event at index %d is not right after a block's last beat" % event.index)
        if event.kind == EVENT_RING_LATE and not (event.address == LOADING or
                                                  THRESHOLD_BASE <= event.address < THRESHOLD_BASE + TARGETS):
            raise ValueError("late frame at index %d is not for loading or a threshold" % event.index)
        if event.kind == EVENT_RING and event.write and THRESHOLD_BASE <= event.address < THRESHOLD_BASE + TARGETS \
                and self.stats is not None and self.stats.targets_valid:
            raise ValueError("threshold write at index %d while pixels are scored against targets" % event.index)
        if timed or self.beats_since_update is None or self.beats_since_update >= UPDATE_WINDOW:
            return

        # Only a signature word that no commit copy can take may go in before the update has surely ended.
        signature = event.kind == EVENT_RING and event.write and event.address <= SIGNATURE_LAST
        if event.kind == EVENT_CORE_RESET or (event.kind == EVENT_RING and
                                              not (signature and not self.copied and not self.commit_pending)):
            raise ValueError("event at index %d falls inside a factor update" % event.index)
