"""Reference model tests."""

import math
import os
import random
from decimal import ROUND_HALF_EVEN, Decimal, localcontext
from fractions import Fraction

import numpy as np
import pytest

import gen_cases
import htd_model as model
import htd_schedule
from htd_arith import OPERAND_MAX, rne, rsqrt, rsqrtn, sat18, sats24, satu24
from htd_model import BANDS, PIXELS, TARGETS, Detector, Event

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
SIGMAS = 6
CASE_NAMES = ["smoke", "workload", "reset_core", "reset_ring", "frame_eop", "frame_eob", "reload", "bright",
              "flat", "scale", "commit_lock", "ring_busy"]


# Helpers

def plain_covariance(pixels, loading=0):
    C = [[0] * BANDS for _ in range(BANDS)]
    for i in range(BANDS):
        total_i = sum(x[i] for x in pixels)
        for j in range(i + 1):
            total_j = sum(x[j] for x in pixels)
            C[i][j] = len(pixels) * sum(x[i] * x[j] for x in pixels) - total_i * total_j
        C[i][i] += loading * 16384
    return C


def float_reference(pixels_for_statistics, loading, targets, pixels):
    """RX in units of 2^-4 and scores in units of 2^-8, in double precision."""
    n = len(pixels_for_statistics)
    mean = [sum(x[b] for x in pixels_for_statistics) / n for b in range(BANDS)]
    covariance = [[sum((x[i] - mean[i]) * (x[j] - mean[j]) for x in pixels_for_statistics) / n
                   + (loading if i == j else 0) for j in range(BANDS)] for i in range(BANDS)]
    L = [[0.0] * BANDS for _ in range(BANDS)]
    for j in range(BANDS):
        L[j][j] = math.sqrt(covariance[j][j] - sum(L[j][k] ** 2 for k in range(j)))
        for i in range(j + 1, BANDS):
            L[i][j] = (covariance[i][j] - sum(L[i][k] * L[j][k] for k in range(j))) / L[j][j]

    def solve(b):
        y = []
        for i in range(BANDS):
            y.append((b[i] - mean[i] - sum(L[i][k] * y[k] for k in range(i))) / L[i][i])
        return y
    directions = []
    for t in targets:
        w = solve(t)
        norm = math.sqrt(sum(v * v for v in w))
        directions.append([v / norm for v in w])
    results = []
    for x in pixels:
        y = solve(x)
        results.append((16.0 * sum(v * v for v in y), [256.0 * sum(a * b for a, b in zip(d, y)) for d in directions]))
    return results


class RoundingModel:
    """First-order spread of RX and the scores from every rounding of the fixed-point arithmetic.

    The factor is exact for A + E, where E(i, j) holds only the roundings of step (i, j): A itself,
    N, Lq, the pivot and g. The inverse is M = (I + R) L^-1, where R(i, j) holds only the roundings
    of T and Mq(i, j). Each rounding is taken as uniform over its half step and independent of the
    others. The mean's rounding is known exactly and enters as a bias.
    """

    def __init__(self, stats, statistics_pixels):
        e, g, z = stats.e, stats.g, stats.z
        C = np.array([[stats.C[max(i, j)][min(i, j)] for j in range(BANDS)] for i in range(BANDS)], dtype=float)
        A = C / 2.0 ** e
        self.factor = np.linalg.cholesky(A)
        self.inverse = np.linalg.inv(A)
        self.to_deviations = 2.0 ** ((14 - e) / 2)
        self.mean = np.array([sum(x[b] for x in statistics_pixels) for b in range(BANDS)], dtype=float) / PIXELS
        mean_error = np.array(stats.m5, dtype=float) / 32 - self.mean
        self.shift = np.linalg.solve(np.linalg.cholesky(C / 16384.0), mean_error)
        self.targets = [np.array(t, dtype=float) - self.mean for t in stats.signatures]
        diagonal = [2.0 ** (24 + z[j]) / g[j] for j in range(BANDS)]
        row_format = [22 + shift for shift in z]

        # factor roundings, as variances of E
        self.E = np.zeros((BANDS, BANDS))
        for j in range(BANDS):
            pivot = stats.pivots[j] / 256.0
            self.E[j, j] = 1 / 12 + 2.0 ** -18 / 3 + pivot ** 2 / (3 * g[j] ** 2)
            if z[j] > 0:
                self.E[j, j] += 2.0 ** (4 * z[j] - 16) / 12
            for i in range(j + 1, BANDS):
                self.E[i, j] = 1 / 12 + 2.0 ** (2 * z[j]) / 3 + (2.0 ** -9 * diagonal[j]) ** 2 / 3

        # inverse roundings, as variances of R
        self.R = np.zeros((BANDS, BANDS))
        for i in range(BANDS):
            self.R[i, i] = (2.0 / g[i]) ** 2 / 3
            for j in range(i):
                self.R[i, j] = (2.0 ** (7 + z[j] - row_format[i])) ** 2 / 3 \
                    + (2.0 ** -(row_format[i] + 1) * diagonal[j]) ** 2 / 3

    def bilinear_variance(self, a, b):
        pair = np.outer(a, b)
        terms = np.tril(pair + pair.T - np.diag(np.diag(pair)))
        return np.sum(self.E * terms ** 2)

    def spread(self, x):
        """(sigma, bias) of RX in units of 2^-4, and of each score in units of 2^-8."""
        v = np.array(x, dtype=float) - self.mean
        u = self.inverse @ v
        y = np.linalg.solve(self.factor, v) * self.to_deviations
        rx_variance = self.to_deviations ** 4 * self.bilinear_variance(u, u)
        rx_variance += np.sum(self.R * np.tril(2 * np.outer(y, y)) ** 2)
        rx_variance += 4 * np.sum(y ** 2) * 2.0 ** -22 / 3
        rx = (16 * math.sqrt(rx_variance), 16 * abs(2 * y @ self.shift))
        scores = []
        for t in self.targets:
            a = self.inverse @ t
            w = np.linalg.solve(self.factor, t) * self.to_deviations
            norm = np.linalg.norm(w)
            direction = w / norm
            score = direction @ y
            variance = (self.to_deviations ** 2 / norm) ** 2 * \
                self.bilinear_variance(a, u - a * score / (2 * norm))
            terms = np.outer(direction, y) + np.outer(y, direction) - score * np.outer(direction, direction)
            variance += np.sum(self.R * np.tril(terms) ** 2)
            variance += 2.0 ** -22 / 3 * (1 + np.sum(y ** 2) / norm ** 2)
            variance += (np.sum(y ** 2) * 2.0 ** -34 + (2.0 ** -17 * score) ** 2) / 3
            bias = (direction + (y - score * direction) / norm) @ self.shift
            scores.append((256 * math.sqrt(variance), 256 * abs(bias)))
        return rx, scores


