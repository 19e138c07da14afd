#!/usr/bin/env python3
"""Test case generator for the htd testbench."""

import math
import os
import random
import sys

import htd_model as model
from htd_model import BANDS, PIXELS, TARGETS, Detector, Event

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
FULL_SCALE = 4095
QUEUE_END = 120
TAIL = 16
WAVELENGTHS = [400.0 + 600.0 * band / (BANDS - 1) for band in range(BANDS)]


# Spectra

def gauss(wavelength, center, width):
    return math.exp(-0.5 * ((wavelength - center) / width) ** 2)


def sigmoid(wavelength, center, width):
    return 1.0 / (1.0 + math.exp(-(wavelength - center) / width))


def response(wavelength):
    """Sensor response times illumination, peaking in the red."""
    return 1.0 - 0.55 * ((wavelength - 650.0) / 420.0) ** 2


def counts(reflectance, level=4000.0):
    return [level * response(w) * reflectance(w) for w in WAVELENGTHS]


def vegetation(w):
    return 0.04 + 0.07 * gauss(w, 550, 35) + 0.42 * sigmoid(w, 718, 16)


def soil(w):
    return 0.12 + 0.22 * (w - 400) / 600 + 0.03 * gauss(w, 900, 60)


def water(w):
    return 0.07 - 0.05 * sigmoid(w, 700, 40)


MATERIALS = [
    lambda w: 0.05 + 0.18 * gauss(w, 540, 40) + 0.12 * sigmoid(w, 730, 25),
    lambda w: 0.06 + 0.45 * gauss(w, 465, 45) + 0.30 * sigmoid(w, 760, 30),
    lambda w: 0.05 + 0.45 * sigmoid(w, 600, 18),
    lambda w: 0.78 - 0.05 * gauss(w, 950, 80),
    lambda w: 0.06 + 0.05 * (w - 400) / 600,
    lambda w: 0.62 - 0.12 * gauss(w, 840, 60),
    lambda w: 0.07 + 0.09 * gauss(w, 555, 40) + 0.26 * sigmoid(w, 722, 22),
    lambda w: 0.05 + 0.52 * sigmoid(w, 575, 20) - 0.18 * gauss(w, 920, 70),
]


def clip12(value):
    return max(0, min(FULL_SCALE, int(round(value))))


def signatures(level=4000.0, offset=0.0):
    return [[clip12(offset + v) for v in counts(material, level)] for material in MATERIALS]


class Scene:
    """A push-broom scene: vegetation, soil and water mixtures under varying brightness."""

    def __init__(self, seed, level=4000.0, offset=0.0, noise=14.0, spread=0.18, brightness=0.06,
                 target_rate=0.06):
        self.rng = random.Random(seed)
        self.noise = noise
        self.spread = spread
        self.brightness = brightness
        self.target_rate = target_rate
        self.offset = offset
        self.endmembers = [counts(vegetation, level), counts(soil, level), counts(water, level)]
        self.targets = signatures(level, offset)
        self.embedded = []

    def background(self):
        rng = self.rng
        vegetation_part = min(1.0, max(0.0, rng.gauss(0.5, self.spread)))
        water_part = min(1.0 - vegetation_part, max(0.0, rng.gauss(0.05, 0.04)))
        soil_part = 1.0 - vegetation_part - water_part
        scale = 1.0 + rng.gauss(0.0, self.brightness)
        veg, dirt, wet = self.endmembers
        return [self.offset + scale * (vegetation_part * veg[b] + soil_part * dirt[b] + water_part * wet[b])
                for b in range(BANDS)]

    def pixel(self):
        bands = self.background()
        if self.rng.random() < self.target_rate:
            target = self.rng.randrange(TARGETS)
            strength = self.rng.uniform(0.15, 0.7)
            bands = [(1.0 - strength) * bands[b] + strength * self.targets[target][b] for b in range(BANDS)]
            self.embedded.append((target, strength))
        else:
            self.embedded.append(None)
        return [clip12(v + self.rng.gauss(0.0, self.noise)) for v in bands]

    def block(self):
        return [self.pixel() for _ in range(PIXELS)]


def flat_block(value_of_band):
    return [list(value_of_band) for _ in range(PIXELS)]