def tracking_errors(stats, statistics_pixels, loading, pixels, label):
    """Check RX and the scores against double precision; return the worst errors."""
    spread = RoundingModel(stats, statistics_pixels)
    reference = float_reference(statistics_pixels, loading, stats.signatures, pixels)
    worst = dict(rx=0.0, rx_used=0.0, score=0.0, score_used=0.0)
    for x, (rx, scores) in zip(pixels, reference):
        score = model.score_pixel(stats, x, [0] * TARGETS)
        (rx_sigma, rx_bias), score_spread = spread.spread(x)
        tolerance = SIGMAS * rx_sigma + rx_bias + 1
        assert abs(score.rx - rx) <= tolerance, (label, x, score.rx, rx, rx_sigma)
        worst["rx"] = max(worst["rx"], abs(score.rx - rx) / rx)
        worst["rx_used"] = max(worst["rx_used"], abs(score.rx - rx) / tolerance)
        for k in range(TARGETS):
            sigma, bias = score_spread[k]
            error = abs(score.scores[k] - scores[k])
            tolerance = SIGMAS * sigma + bias + 1
            assert error <= tolerance, (label, k, score.scores[k], scores[k], sigma)
            worst["score"] = max(worst["score"], error)
            worst["score_used"] = max(worst["score_used"], error / tolerance)
    print("%s: e %d, smallest pivot %d, RX within %.2f%% (%.2f of its tolerance), scores within %.1f units "
          "of 2^-8 (%.2f of theirs)" % (label, stats.e, min(stats.pivots), 100 * worst["rx"], worst["rx_used"],
                                        worst["score"], worst["score_used"]))
    return worst


def smooth_block(rng, amplitudes, noise, center=1500.0):
    basis = [[math.cos(math.pi * (k + 1) * (b + 0.5) / BANDS) for b in range(BANDS)] for k in range(len(amplitudes))]
    pixels = []
    for _ in range(PIXELS):
        a = [rng.gauss(0.0, amplitude) for amplitude in amplitudes]
        pixels.append([gen_cases.clip12(center + 300 * math.sin(b / 5) + sum(a[k] * basis[k][b]
                                                                             for k in range(len(a)))
                                        + rng.gauss(0.0, noise)) for b in range(BANDS)])
    return pixels


def random_targets(rng):
    return [[rng.randint(800, 2600) for _ in range(BANDS)] for _ in range(TARGETS)]


def block_beats(pixels):
    beats = []
    for p, pixel in enumerate(pixels):
        for b in range(8):
            beats.append((pixel[4 * b:4 * b + 4], b == 7, b == 7 and p == PIXELS - 1))
    return beats


SYNC = ([0] * 4, True, True)


def configured(targets, loading=0x40, thresholds=None):
    detector = Detector()
    for k in range(TARGETS):
        for band in range(BANDS):
            detector.ring(True, (k << 5) | band, targets[k][band])
        detector.ring(True, model.THRESHOLD_BASE + k, 0 if thresholds is None else thresholds[k])
    detector.ring(True, model.LOADING, loading)
    detector.ring(True, model.COMMIT, 1)
    return detector


def play(detector, beats):
    start = len(detector.output)
    for beat in beats:
        detector.beat(*beat)
    return detector.output[start:]


@pytest.fixture(scope="module")
def scene_blocks():
    scene = gen_cases.Scene(4242)
    return scene, [scene.block() for _ in range(3)]


# Covariance against plain integer sums

@pytest.mark.parametrize("kind", ["full_scale", "half_scale", "mean_2000"])
def test_covariance_exact(kind):
    rng = random.Random(11)
    if kind == "full_scale":
        pixels = [[4095] * BANDS for _ in range(PIXELS)]
    elif kind == "half_scale":
        pixels = [[rng.randint(0, 2047) for _ in range(BANDS)] for _ in range(PIXELS)]
    else:
        pixels = [[min(4095, max(0, int(rng.gauss(2000, 300)))) for _ in range(BANDS)] for _ in range(PIXELS)]
    S, s = model.block_sums(pixels)
    assert all(total == sum(x[b] for x in pixels) for b, total in enumerate(s))
    if kind != "half_scale":
        assert all(total >> model.SPLIT for total in s), "the split sums must have a high part"
    for loading in (0, 0x40, 0x1FFFF):
        assert model.covariance(S, s, loading) == [row[:i + 1] for i, row in
                                                   enumerate(plain_covariance(pixels, loading))]
    if kind == "full_scale":
        assert all(value == 0 for row in model.covariance(S, s, 0) for value in row)


def test_split_product_operands():
    for a in (0, 1, (1 << 17) - 1, 1 << 17, 524160, 256000, 131071 * 3):
        for b in (0, 5, (1 << 17) + 3, 524160, 4095 * 64):
            assert model.split_product(a, b) == a * b
            for value in (a >> 17, a & 0x1FFFF, b >> 17, b & 0x1FFFF):
                assert abs(value) <= OPERAND_MAX


def test_first_pixel_overwrites(scene_blocks):
    scene, blocks = scene_blocks
    detector = configured(scene.targets)
    play(detector, [SYNC] + block_beats(blocks[0]) + block_beats(blocks[1]))
    S, s = model.block_sums(blocks[1])
    alone = model.factor_update(S, s, 0x40, scene.targets)
    assert detector.stats.C == alone.C
    assert detector.stats.Mq == alone.Mq


# Exponent and scale

def test_exponent_rule():
    assert model.block_exponent(0) == 0
    assert model.block_exponent((1 << 17) - 1) == 0
    assert model.block_exponent(1 << 17) == 2
    assert model.block_exponent((1 << 19) - 1) == 2
    assert model.block_exponent(1 << 19) == 4
    assert model.block_exponent((1 << 39) - 1) == 22
    for largest in (1 << 15, 3 << 20, 12345678901, (1 << 38) + 5):
        e = model.block_exponent(largest)
        assert e % 2 == 0 and largest >> e < (1 << 17)
        assert e == 0 or largest >> (e - 2) >= (1 << 17)


def test_scale_across_exponent_boundary():
    first, second, first_scaled, second_scaled = gen_cases.scale_blocks()
    targets = gen_cases.signatures(3000.0)
    loading = gen_cases.SCALE_LOADING
    S, s = model.block_sums(first)
    stats = model.factor_update(S, s, loading, targets)
    S, s = model.block_sums(first_scaled)
    scaled = model.factor_update(S, s, 9 * loading, targets)
    assert [[9 * v for v in row] for row in stats.C] == scaled.C
    assert scaled.e == stats.e + 2

    # identical in real arithmetic
    plain = float_reference(first, loading, targets, second)
    plain_scaled = float_reference(first_scaled, 9 * loading, targets, second_scaled)
    for (rx, scores), (rx_scaled, scores_scaled) in zip(plain, plain_scaled):
        assert rx_scaled == pytest.approx(rx, rel=1e-9)
        assert scores_scaled == pytest.approx(scores, rel=1e-9, abs=1e-6)

    # both within the rounding spread of the same real result
    spread = RoundingModel(stats, first)
    spread_scaled = RoundingModel(scaled, first_scaled)
    worst_rx = worst_score = 0.0
    for x, x_scaled in zip(second, second_scaled):
        a = model.score_pixel(stats, x, [0] * TARGETS)
        b = model.score_pixel(scaled, x_scaled, [0] * TARGETS)
        (rx_sigma, rx_bias), score_spread = spread.spread(x)
        (rx_sigma_scaled, rx_bias_scaled), score_spread_scaled = spread_scaled.spread(x_scaled)
        assert abs(a.rx - b.rx) <= SIGMAS * (rx_sigma + rx_sigma_scaled) + rx_bias + rx_bias_scaled + 2
        for k in range(TARGETS):
            (sigma, bias), (sigma_scaled, bias_scaled) = score_spread[k], score_spread_scaled[k]
            assert abs(a.scores[k] - b.scores[k]) <= SIGMAS * (sigma + sigma_scaled) + bias + bias_scaled + 2
        worst_rx = max(worst_rx, abs(a.rx - b.rx) / a.rx)
        worst_score = max(worst_score, max(abs(u - v) for u, v in zip(a.scores, b.scores)))

        # the beats would differ by 4x without the exponent in the shift
        y = model.whiten(scaled.Mq, scaled.z, stats.e, scaled.m5, x_scaled)
        unshifted = satu24(rne(sum(v * v for v in y), model.RX_SHIFT))
        assert abs(unshifted - 4 * a.rx) < 0.1 * a.rx
    print("scale: e %d and %d, RX within %.2f%%, scores within %d units of 2^-8"
          % (stats.e, scaled.e, 100 * worst_rx, worst_score))


# Pivot clamp

def test_flat_block_clamps():
    pixels = [[1000 + 7 * b for b in range(BANDS)] for _ in range(PIXELS)]
    S, s = model.block_sums(pixels)
    targets = gen_cases.signatures()
    flat = model.factor_update(S, s, 0, targets)
    assert flat.e == 0 and flat.clamped
    assert flat.pivots == [1] * BANDS
    assert flat.g == [OPERAND_MAX] * BANDS and flat.z == [-11] * BANDS
    loaded = model.factor_update(S, s, 1, targets)
    assert not loaded.clamped and loaded.e == 0

    # the clamp reaches the beats of the next block only
    detector = configured(targets, loading=0)
    other = smooth_block(random.Random(5), [40.0], 20.0)
    out = play(detector, [SYNC] + block_beats(other) + block_beats(pixels) + block_beats(other))
    beats = [model.unpack_beat(beat) for beat in out]
    assert [b["clamped"] for b in beats[:256]] == [0] * 256
    assert all(b["clamped"] and b["valid"] for b in beats[256:])
    assert detector.status() & 3 == 1


def test_positive_pivots_not_clamped(scene_blocks):
    scene, blocks = scene_blocks
    S, s = model.block_sums(blocks[0])
    stats = model.factor_update(S, s, 0x40, scene.targets)
    assert not stats.clamped and min(stats.pivots) > 1


# Saturation

def test_operand_saturation():
    assert sat18(1 << 17) == OPERAND_MAX
    assert sat18(-(1 << 17)) == -OPERAND_MAX
    assert sat18(-OPERAND_MAX) == -OPERAND_MAX
    assert satu24(-1) == 0 and satu24(1 << 24) == (1 << 24) - 1
    assert sats24(1 << 23) == (1 << 23) - 1 and sats24(-(1 << 23) - 1) == -(1 << 23)

    # whitening with a clamped factor saturates y, RX and scores
    pixels = [[1000] * BANDS for _ in range(PIXELS)]
    S, s = model.block_sums(pixels)
    targets = [[4095] * BANDS] + [[0] * BANDS] * (TARGETS - 1)
    stats = model.factor_update(S, s, 0, targets)
    high = model.score_pixel(stats, [4095] * BANDS, [0] * TARGETS)
    low = model.score_pixel(stats, [0] * BANDS, [0] * TARGETS)
    assert high.y == [OPERAND_MAX] * BANDS and low.y == [-OPERAND_MAX] * BANDS
    assert all(abs(v) <= OPERAND_MAX for row in stats.Mq for v in row)

    # with y saturated, RX and the scores stay inside their 24-bit fields
    assert high.rx == rne(BANDS * OPERAND_MAX ** 2, model.RX_SHIFT) < (1 << 23)
    assert high.scores[0] == rne(OPERAND_MAX * sum(stats.wn[0]), model.SCORE_SHIFT) == -low.scores[0]
    assert 0 < high.scores[0] < (1 << 22)


def test_accumulators_fit_40_bits(scene_blocks):
    limit = 1 << 39
    assert (OPERAND_MAX << 16) + 31 * OPERAND_MAX ** 2 < limit
    assert 32 * OPERAND_MAX ** 2 < limit

    # mean-removed bands are single operands
    scene, blocks = scene_blocks
    S, s = model.block_sums(blocks[0])
    stats = model.factor_update(S, s, 0x40, scene.targets)
    for b in (0, 4095):
        assert all(abs(v) <= OPERAND_MAX for v in model.centered([b] * BANDS, stats.m5))
    assert max(stats.m5) <= 131040

    # every narrowing shift but the whitening one is positive
    assert min(17 + shift for shift in stats.z) >= 6 and min(model.INVERSE_SHIFT + shift for shift in stats.z) >= 5
    assert all(-11 <= shift <= 1 for shift in stats.z)


# Rounding

def test_rne_ties_and_signs():
    assert [rne(v, 1) for v in (1, 3, 5, 7, -1, -3, -5, -7)] == [0, 2, 2, 4, 0, -2, -2, -4]
    assert [rne(v, 2) for v in (2, 6, 10, 14, -2, -6, -10)] == [0, 2, 2, 4, 0, -2, -2]
    assert rne(12345, 0) == 12345 and rne(-3, -2) == -12
    for shift in range(0, 7):
        for value in range(-300, 301):
            assert rne(value, shift) == round(Fraction(value, 1 << shift))


def decimal_rsqrt(p, k):
    with localcontext() as context:
        context.prec = 80
        value = (Decimal(2) ** k / Decimal(p).sqrt()).quantize(Decimal(1), rounding=ROUND_HALF_EVEN)
    return min(int(value), OPERAND_MAX)


def test_rsqrt_exact():
    rng = random.Random(3)
    radicands = [rng.randrange(1 << 22, (1 << 24) + 1) for _ in range(3000)]
    radicands += [1 << 22, (1 << 22) + 1, (1 << 23) - 1, 1 << 23, (1 << 24) - 1, 1 << 24]
    for p in radicands:
        assert rsqrt(p, 28) == decimal_rsqrt(p, 28), p

    # the nearest integer is 2^17 up to 2^22 + 32, so those inputs saturate
    assert all((2 * (1 << 17) - 1) ** 2 * p < 1 << 58 for p in range(1 << 22, (1 << 22) + 33))
    assert (2 * (1 << 17) - 1) ** 2 * ((1 << 22) + 33) > 1 << 58
    assert all(rsqrt(p, 28) == OPERAND_MAX for p in range(1 << 22, (1 << 22) + 97))
    assert rsqrt((1 << 22) + 97, 28) == OPERAND_MAX - 1