def exact_mean_block(pixels, low):
    """Nudge pixels by one count so that every band sum is a multiple of 128."""
    pixels = [list(x) for x in pixels]
    for band in range(BANDS):
        excess = sum(x[band] for x in pixels) % PIXELS
        for x in pixels:
            if excess == 0:
                break
            if x[band] - 1 >= low[band]:
                x[band] -= 1
                excess -= 1
        if excess:
            raise ValueError("cannot make band %d exact" % band)
    return pixels


# Case building

class Case:
    def __init__(self, name):
        self.name = name
        self.beats = []
        self.events = []
        self.threshold_events = []
        self.queued = []

    def event(self, kind, write=False, address=0, data=0):
        event = Event(len(self.beats), kind, write, address, data)
        self.events.append(event)
        return event

    def write(self, address, data):
        event = self.event(model.EVENT_RING, True, address, data)
        if model.THRESHOLD_BASE <= address < model.THRESHOLD_BASE + TARGETS:
            self.threshold_events.append(event)
        return event

    def read(self, address):
        return self.event(model.EVENT_RING, False, address)

    def commit(self):
        self.write(model.COMMIT, 1)
        self.read(model.COMMIT)

    def drain(self):
        self.event(model.EVENT_DRAIN)

    def core_reset(self, into_copy=False):
        self.event(model.EVENT_CORE_RESET).into_copy = into_copy

    def late_write(self, address, data):
        """Write a register while the factor update that has just started runs its finalize."""
        return self.event(model.EVENT_RING_LATE, True, address, data)

    def ring_reset(self):
        self.event(model.EVENT_RING_RESET)

    def queue_signatures(self, targets, which=range(TARGETS)):
        for k in which:
            for band, value in enumerate(targets[k]):
                self.queue(True, (k << 5) | band, value)

    def configure(self, targets, loading=0x40, commit=True):
        """Queue the signatures, thresholds, loading and a commit for a block with no statistics to carry."""
        self.queue_signatures(targets)
        for k in range(TARGETS):
            self.queue(True, model.THRESHOLD_BASE + k, 0)
        self.queue(True, model.LOADING, loading)
        if commit:
            self.queue(True, model.COMMIT, 1)
            self.queue(False, model.COMMIT)

    def queue(self, write, address, data=0):
        self.queued.append((write, address, data))

    # The ring takes longer for a frame than the lanes for a pixel, so the configuration
    # runs beside the first block, which has no statistics, rather than ahead of it.
    def send_queued(self, p, start=0, end=QUEUE_END):
        """Send the queued frames evenly over pixels start to end - 1 of a block."""
        if not self.queued or not start <= p < end:
            return
        count = -(-len(self.queued) // (end - p))
        for write, address, data in self.queued[:count]:
            if write:
                self.write(address, data)
            else:
                self.read(address)
        del self.queued[:count]

    def sync(self):
        self.beats.append(([0] * 4, True, True))

    def send_pixel(self, pixel, last=False, upto=None):
        for beat in range(8 if upto is None else upto):
            eop = beat == 7
            self.beats.append((pixel[4 * beat:4 * beat + 4], eop, eop and last))

    def send_block(self, pixels, hook=None, start=0, end=QUEUE_END):
        for p, pixel in enumerate(pixels):
            self.send_queued(p, start, end)
            if hook is not None:
                hook(self, p)
            self.send_pixel(pixel, last=p == PIXELS - 1)

    def simulate(self):
        if self.queued:
            raise ValueError("%s: %d queued frames were never sent" % (self.name, len(self.queued)))
        detector = Detector()
        output = detector.run(self.beats, self.events)
        return detector, output

    def tune_thresholds(self, quantiles):
        """Set each threshold at a quantile of its own score over the scored pixels."""
        detector, _ = self.simulate()
        scores = [[] for _ in range(TARGETS)]
        for record in detector.records:
            if record.score is not None and record.score.scores:
                for k in range(TARGETS):
                    scores[k].append(record.score.scores[k])
        thresholds = []
        for k in range(TARGETS):
            ordered = sorted(scores[k])
            thresholds.append(ordered[min(len(ordered) - 1, int(quantiles[k] * len(ordered)))])
        for event in self.threshold_events:
            event.data = thresholds[event.address - model.THRESHOLD_BASE] & 0xFFFFFF
        return thresholds

    def save(self, directory):
        detector, output = self.simulate()
        with open(os.path.join(directory, self.name + ".in.hex"), "w") as handle:
            for bands4, eop, eob in self.beats:
                handle.write("%013X\n" % model.pack_sample(bands4, eop, eob))
            handle.write("F" * 13 + "\n")
        with open(os.path.join(directory, self.name + ".ev.hex"), "w") as handle:
            for event in self.events:
                handle.write("%015X\n" % event.word())
            handle.write("F" * 15 + "\n")
        with open(os.path.join(directory, self.name + ".out.hex"), "w") as handle:
            for beat in output:
                handle.write("%016X\n" % beat)
            handle.write("F" * 16 + "\n")
        return detector, output


QUANTILES = [0.90, 0.95, 0.80, 0.97, 0.70, 0.93, 0.85, 0.99]


# Cases

def opened_case(name, seed):
    """Start a case whose configuration rides on a first block with no statistics."""
    case = Case(name)
    scene = Scene(seed)
    case.configure(scene.targets)
    case.sync()
    case.send_block(scene.block())
    return case, scene


def case_smoke():
    case = Case("smoke")
    scene = Scene(101)
    case.configure(scene.targets)
    case.queue(False, model.THRESHOLD_BASE + 3)
    case.queue(False, model.LOADING)
    case.sync()
    case.send_block(scene.block())
    case.send_block(scene.block()[:24], hook=lambda c, p: p == 20 and (c.read(model.STATUS), c.read(model.BLOCKS)))
    case.tune_thresholds(QUANTILES)
    return case


def case_workload():
    case = Case("workload")
    scene = Scene(202, noise=16.0)
    case.configure(scene.targets, loading=0x30)
    case.sync()
    for number in range(4):
        def hook(c, p, number=number):
            if number == 3 and p == 40:
                c.read(model.STATUS)
                c.read(model.BLOCKS)
        case.send_block(scene.block(), hook=hook)
    case.tune_thresholds(QUANTILES)
    return case


RESET_PIXEL = 12


def case_reset_core():
    case = Case("reset_core")
    scene = Scene(303)
    case.configure(scene.targets, loading=0x20)
    case.sync()
    case.send_block(scene.block())
    interrupted = scene.block()
    for p in range(RESET_PIXEL):
        case.send_pixel(interrupted[p], last=False)
    case.send_pixel(interrupted[RESET_PIXEL], upto=3)

    # reset in mid-pixel, then check the reset values
    case.core_reset()
    case.read(model.STATUS)
    case.read(model.THRESHOLD_BASE + 0)
    case.read(model.LOADING)
    case.read(model.COMMIT)

    # the sensor carries on with its block, which is discarded through its eob
    for beat in range(3, 8):
        case.beats.append((interrupted[RESET_PIXEL][4 * beat:4 * beat + 4], beat == 7, False))
    for p in range(RESET_PIXEL + 1, PIXELS):
        case.send_pixel(interrupted[p], last=p == PIXELS - 1)

    # half the targets change and are committed at the end of a block with no statistics
    case.queue_signatures(signatures(3300.0), range(TARGETS // 2))
    case.send_block(scene.block(), hook=lambda c, p: p == 104 and c.write(model.COMMIT, 1), start=4, end=100)

    # a second reset cuts the copy of that commit
    case.core_reset(into_copy=True)
    case.read(model.STATUS)
    case.read(model.COMMIT)
    case.sync()

    # the next block has no statistics and the one after no targets; a reversed set committed in it goes live
    case.configure([list(reversed(target)) for target in scene.targets], loading=0x20, commit=False)
    case.send_block(scene.block(), hook=lambda c, p: p == 10 and c.read(model.STATUS))

    def commit(c, p):
        if p == 10:
            c.read(model.STATUS)
            c.commit()
    case.send_block(scene.block(), hook=commit)
    case.send_block(scene.block()[:TAIL], hook=lambda c, p: p == 10 and (c.read(model.STATUS), c.read(model.BLOCKS)))
    case.tune_thresholds(QUANTILES)
    return case


def case_reset_ring():
    case = Case("reset_ring")
    scene = Scene(404)
    case.configure(scene.targets)
    case.sync()

    def hook(c, p):
        if p == 50:
            c.ring_reset()
            c.read(model.THRESHOLD_BASE + 5)
            c.read(model.LOADING)
    case.send_block(scene.block(), hook=hook)
    case.send_block(scene.block()[:40], hook=lambda c, p: p == 30 and (c.ring_reset(), c.read(model.STATUS)))
    case.tune_thresholds(QUANTILES)
    return case


def misframed_block(case, pixels, bad_pixel, bad_beat, eop, eob, hook=None):
    """Send a block whose beat bad_beat of pixel bad_pixel carries the given flags."""
    for p, pixel in enumerate(pixels):
        if hook is not None:
            hook(case, p)
        for beat in range(8):
            flags = (beat == 7, beat == 7 and p == PIXELS - 1)
            if (p, beat) == (bad_pixel, bad_beat):
                flags = (eop, eob)
            case.beats.append((pixel[4 * beat:4 * beat + 4], flags[0], flags[1]))


def case_frame_eop():
    case, scene = opened_case("frame_eop", 505)
    misframed_block(case, scene.block(), 12, 3, True, False)
    case.send_block(scene.block(), hook=lambda c, p: p == 10 and (c.read(model.FRAMING), c.read(model.BLOCKS)))

    # A misplaced eop in the first pixel, with statistics valid, leaves no pixel to abort
    misframed_block(case, scene.block(), 0, 3, True, False)
    case.send_block(scene.block()[:TAIL], hook=lambda c, p: p == 10 and (c.read(model.STATUS), c.read(model.FRAMING)))
    case.tune_thresholds(QUANTILES)
    return case


def case_frame_eob():
    case, scene = opened_case("frame_eob", 606)

    # the misplaced eob ends discard at once, and the rest of the block misframes again
    misframed_block(case, scene.block(), 12, 5, False, True)

    # An early eob on a pixel's last beat also ends the block at once. The sensor starts the next
    # block straight away, so its first pixel waits behind the abort token.
    misframed_block(case, scene.block()[:21], 20, 7, True, True, hook=lambda c, p: p == 10 and c.read(model.FRAMING))

    # a dropped pixel puts eob on the last beat of pixel 127, and the block after it is taken whole
    misframed_block(case, scene.block()[:PIXELS - 1], PIXELS - 2, 7, True, True,
                    hook=lambda c, p: p == 10 and c.read(model.FRAMING))
    case.send_block(scene.block(), hook=lambda c, p: p == 10 and (c.read(model.STATUS), c.read(model.FRAMING)))
    case.send_block(scene.block()[:TAIL], hook=lambda c, p: p == 10 and (c.read(model.STATUS), c.read(model.BLOCKS)))
    case.tune_thresholds(QUANTILES)
    return case


def case_reload():
    case, scene = opened_case("reload", 707)

    # reload every staged word in block 2, then commit in mid-block
    fresh = signatures(3600.0)
    fresh = [list(reversed(fresh[k])) if k % 2 else fresh[k] for k in range(TARGETS)]
    case.queue_signatures(fresh)

    def hook(c, p):
        if p == 104:
            c.drain()
            c.commit()
        if p == 115:
            c.read(model.COMMIT)
    case.send_block(scene.block(), hook=hook, start=4, end=100)
    scene.targets = fresh
    case.send_block(scene.block()[:TAIL], hook=lambda c, p: p == 10 and c.read(model.COMMIT))
    case.tune_thresholds(QUANTILES)
    return case


def case_bright():
    case = Case("bright")
    scene = Scene(808, level=5500.0, offset=1100.0, noise=20.0)
    case.configure(scene.targets)
    case.sync()

    def bright_block():
        pixels = scene.block()
        for p in range(5, PIXELS, 29):
            pixels[p] = [FULL_SCALE] * BANDS
        return pixels
    case.send_block(bright_block())
    case.send_block(bright_block(), hook=lambda c, p: p == 10 and c.read(model.STATUS))
    case.send_block(flat_block([FULL_SCALE] * BANDS), hook=lambda c, p: p == 10 and c.read(model.STATUS))
    case.send_block(bright_block()[:TAIL], hook=lambda c, p: p == 10 and c.read(model.STATUS))
    case.tune_thresholds(QUANTILES)
    return case


def case_flat():
    case = Case("flat")
    scene = Scene(909)
    case.configure(scene.targets, loading=0)
    case.sync()
    case.send_block(scene.block())
    case.send_block(flat_block([clip12(v) for v in scene.endmembers[0]]))
    case.send_block(scene.block(), hook=lambda c, p: p == 10 and c.read(model.STATUS))
    saturated = [[clip12(2.5 * v) for v in x] for x in scene.block()]
    case.send_block(saturated[:TAIL], hook=lambda c, p: p == 10 and c.read(model.STATUS))
    case.tune_thresholds(QUANTILES)
    return case


SCALE_CENTER = 2000
SCALE_DEVIATION = 600
SCALE_FACTOR = 3
SCALE_LOADING = 20


def scale_blocks(seed=1010):
    """Two blocks X1, X2 and their copies Y = 3 (X - c) + c about the exact mean c of X1."""
    rng = random.Random(seed)
    shape = counts(vegetation, 1.0)
    peak = max(shape)
    center = [SCALE_CENTER + 100.0 * (v / peak - 0.5) for v in shape]
    basis = [[math.sin(math.pi * (k + 1) * (b + 0.5) / BANDS) for b in range(BANDS)] for k in range(3)]
    amplitude = [40.0, 25.0, 15.0]

    def block():
        pixels = []
        for _ in range(PIXELS):
            a = [rng.gauss(0.0, amplitude[k]) for k in range(3)]
            x = []
            for b in range(BANDS):
                value = center[b] + sum(a[k] * basis[k][b] for k in range(3)) + rng.gauss(0.0, 20.0)
                low, high = center[b] - SCALE_DEVIATION, center[b] + SCALE_DEVIATION
                x.append(int(round(max(low, min(high, value)))))
            pixels.append(x)
        return pixels

    low = [int(c) - SCALE_DEVIATION for c in center]
    first = exact_mean_block(block(), low)
    second = block()
    mean = [sum(x[b] for x in first) // PIXELS for b in range(BANDS)]

    def scaled(pixels):
        result = [[SCALE_FACTOR * (x[b] - mean[b]) + mean[b] for b in range(BANDS)] for x in pixels]
        if any(not 0 <= v <= FULL_SCALE for x in result for v in x):
            raise ValueError("scaled block leaves the 12-bit range")
        return result
    return first, second, scaled(first), scaled(second)


def case_scale():
    case = Case("scale")
    targets = signatures(3000.0)
    case.configure(targets, loading=SCALE_LOADING)
    case.sync()
    first, second, first_scaled, second_scaled = scale_blocks()
    case.send_block(first)
    case.send_block(second, hook=lambda c, p: p == 10 and c.read(model.STATUS))
    case.send_block(first_scaled, hook=lambda c, p: p == 64 and c.write(model.LOADING, SCALE_LOADING * 9))
    case.send_block(second_scaled[:TAIL], hook=lambda c, p: p == 10 and c.read(model.STATUS))
    case.tune_thresholds(QUANTILES)
    return case


LOCKED_TARGET = 3
LATE_LOADING = 0x1FFFF


def replaced(targets, k, version):
    targets = [list(target) for target in targets]
    targets[k] = [clip12(value) for value in version]
    return targets


def case_commit_lock():
    case = Case("commit_lock")
    scene = Scene(1111)

    # the configuration commits, so a second version of one target written after it is refused
    case.configure(scene.targets)
    case.queue_signatures(replaced(scene.targets, LOCKED_TARGET, counts(vegetation)), [LOCKED_TARGET])
    case.queue(False, model.COMMIT)
    case.sync()
    case.send_block(scene.block())

    # the loading written during the finalize of this update is taken by the next one only
    case.late_write(model.LOADING, LATE_LOADING)

    # a third version after the copy, committed in block 2 and live for block 3
    case.queue_signatures(replaced(scene.targets, LOCKED_TARGET, counts(water, 9000.0)), [LOCKED_TARGET])

    def unlocked(c, p):
        if p == 4:
            c.read(model.COMMIT)
        if p == 10:
            c.read(model.LOADING)
            c.read(model.STATUS)
        if p == 50:
            c.commit()
    case.send_block(scene.block(), hook=unlocked, start=5, end=40)
    case.send_block(scene.block()[:TAIL], hook=lambda c, p: p == 10 and c.read(model.STATUS))
    case.tune_thresholds(QUANTILES)
    return case


BUSY_WORDS = 16


def case_ring_busy():
    case, scene = opened_case("ring_busy", 1515)

    # two targets change in block 2, their last words sent right after its last beat
    fresh = replaced(replaced(scene.targets, 2, counts(soil, 5000.0)), 6, counts(water, 12000.0))
    case.queue_signatures(fresh, [2, 6])
    after = case.queued[-BUSY_WORDS:]
    del case.queued[-BUSY_WORDS:]
    case.send_block(scene.block(), hook=lambda c, p: p in (30, 70) and c.read(model.STATUS), start=4, end=100)
    for write, address, data in after:
        case.write(address, data)

    # the commit in block 3 makes them live for block 4
    def commit(c, p):
        if p == 10:
            c.read(model.COMMIT)
            c.commit()
        if p == 60:
            c.read(model.STATUS)
    case.send_block(scene.block(), hook=commit)
    case.send_block(scene.block()[:TAIL], hook=lambda c, p: p == 10 and c.read(model.STATUS))
    case.tune_thresholds(QUANTILES)
    return case


LONE_QUANTILES = [0.80] * TARGETS


def lone_flag_counts(output):
    """Count the beats whose only flag is flag k, for each k."""
    counts_of_flag = [0] * TARGETS
    for beat in output:
        if beat == model.RESET_MARKER:
            continue
        flags = (beat >> 51) & 0xFF
        if flags and not flags & (flags - 1):
            counts_of_flag[flags.bit_length() - 1] += 1
    return counts_of_flag


# With every threshold at the same quantile, each flag is the only one on some beat, so that a fault in the
# OR of bit 63 that leaves one flag out shows on a beat. The other cases set target 7's threshold too high
# for flag 7 ever to stand alone.
def case_lone_flags():
    case, scene = opened_case("lone_flags", 1919)
    case.send_block(scene.block()[:40])
    case.tune_thresholds(LONE_QUANTILES)

    # stop when a flag is never alone
    _, output = case.simulate()
    alone = lone_flag_counts(output)
    if 0 in alone:
        raise ValueError("lone_flags: flag %d is never the only flag of a beat (%s)" % (alone.index(0), alone))
    return case


CASES = [case_smoke, case_workload, case_reset_core, case_reset_ring, case_frame_eop, case_frame_eob,
         case_reload, case_bright, case_flat, case_scale, case_commit_lock, case_ring_busy, case_lone_flags]


def main(argv):
    directory = argv[1] if len(argv) > 1 else CASES_DIR
    os.makedirs(directory, exist_ok=True)
    for build in CASES:
        case = build()
        detector, output = case.save(directory)
        beats = sum(1 for line in output if line != model.RESET_MARKER)
        flagged = sum(1 for record in detector.records if record.score is not None and record.score.flags)
        print("%-14s %6d beats in %3d events %5d beats out %4d flagged" % (
            case.name, len(case.beats), len(case.events), beats, flagged))
    if model.unstalled_block_cycles is not None:
        import htd_schedule as schedule
        with open(os.path.join(directory, "schedule.hex"), "w") as handle:
            for lanes in (4, 8):
                handle.write("%02X%06X%04X%04X%04X\n" % (lanes, model.unstalled_block_cycles(lanes),
                                                           len(schedule.pixel_cycles(lanes, False)),
                                                           len(schedule.copy_cycles(lanes)),
                                                           len(schedule.finalize_cycles(lanes))))
            handle.write("F" * 20 + "\n")
        print("schedule.hex written")
    else:
        print("schedule.hex not written: no schedule model")


if __name__ == "__main__":
    main(sys.argv)