def rsqrtn_inputs(rng):
    values = list(range(1, 600)) + [rng.randrange(1, 1 << 26) for _ in range(1500)]
    values += [rng.randrange(1, 1 << 39) for _ in range(1500)]
    values += [(1 << n) + d for n in range(1, 39) for d in (-1, 0, 1)]
    values += [((1 << 22) + 1 << 2 * z) - (1 << 2 * z - 1) for z in range(1, 9)]
    return [v for v in values if 1 <= v < 1 << 39]


def test_rsqrtn_exact():
    for v in rsqrtn_inputs(random.Random(4)):
        g, z = rsqrtn(v)
        assert z == -((24 - v.bit_length()) // 2) == math.ceil((v.bit_length() - 24) / 2), v
        scaled = rne(v, 2 * z)
        assert (1 << 22) <= scaled <= (1 << 24), v
        assert g == decimal_rsqrt(scaled, 28), v
        assert (1 << 16) <= g <= OPERAND_MAX

        # check the pair against 1 / sqrt(v), within the roundings of v' and g
        error = g * 2.0 ** -(28 + z) * math.sqrt(v) - 1
        assert abs(error) <= 2.0 ** -17 + 2.0 ** -24 + 1e-12, v
    assert rsqrtn(1) == (OPERAND_MAX, -11)
    assert rsqrtn((1 << 26) - 1)[1] == 1 and rsqrtn((1 << 39) - 1)[1] == 8


def test_target_norm_range():
    rng = random.Random(8)
    for W in [1, 2, 3, (1 << 22) - 1, 1 << 22, (1 << 24) - 1, 1 << 24, (1 << 24) + 1, 32 * OPERAND_MAX ** 2] + \
            [rng.randrange(1, 1 << 39) for _ in range(2000)]:
        z = rsqrtn(W)[1]
        assert -11 <= z <= 8, W
        assert model.TARGET_SHIFT + z >= 1


def test_normalized_target_is_unit():
    rng = random.Random(9)
    for _ in range(50):
        w = [rng.randint(-OPERAND_MAX, OPERAND_MAX) >> rng.randint(0, 16) for _ in range(BANDS)]
        wn = model.normalize_target(w)[0]
        if any(w):
            assert abs(sum(v * v for v in wn) / 2 ** 32 - 1) < 2e-3
    assert model.normalize_target([0] * BANDS)[0] == [0] * BANDS


# Framing

def test_power_up_discards_until_eob(scene_blocks):
    scene, blocks = scene_blocks
    detector = configured(scene.targets)
    out = play(detector, block_beats(blocks[0])[:-1])
    assert out == [] and detector.status() >> 9 & 1
    out = play(detector, [SYNC] + block_beats(blocks[1]))
    beats = [model.unpack_beat(beat) for beat in out]
    assert len(beats) == PIXELS
    assert beats[0]["resync"] and not any(b["resync"] for b in beats[1:])
    assert [b["last"] for b in beats] == [0] * (PIXELS - 1) + [1]


def test_misplaced_eop(scene_blocks):
    scene, blocks = scene_blocks
    detector = configured(scene.targets)
    play(detector, [SYNC] + block_beats(blocks[0]))
    bad = block_beats(blocks[1])
    bad[50 * 8 + 3] = (bad[50 * 8 + 3][0], True, False)
    out = play(detector, bad[:50 * 8 + 4])
    beats = [model.unpack_beat(beat) for beat in out]
    assert len(beats) == 50
    assert all(b["valid"] and not b["last"] and not b["resync"] for b in beats)
    assert detector.framing_errors == 1 and detector.discard and detector.status() == 0x200

    # discard runs through the eob of the broken block
    assert play(detector, bad[50 * 8 + 4:]) == [] and not detector.discard
    out = play(detector, block_beats(blocks[2]) + block_beats(blocks[0]))
    beats = [model.unpack_beat(beat) for beat in out]
    assert len(beats) == 2 * PIXELS
    assert beats[0]["resync"] and not any(b["resync"] for b in beats[1:])
    assert not any(b["valid"] for b in beats[:PIXELS]) and all(b["valid"] for b in beats[PIXELS:])
    assert beats[PIXELS - 1]["last"] and beats[-1]["last"]


def test_missing_eop_is_framing_error(scene_blocks):
    scene, blocks = scene_blocks
    detector = configured(scene.targets)
    bad = block_beats(blocks[0])
    bad[7 * 8 + 7] = (bad[7 * 8 + 7][0], False, False)
    out = play(detector, [SYNC] + bad)
    assert len(out) == 7 and detector.framing_errors == 1


def test_misplaced_eob_ends_discard_at_once(scene_blocks):
    scene, blocks = scene_blocks
    detector = configured(scene.targets)
    play(detector, [SYNC] + block_beats(blocks[0]))
    bad = block_beats(blocks[1])[:10 * 8 + 3]
    bad[-1] = (bad[-1][0], False, True)
    out = play(detector, bad)
    assert len(out) == 10 and not detector.discard and detector.framing_errors == 1
    out = play(detector, block_beats(blocks[2]))
    beats = [model.unpack_beat(beat) for beat in out]
    assert len(beats) == PIXELS and beats[0]["resync"] and not beats[0]["valid"] and beats[-1]["last"]


def test_core_reset_mid_pixel(scene_blocks):
    scene, blocks = scene_blocks
    detector = configured(scene.targets, loading=0x21)
    play(detector, [SYNC] + block_beats(blocks[0]) + block_beats(blocks[1])[:40 * 8 + 3])
    detector.core_reset()
    assert detector.output[-1] == model.RESET_MARKER
    assert detector.loading == model.LOADING_RESET and detector.status() == 0x200
    assert detector.thresholds == [model.THRESHOLD_RESET] * TARGETS
    out = play(detector, block_beats(blocks[1])[40 * 8 + 3:])
    assert out == [] and not detector.discard
    out = play(detector, block_beats(blocks[2]))
    assert model.unpack_beat(out[0])["resync"] and not any(model.unpack_beat(b)["valid"] for b in out)
    assert detector.live == [list(t) for t in scene.targets]


# Commit

def test_commit_takes_effect_at_next_factor_update(scene_blocks):
    scene, blocks = scene_blocks
    old = scene.targets
    new = gen_cases.signatures(3000.0)
    detector = configured(old)
    play(detector, [SYNC] + block_beats(blocks[0]))
    assert detector.stats.signatures == old and not detector.commit_pending

    # staged writes alone change nothing
    for band in range(BANDS):
        assert not detector.ring(True, (2 << 5) | band, new[2][band]).refused
    play(detector, block_beats(blocks[1]))
    assert detector.stats.signatures == old

    # commit in mid-block, then writes that the lock refuses
    beats = block_beats(blocks[2])
    play(detector, beats[:400])
    assert detector.ring(True, model.COMMIT, 1).frame() == (1 << 35) | (model.COMMIT << 24)
    assert detector.ring(False, model.COMMIT).data == 1
    staged = [list(t) for t in detector.staged]
    for band in range(BANDS):
        response = detector.ring(True, (5 << 5) | band, new[5][band])
        assert response.frame() == (1 << 35) | (1 << 34) | (((5 << 5) | band) << 24) | model.REASON_PENDING
    assert detector.staged == staged
    play(detector, beats[400:])
    expected = [list(t) for t in old]
    expected[2] = list(new[2])
    assert detector.stats.signatures == expected
    assert detector.ring(False, model.COMMIT).data == 0
    S, s = model.block_sums(blocks[2])
    assert detector.stats.wn == model.factor_update(S, s, 0x40, expected).wn

    # the refused words never reach the live set, even through a later commit
    detector.ring(True, model.COMMIT, 1)
    play(detector, block_beats(blocks[0]))
    assert detector.live == expected and detector.stats.signatures == expected


def test_commit_pending_until_copying_update(scene_blocks):
    scene, blocks = scene_blocks
    detector = configured(scene.targets)
    beats = [SYNC] + block_beats(blocks[0])
    play(detector, beats[:-1])
    assert detector.ring(False, model.COMMIT).data == 1
    assert detector.ring(True, 7, 100).refused
    play(detector, beats[-1:])
    assert detector.ring(False, model.COMMIT).data == 0
    assert not detector.ring(True, 7, 100).refused and detector.staged[0][7] == 100
    assert detector.live[0][7] == scene.targets[0][7]


def test_core_reset_drops_pending_commit(scene_blocks):
    scene, blocks = scene_blocks
    detector = configured(scene.targets)
    play(detector, [SYNC] + block_beats(blocks[0]))
    for band in range(BANDS):
        detector.ring(True, band, 4095)
    detector.ring(True, model.COMMIT, 1)
    detector.core_reset()
    assert detector.ring(False, model.COMMIT).data == 0
    play(detector, [SYNC] + block_beats(blocks[1]))
    assert detector.live == scene.targets and not detector.stats.targets_valid

    # the staged words survive the reset and go live with the next commit
    detector.ring(True, model.COMMIT, 1)
    play(detector, block_beats(blocks[2]))
    assert detector.stats.signatures == [[4095] * BANDS] + scene.targets[1:]


# Targets valid

def matched_fields(beat):
    return beat >> 24 & ((1 << 35) - 1)


def test_targets_invalid_at_power_up(scene_blocks):
    scene, blocks = scene_blocks
    detector = Detector()
    for k in range(TARGETS):
        for band in range(BANDS):
            detector.ring(True, (k << 5) | band, scene.targets[k][band])
        detector.ring(True, model.THRESHOLD_BASE + k, 0)
    out = play(detector, [SYNC] + block_beats(blocks[0]) + block_beats(blocks[1]))
    assert detector.status() & 0x401 == 1

    # RX as usual, best score, index and flags zero
    S, s = model.block_sums(blocks[0])
    with_targets = model.factor_update(S, s, 0x40, scene.targets)
    for beat, x in zip(out[PIXELS:], blocks[1]):
        fields = model.unpack_beat(beat)
        assert fields["valid"] and matched_fields(beat) == 0
        assert fields["rx"] == model.score_pixel(with_targets, x, [0] * TARGETS).rx > 0
    assert model.unpack_beat(out[-1])["last"]


def test_targets_valid_after_commit(scene_blocks):
    scene, blocks = scene_blocks
    detector = configured(scene.targets)
    play(detector, [SYNC])
    assert detector.status() & 0x401 == 0
    out = play(detector, block_beats(blocks[0]) + block_beats(blocks[1]))
    assert detector.status() & 0x401 == 0x401
    S, s = model.block_sums(blocks[0])
    stats = model.factor_update(S, s, 0x40, scene.targets)
    for beat, x in zip(out[PIXELS:], blocks[1]):
        score = model.score_pixel(stats, x, [0] * TARGETS)
        fields = model.unpack_beat(beat)
        assert (fields["best"], fields["index"], fields["flags"]) == (score.best, score.index, score.flags)
    assert sum(1 for beat in out[PIXELS:] if matched_fields(beat)) > PIXELS // 2


def test_core_reset_clears_targets_valid(scene_blocks):
    scene, blocks = scene_blocks
    detector = configured(scene.targets)
    play(detector, [SYNC] + block_beats(blocks[0]) + block_beats(blocks[1]))
    assert detector.status() >> 10 & 1
    detector.core_reset()
    assert detector.status() == 0x200
    out = play(detector, [SYNC] + block_beats(blocks[0]) + block_beats(blocks[1]))
    assert detector.status() & 0x401 == 1
    assert all(model.unpack_beat(beat)["valid"] and matched_fields(beat) == 0 for beat in out[PIXELS:])

    # a commit of the kept staged set makes them valid again
    detector.ring(True, model.COMMIT, 1)
    out = play(detector, block_beats(blocks[2]) + block_beats(blocks[0]))
    assert all(matched_fields(beat) == 0 for beat in out[:PIXELS])
    assert any(matched_fields(beat) for beat in out[PIXELS:]) and detector.status() >> 10 & 1


def test_reset_into_copy_loses_live_set(scene_blocks):
    scene, blocks = scene_blocks
    detector = configured(scene.targets)
    beats = [SYNC] + block_beats(blocks[0])
    play(detector, beats)
    detector.core_reset(into_copy=True)
    assert all(word is None for target in detector.live for word in target)

    # with targets invalid the lost set is never used, and a commit restores it from the staged copy
    play(detector, [SYNC] + block_beats(blocks[1]) + block_beats(blocks[2]))
    assert not detector.stats.targets_valid
    detector.ring(True, model.COMMIT, 1)
    play(detector, block_beats(blocks[0]))
    assert detector.stats.targets_valid and detector.stats.signatures == scene.targets


def test_reset_into_copy_needs_a_copy(scene_blocks):
    scene, blocks = scene_blocks
    detector = configured(scene.targets)
    play(detector, [SYNC] + block_beats(blocks[0]))
    play(detector, block_beats(blocks[1]))
    with pytest.raises(ValueError):
        detector.core_reset(into_copy=True)


# Events near a factor update

def configured_run(scene, blocks, events):
    """Run the configured detector over a sync beat and the given blocks with events."""
    detector = configured(scene.targets)
    beats = [SYNC] + [beat for block in blocks for beat in block_beats(block)]
    detector.run(beats, events)
    return detector


BLOCK_END = 1 + PIXELS * 8


def test_late_loading_taken_by_the_next_update(scene_blocks):
    scene, blocks = scene_blocks
    late = Event(BLOCK_END, model.EVENT_RING_LATE, True, model.LOADING, 0x1FFFF)
    detector = configured_run(scene, blocks[:2], [late])
    assert not late.refused and detector.loading == 0x1FFFF
    first = [r for r in detector.records if r.block == 2]
    S, s = model.block_sums(blocks[0])
    assert first[0].stats.C == model.covariance(S, s, 0x40)
    S, s = model.block_sums(blocks[1])
    assert detector.stats.C == model.covariance(S, s, 0x1FFFF)
    assert detector.stats.e != model.factor_update(S, s, 0x40, scene.targets).e


@pytest.mark.parametrize("event", [
    Event(BLOCK_END, model.EVENT_RING, False, model.STATUS),
    Event(BLOCK_END + 23, model.EVENT_RING, True, model.LOADING, 5),
    Event(BLOCK_END + 8, model.EVENT_RING, True, model.COMMIT, 1),
    Event(BLOCK_END + 3, model.EVENT_CORE_RESET),
    Event(BLOCK_END + 1, model.EVENT_RING_LATE, True, model.LOADING, 5),
    Event(BLOCK_END, model.EVENT_RING_LATE, True, model.COMMIT, 1),
    Event(BLOCK_END + 8 * 20, model.EVENT_RING, True, model.THRESHOLD_BASE, 0),
    Event(BLOCK_END + 8 * 128, model.EVENT_CORE_RESET, into_copy=True),
], ids=["read", "loading", "commit", "reset", "late_mid_block", "late_commit", "threshold", "reset_without_copy"])
def test_placement_rule_refuses(scene_blocks, event):
    scene, blocks = scene_blocks
    with pytest.raises(ValueError):
        configured_run(scene, blocks[:3], [event])


def test_placement_rule_allows(scene_blocks):
    scene, blocks = scene_blocks
    events = [Event(BLOCK_END, model.EVENT_CORE_RESET, into_copy=True),
              Event(BLOCK_END, model.EVENT_RING, False, model.STATUS),
              Event(BLOCK_END + 24, model.EVENT_RING, True, model.THRESHOLD_BASE, 9),
              Event(BLOCK_END + 9 * 8, model.EVENT_RING, True, 3, 77),
              Event(BLOCK_END + 9 * 8, model.EVENT_RING, True, model.COMMIT, 1),
              Event(2 * BLOCK_END - 1, model.EVENT_RING, True, 4, 78),
              Event(2 * BLOCK_END - 1 + 23, model.EVENT_RING, False, model.COMMIT)]
    # a core reset ends the window, and the stream after it has no update until the commit
    detector = configured_run(scene, blocks[:3], events)
    assert events[1].data == 0x200 and events[-1].data == 1
    assert events[5].refused and not events[3].refused
    assert detector.staged[0][3] == 77 and detector.staged[0][4] == scene.targets[0][4]

    # a signature word right after an update that copies nothing is timing-free
    words = [Event(3 * BLOCK_END - 2, model.EVENT_RING, True, 6, 79)]
    detector = configured_run(scene, blocks[:3], words)
    assert detector.staged[0][6] == 79 and not words[0].refused


def test_unwritten_signature_is_an_error(scene_blocks):
    scene, blocks = scene_blocks
    detector = Detector()
    detector.ring(True, model.COMMIT, 1)
    with pytest.raises(ValueError):
        play(detector, [SYNC] + block_beats(blocks[0]))


# Statistics-valid rule and beat layout

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_statistics_valid_rule(name):
    lines = read_hex(os.path.join(CASES_DIR, name + ".out.hex"))
    assert lines[-1] == (1 << 64) - 1
    beats = [beat for beat in lines[:-1] if beat != model.RESET_MARKER]
    assert beats
    for beat in beats:
        assert beat >> 63 == int(beat >> 51 & 0xFF != 0)
        if not beat >> 60 & 1:
            assert beat & ((1 << 59) - 1) == 0
            assert beat >> 61 & 1 == 0


def test_flags_best_and_layout():
    scores = [3, -2, 7, 7, -8, 0, 1, 7]
    thresholds = [3, 0xFFFFFE, 8, 7, 0x800000, 1, 1, 0x7FFFFF]
    flags = model.threshold_flags(scores, thresholds)
    assert [k for k in range(TARGETS) if flags >> k & 1] == [0, 1, 3, 4, 6]
    assert model.best_index(scores) == 2
    assert model.best_index([-5] * TARGETS) == 0
    beat = model.pack_beat(model.Score(rx=5, scores=scores, best=-8, index=4, flags=flags, y=[]),
                           True, True, True, False)
    fields = model.unpack_beat(beat)
    assert (fields["rx"], fields["best"], fields["index"], fields["flags"]) == (5, -8, 4, flags)
    assert (fields["last"], fields["valid"], fields["clamped"], fields["resync"], fields["flagged"]) == (1, 1, 1, 0, 1)
    assert model.pack_beat(None, True, False, False, True) == (1 << 59) | (1 << 62)
    unflagged = model.pack_beat(model.Score(rx=5, scores=scores, best=-8, index=4, flags=0, y=[]),
                                False, True, False, False)
    assert model.unpack_beat(unflagged)["flagged"] == 0
    single = model.pack_beat(model.Score(rx=5, scores=scores, best=-8, index=4, flags=1 << 7, y=[]),
                             False, True, False, False)
    assert single >> 63 == 1 and single >> 51 & 0xFF == 0x80


def test_score_pixel_best_and_flags(scene_blocks):
    scene, blocks = scene_blocks
    S, s = model.block_sums(blocks[0])
    stats = model.factor_update(S, s, 0x40, scene.targets)
    thresholds = [0, 0xFFFF00, 500, 0x7FFFFF, 0x800000, 100, 200, 300]
    for x in blocks[1]:
        score = model.score_pixel(stats, x, thresholds)
        assert score.best == max(score.scores)
        assert score.index == score.scores.index(score.best)
        for k in range(TARGETS):
            assert (score.flags >> k & 1) == (score.scores[k] >= model.to_signed24(thresholds[k]))


# Factor and inverse against their own rounding bounds

def correlated_stats():
    rng = random.Random(3)
    statistics_block = smooth_block(rng, [300.0, 300.0, 300.0], 10.0)
    pixels = smooth_block(rng, [300.0, 300.0, 300.0], 10.0)
    targets = random_targets(rng)
    S, s = model.block_sums(statistics_block)
    return model.factor_update(S, s, 0x40, targets), statistics_block, pixels


def bright_blocks():
    case = gen_cases.case_bright()
    detector, _ = case.simulate()
    blocks = {}
    for record in detector.records:
        blocks.setdefault(record.block, []).append(record)
    first, second = sorted(blocks)[:2]
    assert blocks[first][0].stats is None and blocks[second][0].stats is not None
    return blocks[second][0].stats, [r.bands for r in blocks[first]], [r.bands for r in blocks[second]], detector


def check_residuals(stats):
    """Largest |E| and |R| as fractions of their bounds."""
    g, z = stats.g, stats.z
    diagonal = [Fraction(1 << 24 + z[j]) / g[j] for j in range(BANDS)]

    def factor(i, k):
        return diagonal[k] if i == k else Fraction(stats.Lq[i][k], 256)
    worst_factor = worst_inverse = 0.0
    for j in range(BANDS):
        for i in range(j, BANDS):
            E = sum(factor(i, k) * factor(j, k) for k in range(j + 1)) - stats.A[i][j]
            if i > j:
                bound = Fraction(2) ** z[j] + diagonal[j] / 512
            else:
                rounding = Fraction(2) ** (2 * z[j] - 9) if z[j] > 0 else 0
                bound = Fraction(1, 512) + rounding + Fraction(10001, 10000 << 16) * (Fraction(stats.pivots[j], 256) + rounding)
            assert abs(E) <= bound, ("factor", i, j, float(E), float(bound))
            worst_factor = max(worst_factor, float(abs(E) / bound))
    for i in range(BANDS):
        row = [Fraction(value, 1 << 22 + z[i]) for value in stats.Mq[i]]
        for j in range(i + 1):
            R = sum(row[k] * factor(k, j) for k in range(j, i + 1)) - (1 if i == j else 0)
            bound = Fraction(2, g[i]) if i == j else Fraction(2) ** (z[j] - z[i] - 14)
            assert abs(R) <= bound, ("inverse", i, j, float(R), float(bound))
            worst_inverse = max(worst_inverse, float(abs(R) / bound))
    return worst_factor, worst_inverse


def test_factor_and_inverse_residuals(scene_blocks):
    scene, blocks = scene_blocks
    S, s = model.block_sums(blocks[0])
    cases = {"scene": model.factor_update(S, s, 0x40, scene.targets), "correlated": correlated_stats()[0],
             "bright": bright_blocks()[0]}
    for label, stats in cases.items():
        assert not stats.clamped
        assert all((1 << 16) <= value <= OPERAND_MAX for value in stats.g)
        assert all((1 << 14) <= stats.Mq[i][i] <= (1 << 15) for i in range(BANDS))
        worst_factor, worst_inverse = check_residuals(stats)
        print("%s: L L^T - A within %.2f and M L - I within %.2f of their bounds" % (label, worst_factor, worst_inverse))


# Float tracking

@pytest.mark.parametrize("seed", range(4))
def test_tracks_float_on_well_conditioned_data(seed):
    rng = random.Random(seed)
    amplitudes = [rng.uniform(30, 80) for _ in range(4)]
    noise = rng.uniform(30, 60)
    statistics_block = smooth_block(rng, amplitudes, noise)
    pixels = smooth_block(rng, amplitudes, noise)
    targets = random_targets(rng)
    loading = rng.randint(0, 100)
    S, s = model.block_sums(statistics_block)
    stats = model.factor_update(S, s, loading, targets)
    tracking_errors(stats, statistics_block, loading, pixels, "seed %d" % seed)


def test_tracks_float_on_correlated_bands():
    stats, statistics_block, pixels = correlated_stats()
    assert not stats.clamped
    tracking_errors(stats, statistics_block, 0x40, pixels, "correlated")


def test_bright_first_block():
    stats, statistics_block, pixels, detector = bright_blocks()
    assert not stats.clamped and min(stats.pivots) > 1
    tracking_errors(stats, statistics_block, detector.loading, pixels, "bright")


# Generated files

def test_cases_are_current(tmp_path):
    gen_cases.main(["gen_cases.py", str(tmp_path)])
    for name in CASE_NAMES:
        for suffix in (".in.hex", ".ev.hex", ".out.hex"):
            with open(os.path.join(CASES_DIR, name + suffix)) as committed, \
                    open(os.path.join(tmp_path, name + suffix)) as fresh:
                assert committed.read() == fresh.read(), name + suffix


def test_schedule_file():
    path = os.path.join(CASES_DIR, "schedule.hex")
    assert model.unstalled_block_cycles is not None, "no schedule model to check schedule.hex against"
    lines = read_hex(path)
    assert lines[-1] == (1 << 80) - 1
    assert lines[:-1] == [(lanes << 72) | (model.unstalled_block_cycles(lanes) << 48)
                          | (len(htd_schedule.pixel_cycles(lanes, False)) << 32)
                          | (len(htd_schedule.copy_cycles(lanes)) << 16) | len(htd_schedule.finalize_cycles(lanes))
                          for lanes in (4, 8)]
    assert [len(htd_schedule.pixel_cycles(lanes, False)) for lanes in (4, 8)] == [360, 196]
    assert [len(htd_schedule.copy_cycles(lanes)) for lanes in (4, 8)] == [67, 35]
    assert [len(htd_schedule.finalize_cycles(lanes)) for lanes in (4, 8)] == [664, 384]
    assert model.unstalled_block_cycles(8) <= 32000


def test_rsqrt_vectors():
    with open(os.path.join(CASES_DIR, "rsqrt.hex")) as handle:
        lines = handle.read().split()
    assert lines[-1] == "F" * 17
    inputs = set()
    for line in lines[:-1]:
        assert len(line) == 17, line
        value, g, z = int(line[:10], 16), int(line[10:15], 16), int(line[15:], 16)
        assert rsqrtn(value) == (g, z - 256 if z & 0x80 else z), line
        inputs.add(value)
    assert {1, (1 << 22) - 1, 1 << 22, 1 << 24, (1 << 26) - 1, (1 << 39) - 1} <= inputs


def test_event_word_layout():
    event = Event(0x12345, model.EVENT_RING, True, 0x108, 0x40)
    assert event.word() == (0x12345 << 40) | (1 << 36) | (1 << 34) | (0x108 << 24) | 0x40
    assert Event(7, model.EVENT_CORE_RESET).word() == (7 << 40) | (2 << 36)
    assert Event(7, model.EVENT_CORE_RESET, into_copy=True).word() == (7 << 40) | (2 << 36) | 1
    assert Event(9, model.EVENT_RING, True, 0x25, 3, refused=True).word() == \
        (9 << 40) | (1 << 36) | (3 << 34) | (0x25 << 24) | 3
    assert Event(9, model.EVENT_RING_LATE, True, 0x108, 3).word() == \
        (9 << 40) | (5 << 36) | (1 << 34) | (0x108 << 24) | 3



def test_refusals_in_case_files():
    """Every refused write in the events is a signature write, and only refused writes carry bit 35."""
    seen = 0
    for name in CASE_NAMES:
        for word in read_hex(os.path.join(CASES_DIR, name + ".ev.hex"))[:-1]:
            kind = word >> 36 & 0xF
            assert kind in (1, 2, 3, 4, 5), (name, hex(word))
            if word >> 35 & 1 and kind in (1, 5):
                assert kind == 1 and word >> 34 & 1 and word >> 24 & 0x3FF <= model.SIGNATURE_LAST, (name, hex(word))
                seen += 1
            if kind == 2:
                assert word & ((1 << 36) - 2) == 0, (name, hex(word))
    assert seen >= 32


# Points of the directed cases

def case_blocks(build):
    case = build()
    detector, _ = case.simulate()
    blocks = {}
    for record in detector.records:
        blocks.setdefault(record.block, []).append(record)
    return case, detector, [blocks[number] for number in sorted(blocks)]


def beats_with(records, stats, thresholds):
    """Score beats of the records as other statistics would give them."""
    return [model.pack_beat(model.score_pixel(stats, r.bands, thresholds), r.pixel == PIXELS - 1, True,
                            stats.clamped, False) for r in records]


def block_ends(case):
    return [i + 1 for i, beat in enumerate(case.beats) if beat[2]]


def matched_count(records):
    return sum(1 for r in records if matched_fields(r.beat))


def test_commit_lock_case():
    case, detector, blocks = case_blocks(gen_cases.case_commit_lock)
    assert [len(b) for b in blocks] == [PIXELS, PIXELS, gen_cases.TAIL]
    k = gen_cases.LOCKED_TARGET
    refused = [event for event in case.events if event.refused]
    assert len(refused) == BANDS and {event.address >> 5 for event in refused} == {k}
    first, last = blocks[1][0].stats, blocks[2][0].stats
    assert any(event.data != first.signatures[k][event.address & 31] for event in refused)
    assert last.signatures[k] != first.signatures[k] and last.signatures[:k] == first.signatures[:k]
    assert last.signatures[k] == gen_cases.replaced(first.signatures, k, gen_cases.counts(gen_cases.water, 9000.0))[k]

    # the second version, whole or in part, would have changed the beats of block 2
    S, s = model.block_sums([r.bands for r in blocks[0]])
    assert first.C == model.covariance(S, s, 0x40)
    second = gen_cases.replaced(first.signatures, k, gen_cases.counts(gen_cases.vegetation))
    mixed = [list(t) for t in first.signatures]
    mixed[k] = first.signatures[k][:BANDS // 2] + second[k][BANDS // 2:]
    for signatures in (second, mixed):
        stats = model.factor_update(S, s, 0x40, signatures)
        changed = sum(a != r.beat for a, r in zip(beats_with(blocks[1], stats, detector.thresholds), blocks[1]))
        print("commit_lock: %d beats of block 2 would change" % changed)
        assert changed > 10

    # the loading written in the finalize of block 1 moves the exponent one update later
    late = [event for event in case.events if event.kind == model.EVENT_RING_LATE]
    assert len(late) == 1 and late[0].index == block_ends(case)[1]
    assert (late[0].address, late[0].data) == (model.LOADING, gen_cases.LATE_LOADING)
    readback = [e for e in case.events if not e.write and e.address == model.LOADING and e.index > late[0].index]
    assert readback and readback[0].data == gen_cases.LATE_LOADING
    early = model.factor_update(S, s, gen_cases.LATE_LOADING, first.signatures)
    assert early.e != first.e
    changed = sum(a != r.beat for a, r in zip(beats_with(blocks[1], early, detector.thresholds), blocks[1]))
    print("commit_lock: e %d, %d with the late loading, which would change %d beats" % (first.e, early.e, changed))
    assert changed == PIXELS
    S, s = model.block_sums([r.bands for r in blocks[1]])
    assert last.C == model.covariance(S, s, gen_cases.LATE_LOADING) and last.e != first.e


def test_reset_core_case():
    case, detector, blocks = case_blocks(gen_cases.case_reset_core)
    resets = [event for event in case.events if event.kind == model.EVENT_CORE_RESET]
    assert [event.into_copy for event in resets] == [False, True]
    assert detector.output.count(model.RESET_MARKER) == 2
    assert [len(b) for b in blocks] == [PIXELS, gen_cases.RESET_PIXEL, PIXELS, PIXELS, PIXELS, gen_cases.TAIL]

    # the first reset falls in mid-pixel, and the rest of that block is discarded through its eob
    ends = block_ends(case)
    assert ends[1] < resets[0].index < ends[2] and (resets[0].index - ends[1]) % 8 != 0
    assert matched_count(blocks[1]) > gen_cases.RESET_PIXEL // 2
    assert all(r.stats is None for r in blocks[2])
    assert model.unpack_beat(blocks[2][0].beat)["resync"]
    assert blocks[2][0].bands == [value for beat in case.beats[ends[2]:ends[2] + 8] for value in beat[0]]

    # the second is timed into the copy of a commit written in the block before it
    assert resets[1].index == ends[3]
    commits = [e for e in case.events if e.write and e.address == model.COMMIT and ends[2] < e.index < ends[3]]
    assert commits
    half = [e for e in case.events if e.write and e.address <= model.SIGNATURE_LAST and ends[2] < e.index < ends[3]]
    live = blocks[1][0].stats.signatures
    assert {e.address >> 5 for e in half} == set(range(TARGETS // 2))
    assert sum(e.data != live[e.address >> 5][e.address & 31] for e in half) > BANDS

    # then a block with no statistics, one with statistics but no targets, and a reversed set live
    assert all(r.stats is None for r in blocks[3])
    assert all(model.unpack_beat(r.beat)["valid"] for r in blocks[4]) and matched_count(blocks[4]) == 0
    assert not blocks[4][0].stats.targets_valid
    reloaded = blocks[5][0].stats.signatures
    assert reloaded == [list(reversed(target)) for target in live]
    assert blocks[5][0].stats.targets_valid and matched_count(blocks[5]) > 0
    assert all(model.unpack_beat(r.beat)["valid"] for r in blocks[5])


def test_frame_eob_case():
    case, detector, blocks = case_blocks(gen_cases.case_frame_eob)
    assert [len(b) for b in blocks] == [PIXELS, 12, 20, PIXELS - 2, PIXELS, gen_cases.TAIL]
    assert detector.framing_errors == 4

    # eob on the last beat of the 127th pixel, and the next block at once
    ends = block_ends(case)
    late = ends[-2]
    assert late - ends[-3] == (PIXELS - 1) * 8 and case.beats[late - 1][1]
    assert ends[-1] - late == PIXELS * 8
    beats = [model.unpack_beat(r.beat) for r in blocks[3]]
    assert beats[0]["resync"] and not any(b["valid"] or b["last"] for b in beats)
    beats = [model.unpack_beat(r.beat) for r in blocks[4]]
    assert beats[0]["resync"] and not any(b["valid"] for b in beats) and beats[-1]["last"]
    assert not any(b["resync"] for b in beats[1:])
    S, s = model.block_sums([r.bands for r in blocks[4]])
    assert blocks[5][0].stats.C == model.covariance(S, s, 0x40)


def test_ring_busy_case():
    case, detector, blocks = case_blocks(gen_cases.case_ring_busy)
    ends = [i + 1 for i, beat in enumerate(case.beats) if beat[2]]
    after = [e for e in case.events if e.index == ends[2]]
    assert len(after) == gen_cases.BUSY_WORDS and all(e.write and e.address <= model.SIGNATURE_LAST for e in after)
    assert not any(e.refused for e in case.events)
    live = blocks[3][0].stats.signatures
    assert blocks[2][0].stats.signatures == blocks[1][0].stats.signatures != live
    assert all(live[e.address >> 5][e.address & 31] == e.data for e in after)

