#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.append(str(ROOT))

from model.jsc_model import JscModel  # noqa: E402
from model.metrology import CORDIC_ANGLES, cordic  # noqa: E402

CASE_MAGIC = 0x4A534331

OP_END = 0x00
OP_HEADER = 0x01
OP_BEAT = 0x02
OP_METRO = 0x03
OP_WRITE = 0x04
OP_READ = 0x05
OP_REG_SYNC = 0x06
OP_GHOST_GO = 0x07
OP_GHOST_WAIT = 0x08
OP_WAIT_FIT = 0x09
OP_IDLE = 0x0A
OP_DRAIN = 0x0B
OP_RESET = 0x0C
OP_RESET_WAIT = 0x0D
OP_MARK = 0x0E
OP_MODE = 0x0F
OP_STALL = 0x10
OP_TEST_MODE = 0x11

FRAME_START = 1 << 0
SCAN_START = 1 << 1
PRODUCES = 1 << 2
METRO = 1 << 3
FILLER = 1 << 4
TIGHT = 1 << 5
BACKGROUND = 1 << 8
EITHER = 1 << 10
RANGE = 1 << 11
FIT_HOLD = 1 << 12
COND = 1 << 13
COND_EITHER = 1 << 14
TRACKED = 1 << 15
CHASE = 1 << 16
CHECK_FILL = 1 << 0

CORE = 1
REGISTER = 2
BOTH = 3

AFTER_CYCLES = 0
REQUEST_HIGH = 1
ACK_HIGH = 2
REQUEST_LOW = 3
GHOST_COUNT = 4

ID = 0x0000
CONTROL = 0x0001
STATUS = 0x0002
BASE_DELAY = 0x0003
PHASE_STEP = 0x0004
COEF_STEP = 0x0005
COEF_LIMIT = 0x0006
LOOP_GAIN = 0x0007
GHOST_SHIFT = 0x0008
ZPD_START = 0x0009
ZPD_FRAME = 0x000A
ZPD_MEASURED = 0x000B
I_OFFSET = 0x000C
Q_OFFSET = 0x000D
I_GAIN = 0x000E
Q_GAIN = 0x000F
CLAMP_COUNT = 0x0010
FRAME_ERRORS = 0x0011
GHOST_DISCARDS = 0x0012
FIT_COUNT = 0x0013
FIT_SKIPS = 0x0014
PHASE = 0x0015
STEP_CLAMPS = 0x0016
COUNTERS = (CLAMP_COUNT, FRAME_ERRORS, GHOST_DISCARDS, FIT_COUNT, FIT_SKIPS, STEP_CLAMPS)

WINDOW_VALID = 1 << 1
SCAN_ACTIVE = 1 << 2
FRAME_SYNC = 1 << 3

MIN_RESET_PS = 200_000
WINDOW_FRAMES = 63


def coef(h, part):
    return 0x0020 + 2 * (h - 1) + part


def active(h, part):
    return 0x0030 + 2 * (h - 1) + part


def shear(channel):
    return 0x0040 + channel


def template(word):
    return 0x0100 + word


def bins_word(word):
    return 0x0200 + word


def u16(value):
    return value & 0xFFFF


def s16(value):
    return max(-32768, min(32767, int(value)))


def pack_beat(samples):
    word = 0
    for slot, sample in enumerate(samples):
        word |= u16(sample) << (16 * slot)
    return word


def pack_bin(re, im):
    return (re & 0xFFFFFFFF) | ((im & 0xFFFFFFFF) << 32)


def pack_template(re, im):
    return u16(re) | (u16(im) << 16)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(f"{name}-{seed}")
        self.model = JscModel()
        self.ops = []
        self.out = []
        self.bins = []
        self.frame = -1
        self.scan_frames = []
        self.delay = 32

    # operations

    def op(self, code, flags=0, a=0, b=0, c=0):
        self.ops.append((code, flags, a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & ((1 << 64) - 1)))

    def beat(self, data, frame_start=False, scan_start=False, metro=None, filler=False, tight=False):
        flags = (FRAME_START if frame_start else 0) | (SCAN_START if scan_start else 0)
        flags |= (FILLER if filler else 0) | (TIGHT if tight else 0)
        produced = self.model.beat(data, int(frame_start), int(scan_start))
        for beat in produced:
            flags |= PRODUCES
            self.out.append(beat)
        if metro is not None:
            flags |= METRO
            self.model.metrology(metro, same_edge=True)
        self.op(OP_BEAT, flags, metro or 0, 0, data)
        return produced

    def metro(self, word):
        self.model.metrology(word)
        self.op(OP_METRO, 0, word)

    def write(self, addr, value, background=False, tracked=False, model=True, hold=False):
        if model:
            self.model.write(addr, value)
        if addr == BASE_DELAY:
            self.delay = self.model.read(BASE_DELAY)
        flags = (BACKGROUND if background else 0) | (TRACKED if tracked else 0) | (FIT_HOLD if hold else 0)
        self.op(OP_WRITE, flags, addr, value)

    def read(self, addr, mask=0xFFFFFFFF, background=False, hold=False):
        value = self.model.read(addr)
        flags = (BACKGROUND if background else 0) | (FIT_HOLD if hold else 0)
        self.op(OP_READ, flags, addr, value, mask)
        return value

    def read_either(self, addr, first, second, mask=0xFFFFFFFF):
        self.op(OP_READ, EITHER, addr, first, (second << 32) | mask)

    def read_range(self, addr, low, high, background=False):
        self.op(OP_READ, RANGE | (BACKGROUND if background else 0), addr, low, (high << 32) | 0xFFFFFFFF)

    def read_after_reset(self, addr, acked_value, pending_value, either=False):
        flags = COND | (COND_EITHER if either else 0)
        self.op(OP_READ, flags, addr, acked_value, (pending_value << 32) | 0xFFFFFFFF)

    def read_clamps(self):
        low = self.model.read(CLAMP_COUNT)
        self.read_range(CLAMP_COUNT, low, min(low + 2 * 48, 0xFFFFFFFF))

    def read_status(self):
        mask = FRAME_SYNC
        if not WINDOW_FRAMES - 3 <= self.frame <= WINDOW_FRAMES + 3:
            mask |= WINDOW_VALID
        if not any(0 <= start + self.delay - self.frame <= 3 for start in self.scan_frames):
            mask |= SCAN_ACTIVE
        self.read(STATUS, mask)

    def sync(self):
        self.op(OP_REG_SYNC)

    def idle(self, cycles):
        self.op(OP_IDLE, 0, cycles)

    def drain(self):
        self.op(OP_DRAIN)

    def mark(self, step):
        self.op(OP_MARK, 0, step)

    def mode(self, gap=80, gap_max=4, stall=100, stall_max=8, stall_min=1):
        self.op(OP_MODE, 0, (gap_max << 16) | gap, (stall_max << 16) | stall, stall_min)

    def stall(self, cycles, check_fill=False):
        self.op(OP_STALL, CHECK_FILL if check_fill else 0, cycles)

    def test_mode(self, on):
        self.op(OP_TEST_MODE, 0, int(on))

    def reset(self, kind, trigger=AFTER_CYCLES, parameter=0, length_ps=MIN_RESET_PS, fraction=None):
        if fraction is None:
            fraction = self.rng.randrange(1000)
        self.op(OP_RESET, kind | (trigger << 12), parameter, length_ps, fraction)

    def reset_wait(self):
        self.op(OP_RESET_WAIT)

    def core_reset_model(self):
        self.model.reset_core()
        self.frame = -1
        self.scan_frames = []
        self.delay = 32

    def ghost_go(self, bins):
        for index, (re, im) in enumerate(bins):
            self.bins.append((pack_bin(re, im), index == len(bins) - 1))
        self.op(OP_GHOST_GO, 0, len(bins))

    def ghost_fit_start(self, bins):
        """A complete set sent and waited for, whose fit the model leaves running until fit_end()."""
        self.ghost_go(bins)
        self.op(OP_GHOST_WAIT)
        self.model.ghost(bins, defer=True)
        if not self.model.fit_busy:
            raise RuntimeError("the set started no fit")

    def fit_end(self, active=None):
        """The running fit's staging edges, passed after what the block took before them (see JscModel.fit_end)."""
        self.model.fit_end(active)

    def ghost_set(self, bins, fit=False, model=True):
        self.ghost_go(bins)
        self.op(OP_GHOST_WAIT)
        if model:
            self.model.ghost(bins)
        if fit:
            self.op(OP_WAIT_FIT)

    # frames

    def frame_beats(self, samples, scan_start=False, metro=None, filler=False, tight=False, before=None):
        metro = metro or {}
        before = before or {}
        for b in range(12):
            if b in before:
                before[b]()
            data = pack_beat(samples[4 * b:4 * b + 4])
            self.beat(data, b == 0, scan_start and b == 0, metro.get(b), filler, tight)
        self.frame += 1
        if scan_start:
            self.scan_frames.append(self.frame)

    def write_templates(self, words, background=False):
        for index, word in enumerate(words):
            self.write(template(index), word, background=background)

    # files

    def save(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        base = folder / f"{self.name}_{self.seed}"
        head = f"// generated by tests/gen_cases.py (test {self.name}, seed {self.seed})\n"
        ops = [(OP_HEADER, 0, len(self.ops) + 2, len(self.out), (CASE_MAGIC << 32) | len(self.bins))]
        ops += self.ops + [(OP_END, 0, 0, 0, 0)]
        with open(f"{base}_ops.hex", "w") as out:
            out.write(head)
            for code, flags, a, b, c in ops:
                out.write(f"{code:02x}{flags:06x}{a:08x}{b:08x}{c:016x}\n")
        with open(f"{base}_out.hex", "w") as out:
            out.write(head)
            for beat in self.out:
                word = (1 << 79) | (int(bool(beat.scan_start)) << 65) | (int(bool(beat.frame_start)) << 64) | beat.data
                out.write(f"{word:020x}\n")
        with open(f"{base}_bins.hex", "w") as out:
            out.write(head)
            for data, last in self.bins:
                out.write(f"{(1 << 79) | (int(last) << 64) | data:020x}\n")
        return len(self.ops), len(self.out), len(self.bins)


class Signal:
    """Interferogram-like samples: a burst around the path-difference zero plus two tones per channel."""

    def __init__(self, rng, amplitude=9000, noise=300):
        self.rng = rng
        self.amplitude = amplitude
        self.noise = noise
        self.tones = [(rng.uniform(0.01, 0.45), rng.uniform(0.0, 2 * math.pi), rng.uniform(0.2, 1.0),
                       rng.uniform(0.02, 0.3), rng.uniform(0, 2 * math.pi)) for _ in range(48)]
        self.centre = 60
        self.width = 25.0

    def frame(self, k):
        samples = []
        for c, (f1, p1, a1, f2, p2) in enumerate(self.tones):
            burst = math.exp(-((k - self.centre) / self.width) ** 2)
            value = self.amplitude * (a1 * math.cos(2 * math.pi * f1 * k + p1) * (0.3 + burst)
                                      + 0.4 * math.sin(2 * math.pi * f2 * k + p2))
            value += self.rng.gauss(0, self.noise)
            samples.append(s16(round(value)))
        return samples


def random_frame(rng, full_scale=False):
    if full_scale:
        return [rng.choice((-32768, 32767, -32767, 32766)) if rng.random() < 0.7 else rng.randint(-32768, 32767)
                for _ in range(48)]
    return [rng.randint(-20000, 20000) for _ in range(48)]


class Fringe:
    """Metrology quadrature pairs of a moving fringe, with offset and gain errors of the detector."""

    def __init__(self, rng, step=0.15, radius=11000, offset=(0, 0), gain=(1.0, 1.0)):
        self.rng = rng
        self.phase = rng.random()
        self.step = step
        self.radius = radius
        self.offset = offset
        self.gain = gain

    def pair(self):
        self.phase += self.step
        angle = 2 * math.pi * self.phase
        i = s16(round(self.radius * self.gain[0] * math.cos(angle) + self.offset[0] + self.rng.gauss(0, 40)))
        q = s16(round(self.radius * self.gain[1] * math.sin(angle) + self.offset[1] + self.rng.gauss(0, 40)))
        return u16(i) | (u16(q) << 16)


def harmonic_templates(rng, amplitude=900):
    """Cosine and sine templates for eight harmonics, sine a quarter turn from cosine."""
    words = []
    for h in range(1, 9):
        base = rng.uniform(0, 2 * math.pi)
        cosine = []
        sine = []
        for i in range(16):
            size = amplitude * rng.uniform(0.6, 1.0)
            angle = base + 2 * math.pi * h * i / 16 + rng.uniform(-0.2, 0.2)
            cosine.append((round(size * math.cos(angle)), round(size * math.sin(angle))))
            sine.append((round(-size * math.sin(angle) * 0.9), round(size * math.cos(angle) * 0.9)))
        words += [pack_template(re, im) for re, im in cosine]
        words += [pack_template(re, im) for re, im in sine]
    return words


def unpack_template(word):
    re = word & 0xFFFF
    im = (word >> 16) & 0xFFFF
    return re - ((re >> 15) << 16), im - ((im >> 15) << 16)


def ghost_bins(templates, error):
    """Bins that the spectral block returns for a coefficient error (16 values, a1, b1, ...)."""
    bins = []
    for h in range(1, 9):
        cosine = [unpack_template(word) for word in templates[32 * (h - 1):32 * (h - 1) + 16]]
        sine = [unpack_template(word) for word in templates[32 * (h - 1) + 16:32 * h]]
        ea = error[2 * (h - 1)]
        eb = error[2 * (h - 1) + 1]
        for i in range(32):
            c = cosine[i % 16]
            s = sine[i % 16]
            bins.append((ea * c[0] + eb * s[0], ea * c[1] + eb * s[1]))
    return bins


def random_bins(rng, count, size=1 << 20):
    return [(rng.randint(-size, size), rng.randint(-size, size)) for _ in range(count)]


def cordic_off_by_one(i, q, stage):
    """The model's CORDIC with the lowest bit of x inverted where iteration stage reads it."""
    x, y, z = i, q, 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for step, angle in enumerate(CORDIC_ANGLES):
        read = x ^ 1 if step == stage else x
        if y >= 0:
            x, y, z = read + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = read - (y >> step), y + (x >> step), z - angle
    return z & 0xFFFF


def near_tie_pairs(rng, stages=range(11), tries=40000):
    """One I/Q pair for each iteration whose phase depends on the last bit of x there."""
    pairs = []
    for stage in stages:
        for _ in range(tries):
            i = rng.randint(-32768, 32767)
            q = rng.randint(-32768, 32767)
            if cordic_off_by_one(i, q, stage) != cordic(i, q):
                pairs.append(u16(i) | (u16(q) << 16))
                break
    return pairs


def configure_timing(case, rng, coefficients=True, shear_size=300, phase_step=None, step=0x0100):
    case.write(PHASE_STEP, phase_step if phase_step is not None else rng.randrange(1, 1 << 24))
    case.write(COEF_STEP, step)
    if coefficients:
        for h in range(1, 9):
            size = 400 // h
            case.write(coef(h, 0), u16(rng.randint(-size, size)))
            case.write(coef(h, 1), u16(rng.randint(-size, size)))
    for channel in range(48):
        case.write(shear(channel), u16(rng.randint(-shear_size, shear_size)))


def final_reads(case):
    case.drain()
    case.idle(60)
    case.read_status()
    case.read_clamps()
    for addr in (FRAME_ERRORS, GHOST_DISCARDS, FIT_COUNT, FIT_SKIPS, STEP_CLAMPS, ZPD_FRAME, ZPD_MEASURED, PHASE):
        case.read(addr)
    for h in range(1, 9):
        case.read(active(h, 0))
        case.read(active(h, 1))


def run_scans(case, signal, lengths, fringe=None, metro_beats=(1, 4, 7, 10), tight=False, first_scan=True,
              hooks=None):
    hooks = hooks or {}
    for number, length in enumerate(lengths):
        for offset in range(length):
            if (number, offset) in hooks:
                hooks[(number, offset)]()
            metro = {b: fringe.pair() for b in metro_beats} if fringe else None
            scan = offset == 0 and (first_scan or number > 0)
            case.frame_beats(signal.frame(case.frame + 1), scan_start=scan, metro=metro, tight=tight)


# tests

def test_workload(case):
    rng = case.rng
    signal = Signal(rng, amplitude=11000)
    fringe = Fringe(rng, step=0.11, offset=(350, -420), gain=(1.04, 0.97))
    case.mode(gap=0, stall=0)
    configure_timing(case, rng, step=0x0100)
    case.write(I_OFFSET, u16(350))
    case.write(Q_OFFSET, u16(-420))
    case.write(I_GAIN, 0x3D8F)
    case.write(Q_GAIN, 0x4220)
    case.write(ZPD_START, -int(0.11 * 4 * 100 * 65536) & 0xFFFFFFFF)
    case.write(GHOST_SHIFT, 8)
    case.write(LOOP_GAIN, 0x2000)
    case.write(CONTROL, 1)
    templates = harmonic_templates(rng)
    case.write_templates(templates)

    true_error = [rng.randint(-300, 300) for _ in range(16)]
    bins = ghost_bins(templates, true_error)
    # the fit takes about 4,100 cycles, so the set must be sent early enough to land before the next switch point
    lengths = [340, 300, 40]

    first = random_bins(rng, 256)

    def send_first():
        case.ghost_go(first)
        case.model.ghost(first)

    def send_bins():
        case.ghost_go(bins)
        case.model.ghost(bins)

    run_scans(case, signal, lengths, fringe, hooks={(0, 2): send_first, (0, case.delay): send_bins})
    case.op(OP_GHOST_WAIT)
    case.op(OP_WAIT_FIT)
    final_reads(case)
    for h in range(1, 9):
        case.read(coef(h, 0))
        case.read(coef(h, 1))


def test_backpressure(case):
    rng = case.rng
    signal = Signal(rng, amplitude=15000, noise=2000)
    fringe = Fringe(rng, step=-0.07)
    configure_timing(case, rng)
    case.write(ZPD_START, int(0.07 * 4 * 50 * 65536))

    def hold(cycles):
        return lambda: case.stall(cycles, check_fill=True)

    hooks = {(0, 20): hold(400), (0, 70): hold(250), (1, 5): hold(600), (1, 33): hold(300)}
    run_scans(case, signal, [90, 60], fringe, hooks=hooks)
    final_reads(case)

    # beats one at a time into a held output, so that each is admitted with nothing in flight
    case.stall(520, check_fill=True)
    for _ in range(2):
        samples = signal.frame(case.frame + 1)
        for b in range(12):
            case.beat(pack_beat(samples[4 * b:4 * b + 4]), b == 0, False)
            case.idle(16)
        case.frame += 1
    run_scans(case, signal, [4], fringe, first_scan=False)
    final_reads(case)


def post_reset_frames(case, rng, frames, far=False):
    """Config after a core reset, then frames from a fresh scan start."""
    signal = Signal(rng, amplitude=rng.choice((6000, 12000, 20000)), noise=500)
    if far:
        case.write(BASE_DELAY, 58)
        case.write(ZPD_FRAME, 100)
        for channel in range(48):
            case.write(shear(channel), u16(rng.randint(-2600, -1200)))
        for h in range(1, 9):
            case.write(coef(h, 0), u16(rng.randint(-60, 60)))
    else:
        case.write(BASE_DELAY, rng.randint(20, 40))
        case.write(PHASE_STEP, rng.randrange(1 << 24))
        for h in range(1, 4):
            case.write(coef(h, 0), u16(rng.randint(-200, 200)))
    run_scans(case, signal, [frames])


def filler_frames(case, rng, count):
    for _ in range(count):
        samples = random_frame(rng)
        scan_start = rng.random() < 0.1
        for b in range(12):
            case.beat(pack_beat(samples[4 * b:4 * b + 4]), b == 0, scan_start and b == 0, filler=True)


def dropped_beats(case, rng, count):
    for _ in range(count):
        case.beat(pack_beat(random_frame(rng)[:4]), False, rng.random() < 0.5)


def first_access(case, addr):
    case.read(addr, background=True)


def test_resets(case):
    rng = case.rng
    signal = Signal(rng)
    configure_timing(case, rng)
    case.write_templates([rng.getrandbits(32) for _ in range(256)], background=True)
    run_scans(case, signal, [70], Fringe(rng))
    case.sync()

    written = {}
    distinct = 0x0000_5A00

    def fresh_value():
        nonlocal distinct
        distinct += 0x13
        return distinct & 0x7FFF

    # core reset alone, each phase of a transfer
    phases = [AFTER_CYCLES, REQUEST_HIGH, ACK_HIGH, REQUEST_LOW]
    rng.shuffle(phases)
    for number, phase in enumerate(phases):
        case.mark(100 + number)
        run_scans(case, signal, [rng.randint(2, 6)], Fringe(rng), first_scan=False)
        target = rng.choice([coef(h, p) for h in range(1, 9) for p in (0, 1)] + [GHOST_SHIFT, ZPD_START])
        value = fresh_value() if target != GHOST_SHIFT else rng.randint(1, 63)
        length = MIN_RESET_PS if number % 2 == 0 else rng.randrange(MIN_RESET_PS, 1_500_000)
        if phase == AFTER_CYCLES:
            case.reset(CORE, AFTER_CYCLES, rng.randint(0, 120), length)
        else:
            case.reset(CORE, phase, rng.randint(0, 1) if phase == REQUEST_HIGH else 0, length)
            case.write(target, value, background=True, tracked=True, model=False)
        filler_frames(case, rng, 14)
        case.reset_wait()
        case.core_reset_model()
        first_access(case, BASE_DELAY)
        dropped_beats(case, rng, rng.randint(1, 4))
        case.sync()
        if phase != AFTER_CYCLES:
            reset_value = case.model.read(target)
            case.read_after_reset(target, reset_value, value)
            case.write(target, fresh_value() if target != GHOST_SHIFT else 7)
            written[target] = True
        case.read_status()
        post_reset_frames(case, rng, rng.randint(66, 72), far=(number % 2 == 1))
        case.drain()
        case.read_clamps()

    # register-port reset alone, traffic going on
    phases = [AFTER_CYCLES, REQUEST_HIGH, ACK_HIGH, REQUEST_LOW]
    rng.shuffle(phases)
    for number, phase in enumerate(phases):
        case.mark(200 + number)
        target = rng.choice([coef(h, p) for h in range(1, 9) for p in (0, 1)] + [template(rng.randrange(256))])
        old = case.model.read(target)
        value = fresh_value()
        length = MIN_RESET_PS if number % 2 == 0 else rng.randrange(MIN_RESET_PS, 1_500_000)
        if phase == AFTER_CYCLES:
            case.reset(REGISTER, AFTER_CYCLES, rng.randint(0, 60), length)
        else:
            case.reset(REGISTER, phase, rng.randint(0, 1) if phase == REQUEST_HIGH else 0, length)
            case.write(target, value, background=True, tracked=True, model=False)
        run_scans(case, signal, [rng.randint(6, 10)], Fringe(rng), first_scan=False)
        case.reset_wait()
        first_access(case, target if phase == AFTER_CYCLES else ID)
        case.sync()
        if phase != AFTER_CYCLES:
            case.read_after_reset(target, value, old, either=True)
            final = fresh_value()
            case.write(target, final)
            written[target] = True
        run_scans(case, signal, [rng.randint(3, 6)], Fringe(rng), first_scan=False)

    # both resets together
    for number in range(2):
        case.mark(300 + number)
        target = template(rng.randrange(256))
        old = case.model.read(target)
        value = rng.getrandbits(32)
        phase = (REQUEST_HIGH, ACK_HIGH)[number]
        case.reset(BOTH, phase, 0, MIN_RESET_PS)
        case.write(target, value, background=True, tracked=True, model=False)
        filler_frames(case, rng, 10)
        case.reset_wait()
        case.core_reset_model()
        first_access(case, ID)
        dropped_beats(case, rng, 2)
        case.sync()
        case.read_after_reset(target, value, old, either=True)
        case.write(target, value)
        written[target] = True
        post_reset_frames(case, rng, 66)

    # core reset inside a ghost set
    case.mark(400)
    case.write(CONTROL, 0)
    case.ghost_set(random_bins(rng, 256))
    case.read(GHOST_DISCARDS)
    interrupted = random_bins(rng, 256)
    case.ghost_go(interrupted)
    case.reset(CORE, GHOST_COUNT, rng.randint(5, 200), MIN_RESET_PS)
    filler_frames(case, rng, 50)
    case.reset_wait()
    case.core_reset_model()
    first_access(case, BASE_DELAY)
    case.op(OP_GHOST_WAIT)
    case.model.ghost(interrupted)
    complete = random_bins(rng, 256)
    case.ghost_set(complete)
    for word in sorted(rng.sample(range(512), 12)):
        case.read(bins_word(word))
    case.read(GHOST_DISCARDS)
    post_reset_frames(case, rng, 66)

    # read back everything written
    case.drain()
    for addr in sorted(written):
        case.read(addr)
    for addr in (CONTROL, BASE_DELAY, PHASE_STEP, COEF_STEP, GHOST_SHIFT, ZPD_START, ZPD_FRAME):
        case.read(addr)
    final_reads(case)

    # test mode with scan_en low, where the reset pins reach the reset nets without synchronizers
    case.mark(400)
    case.test_mode(True)
    for kind, phase in ((BOTH, AFTER_CYCLES), (REGISTER, ACK_HIGH), (CORE, REQUEST_HIGH), (REGISTER, AFTER_CYCLES)):
        target = coef(1, 1)
        old = case.model.read(target)
        value = fresh_value()
        if phase == AFTER_CYCLES:
            case.reset(kind, phase, rng.randint(0, 40), MIN_RESET_PS)
        else:
            case.reset(kind, phase, 0, MIN_RESET_PS)
            case.write(target, value, background=True, tracked=True, model=False)
        case.reset_wait()
        if kind != REGISTER:
            case.core_reset_model()
        first_access(case, ID)
        case.sync()
        if kind == REGISTER and phase != AFTER_CYCLES:
            case.read_after_reset(target, value, old, either=True)
        elif phase != AFTER_CYCLES:
            case.read_after_reset(target, case.model.read(target), value)
        case.write(target, fresh_value())
        case.read(target)
    post_reset_frames(case, rng, 66)
    case.drain()
    case.test_mode(False)
    final_reads(case)


def chase_bins(case, rng, sets, accesses, leads):
    """Full-rate sets while the bins words a few bins ahead of the input are accessed, so that accesses meet writes.

    The testbench picks each address when it raises reg_req. A lead of 5 or 6 bins is about the time that a request
    takes to reach the bins memory. The last set meets writes, which the read-only bins ignore.
    """
    case.mode(gap=0)
    previous = len(case.bins)
    case.ghost_set(random_bins(rng, 256))
    for number in range(sets):
        stored = [case.model.read(bins_word(word)) for word in range(512)]
        if stored != [(case.bins[previous + word // 2][0] >> (32 * (word % 2))) & 0xFFFFFFFF for word in range(512)]:
            raise RuntimeError("the bins memory does not hold the previous set")

        writes = number == sets - 1
        base = len(case.bins)
        bins = random_bins(rng, 256)
        case.ghost_go(bins)
        for index in range(accesses):
            lead = leads[(index + number) % len(leads)]
            parity = (index // len(leads) + number) % 2
            case.op(OP_WRITE if writes else OP_READ, BACKGROUND | CHASE, lead | (parity << 16), base,
                    (previous << 32) | 0xFFFFFFFF)
        case.op(OP_GHOST_WAIT)
        case.sync()
        case.model.ghost(bins)

        if writes:
            for word in range(512):
                case.read(bins_word(word), background=True)
            case.sync()
        previous = base
    case.mode()


def test_ghost(case):
    rng = case.rng
    case.write(BASE_DELAY, 16)
    case.write(COEF_STEP, 0x0400)
    case.write(GHOST_SHIFT, 8)
    case.write(LOOP_GAIN, 0x8000)
    case.read(LOOP_GAIN)
    templates = harmonic_templates(rng)

    # harmonic 8 degenerate: sine template equal to cosine
    degenerate = list(templates)
    degenerate[32 * 7 + 16:32 * 8] = degenerate[32 * 7:32 * 7 + 16]
    case.write_templates(degenerate)

    # first set after reset is dropped
    case.ghost_set(random_bins(rng, 256))
    case.read(GHOST_DISCARDS)

    # set sizes with the fit off
    for count in (256, 255, 257):
        case.ghost_set(random_bins(rng, count))
        case.read(GHOST_DISCARDS)
        for word in (0, 1, 508, 509, 510, 511):
            case.read(bins_word(word))
    case.write(GHOST_DISCARDS, 0)
    case.read(GHOST_DISCARDS)
    case.read(FIT_COUNT)

    # fit on, discarded sets start nothing
    case.write(CONTROL, 1)
    case.ghost_set(random_bins(rng, 100))
    case.ghost_set(random_bins(rng, 300))
    case.read(FIT_COUNT)
    case.read(GHOST_DISCARDS)

    signal = Signal(rng, amplitude=8000)
    fringe = Fringe(rng)
    run_scans(case, signal, [20], fringe)

    # a skipped harmonic, and a template read held by the fit
    case.ghost_set(ghost_bins(degenerate, [rng.randint(-500, 500) for _ in range(16)]))
    case.read(template(rng.randrange(256)), hold=True)
    case.op(OP_WAIT_FIT)
    case.read(FIT_COUNT)
    case.read(FIT_SKIPS)
    for h in range(1, 9):
        case.read(coef(h, 0))
        case.read(coef(h, 1))

    # a template write held by the fit takes effect for the next one
    case.ghost_set(ghost_bins(degenerate, [rng.randint(-500, 500) for _ in range(16)]))
    case.write(template(32 * 7 + 16), templates[32 * 7 + 16], hold=True)
    case.op(OP_WAIT_FIT)
    case.read(FIT_SKIPS)
    case.write_templates(templates)
    case.read(template(32 * 7 + 16))

    # register write to a staged coefficient while a fit runs, and a bins read held by it
    error = [rng.randint(-500, 500) for _ in range(16)]
    bins = ghost_bins(templates, error)
    case.ghost_set(bins)
    fitted = case.model.read(coef(3, 1))
    host = 0x0123
    case.write(coef(3, 1), host, background=True, model=False)
    case.read(bins_word(rng.randrange(512)), hold=True)
    case.op(OP_WAIT_FIT)
    case.sync()
    case.read_either(coef(3, 1), host, fitted)
    case.write(coef(3, 1), fitted)
    case.read(FIT_COUNT)

    # closed loop: bins of scan n come back during scan n+1
    true = [rng.randint(-1500, 1500) for _ in range(16)]
    for index in range(16):
        case.write(coef(index // 2 + 1, index % 2), 0)
    case.write(CONTROL, 1)
    length = 24
    history = []

    def capture():
        history.append([case.model.read(0x0030 + i) for i in range(16)])
        history[-1] = [v - (1 << 32) if v >> 31 else v for v in history[-1]]

    def feedback():
        capture()
        if len(history) >= 2:
            error = [t - a for t, a in zip(true, history[-2])]
            bins = ghost_bins(templates, error)
            case.ghost_set(bins, fit=True)

    scans = 12
    hooks = {(n, case.delay + 2): feedback for n in range(scans)}
    run_scans(case, signal, [length] * scans, fringe, hooks=hooks)
    final = [case.model.read(0x0030 + i) for i in range(16)]
    final = [v - (1 << 32) if v >> 31 else v for v in final]
    worst = max(abs(t - f) for t, f in zip(true, final))
    print(f"  closed loop: worst coefficient error {worst} after {scans} scans")
    final_reads(case)
    for h in range(1, 9):
        case.read(coef(h, 0))
        case.read(coef(h, 1))

    # template writes held by a fit, read back before the next one
    # steps of 5 idle cycles move each request across register-clock edges, so that the holds take odd and even
    # numbers of cycles and a held word that drifts while it waits is seen
    for number in range(6):
        case.ghost_set(ghost_bins(templates, [rng.randint(-300, 300) for _ in range(16)]))
        case.idle(5 * number)
        word = rng.randrange(256)
        case.write(template(word), rng.getrandbits(32), hold=True)
        case.op(OP_WAIT_FIT)
        case.read(template(word))
        case.write(template(word), templates[word])

    # correlations beyond 32 bits saturate, then the step and the limit clamp both ways
    case.write(GHOST_SHIFT, 0)
    case.write(LOOP_GAIN, 0x4000)
    for step, limit in ((0x0100, 0x7FFF), (0x7FFF, 0x0080)):
        case.write(COEF_STEP, step)
        case.write(COEF_LIMIT, limit)
        case.ghost_set(random_bins(rng, 256, 1 << 22), fit=True)
        for h in range(1, 9):
            case.read(coef(h, 0))
            case.read(coef(h, 1))
    case.read(FIT_COUNT)
    case.read(FIT_SKIPS)

    # a template write held by a fit and cut off by a register-port reset, then a read of another word
    case.ghost_set(ghost_bins(templates, [rng.randint(-300, 300) for _ in range(16)]))
    word, other = rng.sample(range(256), 2)
    old = case.model.read(template(word))
    value = rng.getrandbits(32)
    case.reset(REGISTER, REQUEST_HIGH, 20, MIN_RESET_PS)
    case.write(template(word), value, background=True, tracked=True, model=False)
    case.reset_wait()
    first_access(case, template(other))
    case.sync()
    case.read_after_reset(template(word), value, old, either=True)
    case.op(OP_WAIT_FIT)
    case.write(template(word), old)
    case.read(template(word))
    case.read(FIT_COUNT)

    # bins accesses that meet the writes of arriving sets
    case.write(CONTROL, 0)
    chase_bins(case, rng, 6, 14, (5, 6))
    case.read(GHOST_DISCARDS)


def test_scanstart(case):
    rng = case.rng
    signal = Signal(rng, amplitude=12000)
    fringe = Fringe(rng, step=0.2)
    case.write(BASE_DELAY, 12)
    case.write(COEF_STEP, 0x7FFF)
    case.write(PHASE_STEP, rng.randrange(1 << 24))
    case.write(ZPD_START, -int(0.2 * 4 * 15 * 65536) & 0xFFFFFFFF)
    for channel in range(48):
        case.write(shear(channel), u16(rng.randint(-1500, 1500)))

    def stage(values):
        for index, value in enumerate(values):
            case.write(coef(index // 2 + 1, index % 2), u16(value))

    def random_set(size):
        return [rng.randint(-size, size) for _ in range(16)]

    def check_sets():
        for index in range(16):
            case.read(0x0030 + index)
            case.read(0x0020 + index)
        case.read(ZPD_FRAME)

    # run at full rate around each switch point
    case.mode(gap=0, stall=40, stall_max=3)
    run_scans(case, signal, [70], fringe)
    lengths = [30, 30, 30, 30, 16]
    early = random_set(1500)
    late = random_set(1500)
    for number, length in enumerate(lengths):
        start = case.frame + 1
        switch = start + case.delay - 2
        for k in range(start, start + length):
            if k == switch - 1:
                check_sets()
            samples = signal.frame(k)
            metro = {b: fringe.pair() for b in (2, 5, 8, 11)}
            for b in range(12):
                if k == switch and b == 0 and number == 1:
                    stage(early)
                if k == switch and b == 1 and number == 1:
                    stage(late)
                if k == switch and b == 1:
                    check_sets()
                case.beat(pack_beat(samples[4 * b:4 * b + 4]), b == 0, b == 0 and k == start, metro.get(b))
            case.frame += 1
            if k == start:
                case.scan_frames.append(k)
        if number == 2:
            case.write(COEF_STEP, 0x0040)
            case.write(COEF_LIMIT, 0x0300)
            stage(random_set(3000))
        if number == 3:
            case.write(ZPD_FRAME, rng.randrange(40))
            case.read(ZPD_FRAME)

    # scans shorter than the delay
    case.write(COEF_STEP, 0x0200)
    case.write(COEF_LIMIT, 0x7FFF)
    case.mode(gap=0, stall=0)
    short = []
    for number in range(6):
        length = rng.randint(3, 8)
        short.append(length)
        stage(random_set(800))
        run_scans(case, signal, [length], fringe)
    run_scans(case, signal, [case.delay + 4], fringe)
    case.mode()
    final_reads(case)

    # shear rewritten while the input pauses, mid-frame and between frames, after positions were prepared
    case.mode(gap=0, stall=0)
    for pause in (6, 0, 9, 3):
        samples = signal.frame(case.frame + 1)
        metro = {b: fringe.pair() for b in (2, 5, 8, 11)}
        for b in range(12):
            if b == pause:
                for channel in range(4 * b, min(4 * b + 24, 48)):
                    case.write(shear(channel), u16(rng.choice((-1, 1)) * rng.randint(2000, 4000)))
            case.beat(pack_beat(samples[4 * b:4 * b + 4]), b == 0, False, metro.get(b))
        case.frame += 1
        run_scans(case, signal, [3], fringe, first_scan=False)
    case.mode()
    final_reads(case)


def test_offsets(case):
    rng = case.rng
    configurations = [
        ("below minimum", 2, -1400, False, 0, False),
        ("minimum plus fraction", 2, 150, False, 0, False),
        ("across minimum", 2, 500, True, 0, False),
        ("above maximum", 62, 500, False, 0, False),
        ("below maximum", 62, -300, False, 0, False),
        ("across maximum", 62, 400, True, 0, False),
        ("mu zero", 17, 0, False, 0, True),
        ("full scale", 30, 0, True, 900, True),
    ]
    for number, (label, delay, bias, sweep, shear_size, full_scale) in enumerate(configurations):
        case.mark(number)
        if number:
            case.drain()
            case.reset(CORE, AFTER_CYCLES, 0, MIN_RESET_PS + rng.randrange(300_000))
            case.reset_wait()
            case.core_reset_model()
        case.write(BASE_DELAY, delay)
        case.write(COEF_STEP, 0x7FFF)
        case.write(PHASE_STEP, rng.randrange(1 << 24) if sweep else 0)
        case.write(coef(1, 0), u16(bias))
        if label == "full scale":
            for h in range(1, 9):
                case.write(coef(h, 1), u16(rng.randint(-300, 300)))
        for channel in range(48):
            case.write(shear(channel), u16(rng.randint(-shear_size, shear_size)))
        signal = Signal(rng, amplitude=14000)
        for offset in range(63 + 20):
            samples = random_frame(rng, full_scale) if full_scale else signal.frame(offset)
            case.frame_beats(samples, scan_start=offset in (0, 40))
        case.drain()
        case.read_clamps()
        case.write(CLAMP_COUNT, 0)
        case.read(BASE_DELAY)
    case.drain()
    final_reads(case)


def test_metrology(case):
    rng = case.rng
    signal = Signal(rng, amplitude=7000)
    case.write(I_OFFSET, u16(-700))
    case.write(Q_OFFSET, u16(510))
    case.write(I_GAIN, 0x4A00)
    case.write(Q_GAIN, 0x3900)
    case.write(BASE_DELAY, 20)
    case.write(PHASE_STEP, 0x040000)
    for channel in range(48):
        case.write(shear(channel), u16(rng.randint(-4000, 4000)))

    fringe = Fringe(rng, step=0.31, offset=(-700, 510), gain=(0.86, 1.12))
    case.read(PHASE)

    # pairs without frames: unwrap over many fringes at full rate
    for _ in range(600):
        case.metro(fringe.pair())
    case.idle(40)
    case.read(PHASE)
    case.read(ZPD_MEASURED)
    fringe.step = -0.43
    for _ in range(300):
        case.metro(fringe.pair())
    case.idle(40)
    case.read(PHASE)

    # saturating correction
    case.write(I_GAIN, 0xFFFF)
    for _ in range(40):
        case.metro(fringe.pair())
    case.idle(40)
    case.read(PHASE)
    case.write(I_GAIN, 0x4A00)

    # scans with a zero crossing of the fringe count
    fringe.step = 0.23
    per_frame = 4
    for number, (length, crossing) in enumerate([(50, 20), (40, 31), (60, 6), (40, 25), (30, None)]):
        if crossing is None:
            start = 40 * 65536
        else:
            start = -int(fringe.step * per_frame * crossing * 65536)
        case.write(ZPD_START, start & 0xFFFFFFFF)
        if number == 3:
            fringe.step = -0.23
            case.write(ZPD_START, (-start) & 0xFFFFFFFF)
        for offset in range(length):
            metro = {b: fringe.pair() for b in (0, 3, 6, 9)} if offset else {b: fringe.pair() for b in (0, 5, 9, 11)}
            case.frame_beats(signal.frame(case.frame + 1), scan_start=offset == 0, metro=metro)
            if offset in (2, length - 3):
                case.metro(fringe.pair())
                case.metro(fringe.pair())
        case.idle(40)
        case.read(PHASE)
        case.read(ZPD_MEASURED)
        case.read(ZPD_FRAME)
    case.write(I_OFFSET, u16(32767))
    case.write(Q_OFFSET, u16(-32768))
    for _ in range(20):
        case.metro(fringe.pair())
    case.idle(40)
    case.read(PHASE)
    final_reads(case)

    # no marker before the first scan start after a core reset
    case.reset(CORE, AFTER_CYCLES, 0, MIN_RESET_PS)
    case.reset_wait()
    case.core_reset_model()
    first_access(case, ID)
    case.sync()
    fringe = Fringe(rng, step=-0.21)
    for _ in range(60):
        case.metro(fringe.pair())
    fringe.step = 0.37
    for _ in range(60):
        case.metro(fringe.pair())
    case.idle(40)
    case.read(PHASE)
    case.read(ZPD_MEASURED)

    # a marker on the scan-start pair itself, then two sign changes in one scan, of which the first counts
    fringe.step = 0.2
    per_frame = 4
    case.write(BASE_DELAY, 6)
    case.write(ZPD_START, -300 & 0xFFFFFFFF)
    for offset in range(12):
        metro = {b: fringe.pair() for b in (0, 3, 6, 9)}
        case.frame_beats(signal.frame(case.frame + 1), scan_start=offset == 0, metro=metro)
    case.idle(40)
    case.read(ZPD_MEASURED)
    case.write(ZPD_START, -int(fringe.step * per_frame * 5.5 * 65536) & 0xFFFFFFFF)
    for offset in range(24):
        if offset == 9:
            fringe.step = -0.2
        metro = {b: fringe.pair() for b in (1, 4, 7, 10)}
        case.frame_beats(signal.frame(case.frame + 1), scan_start=offset == 0, metro=metro)
        if offset in (7, 14, 23):
            case.idle(40)
            case.read(ZPD_MEASURED)
            case.read(PHASE)
    run_scans(case, signal, [12], fringe)
    case.drain()
    case.read(ZPD_FRAME)

    # pairs whose phase hangs on the last bit of x in one iteration
    # PHASE is read after each of them, because the step to the next pair would cancel the error in U
    case.write(I_OFFSET, 0)
    case.write(Q_OFFSET, 0)
    case.write(I_GAIN, 0x4000)
    case.write(Q_GAIN, 0x4000)
    for word in near_tie_pairs(rng):
        case.metro(fringe.pair())
        case.metro(word)
        case.idle(30)
        case.read(PHASE)

    # saturating correction on Q
    case.write(Q_GAIN, 0xFFFF)
    case.write(Q_OFFSET, u16(9000))
    for _ in range(40):
        case.metro(fringe.pair())
    case.idle(40)
    case.read(PHASE)
    final_reads(case)


def test_sync(case):
    rng = case.rng
    signal = Signal(rng)
    configure_timing(case, rng)

    # beats before the first frame start are dropped
    dropped_beats(case, rng, 5)
    case.drain()
    case.read(STATUS, FRAME_SYNC)
    run_scans(case, signal, [70], Fringe(rng))

    for number in range(8):
        case.mark(number)
        kind = number % 3
        cut = rng.randint(1, 11)
        samples = signal.frame(case.frame + 1)
        for b in range(cut):
            case.beat(pack_beat(samples[4 * b:4 * b + 4]), b == 0, False)
        case.frame += 1
        if kind == 0:
            # early frame start
            case.beat(pack_beat(samples[:4]), True, rng.random() < 0.5)
        elif kind == 1:
            # missing frame start after beat 11
            for b in range(cut, 12):
                case.beat(pack_beat(samples[4 * b:4 * b + 4]), False, False)
            case.beat(pack_beat(samples[:4]), False, False)
        else:
            # early frame start then beats while out of sync
            case.beat(pack_beat(samples[:4]), True, False)
            dropped_beats(case, rng, rng.randint(1, 14))
        if number % 2 == 0:
            case.drain()
            case.read(STATUS, FRAME_SYNC)
            case.read(FRAME_ERRORS)
        run_scans(case, signal, [rng.randint(3, 8)], Fringe(rng), first_scan=rng.random() < 0.3)
    case.read(FRAME_ERRORS)
    case.write(FRAME_ERRORS, 0)
    case.read(FRAME_ERRORS)
    run_scans(case, signal, [20], Fringe(rng))
    final_reads(case)


def test_registers(case):
    rng = case.rng
    plain = [ID, CONTROL, STATUS, BASE_DELAY, PHASE_STEP, COEF_STEP, COEF_LIMIT, LOOP_GAIN, GHOST_SHIFT, ZPD_START,
             ZPD_FRAME, ZPD_MEASURED, I_OFFSET, Q_OFFSET, I_GAIN, Q_GAIN, *COUNTERS, PHASE]
    arrays = [coef(h, p) for h in range(1, 9) for p in (0, 1)] + [active(h, p) for h in range(1, 9) for p in (0, 1)]
    arrays += [shear(c) for c in range(48)]
    unmapped = [0x0017, 0x001F, 0x0070, 0x00FF, 0x0400, 0x1000, 0x8000, 0xFFFF]

    # reset values
    for addr in plain + arrays + unmapped:
        case.read(addr)

    # read/write
    writable = [CONTROL, BASE_DELAY, PHASE_STEP, COEF_STEP, COEF_LIMIT, LOOP_GAIN, GHOST_SHIFT, ZPD_START, ZPD_FRAME,
                I_OFFSET, Q_OFFSET, I_GAIN, Q_GAIN] + arrays[:16] + arrays[32:]
    for addr in writable:
        for value in (0xFFFFFFFF, 0x0000_0000, rng.getrandbits(32) & 0xFFFF, 0x0000_8000, 0x0000_7FFF):
            if addr in (BASE_DELAY, LOOP_GAIN) and value > 0xFFFF:
                continue
            case.write(addr, value)
            case.read(addr)

    # saturation
    for value in (0, 1, 2, 3, 61, 62, 63, 32):
        case.write(BASE_DELAY, value)
        case.read(BASE_DELAY)
    for value in (0x4000, 0x4001, 0x8000, 0xFFFF, 0x3FFF, 0):
        case.write(LOOP_GAIN, value)
        case.read(LOOP_GAIN)

    # read-only and unmapped addresses ignore writes
    for addr in (ID, STATUS, ZPD_MEASURED, PHASE, *arrays[16:32], *unmapped):
        case.write(addr, rng.getrandbits(32))
        case.read(addr, 0xFFFFFFFE if addr == STATUS else 0xFFFFFFFF)

    # memories
    words = rng.sample(range(256), 24) + [0, 255]
    for word in words:
        case.write(template(word), rng.getrandbits(32))
    for word in words:
        case.read(template(word))

    # counters count, hold and clear on write
    case.write(BASE_DELAY, 62)
    case.write(COEF_STEP, 0x7FFF)
    case.write(coef(1, 0), 900)
    signal = Signal(rng)
    case.ghost_set(random_bins(rng, 256))
    case.ghost_set(random_bins(rng, 10))
    case.write(bins_word(5), rng.getrandbits(32))
    case.read(bins_word(5))
    case.write(CONTROL, 1)
    case.write_templates(harmonic_templates(rng))
    case.write(GHOST_SHIFT, 8)
    case.write(LOOP_GAIN, 0x1000)
    case.ghost_set(random_bins(rng, 256), fit=True)
    case.read(FIT_COUNT)
    # a full-scale negative staged value: COEF_LIMIT (0x7FFF) clamps it to -32767 before the step, so the move is
    # within the largest step and does not count
    case.write(coef(4, 1), 0x8000)
    dropped_beats(case, rng, 3)
    run_scans(case, signal, [36, 40])
    case.beat(pack_beat([1, 2, 3, 4]), True, False)
    case.beat(pack_beat([1, 2, 3, 4]), True, False)
    case.drain()
    case.read_clamps()
    for addr in COUNTERS[1:]:
        case.read(addr)
    case.read_status()
    for addr in COUNTERS:
        case.write(addr, rng.getrandbits(32))
    for addr in COUNTERS[1:]:
        case.read(addr)
    case.read(CLAMP_COUNT)
    case.read(ID)


def stepclamps_scan(case, signal, length, hooks=None):
    """One scan at full rate; hooks run before the beat (frame offset, beat) is sent."""
    hooks = hooks or {}
    start = case.frame + 1
    for k in range(start, start + length):
        samples = signal.frame(k)
        for b in range(12):
            if (k - start, b) in hooks:
                hooks[(k - start, b)]()
            case.beat(pack_beat(samples[4 * b:4 * b + 4]), b == 0, b == 0 and k == start)
        case.frame += 1
    case.scan_frames.append(start)


def stage_set(case, values):
    for index, value in values.items():
        case.write(0x0020 + index, u16(value))


def signed_active(case, index):
    value = case.model.read(0x0030 + index)
    return value - (1 << 32) if value >> 31 else value


def test_stepclamps(case):
    rng = case.rng
    signal = Signal(rng, amplitude=9000)
    counts = []
    delay = 4
    switch = delay - 2

    def setup():
        case.write(BASE_DELAY, delay)
        case.write(PHASE_STEP, rng.randrange(1 << 24))
        for channel in range(48):
            case.write(shear(channel), u16(rng.randint(-200, 200)))

    def scan(length=5, hooks=None):
        before = case.model.read(STEP_CLAMPS)
        stepclamps_scan(case, signal, length, hooks)
        counts.append(case.model.read(STEP_CLAMPS) - before)

    def between(reads=(STEP_CLAMPS,)):
        for addr in reads:
            case.read(addr)

    def near_step(step, index):
        base = signed_active(case, index)
        offset = rng.choice((step + 1, step, max(step - 1, 0), step + rng.randint(2, 400), rng.randint(0, step)))
        return max(-32768, min(32767, base + rng.choice((-1, 1)) * offset))

    case.mode(gap=0, stall=0)
    case.read(ID)
    case.read(STEP_CLAMPS)
    setup()

    # no staged change, then moves on both sides of the step
    scan()
    between()
    case.write(COEF_STEP, 0x0100)
    stage_set(case, {0: 0x101, 1: -0x101, 2: 0x100, 3: -0x100, 4: 0xFF, 5: -0xFF, 6: 0x2345, 7: -0x3000})
    scan()
    between()
    scan()
    between([STEP_CLAMPS] + [0x0030 + index for index in range(8)])

    # no count without an output scan start
    stage_set(case, {8: 0x1000, 9: -0x1000})
    run_scans(case, signal, [6], first_scan=False)
    between([STEP_CLAMPS, active(5, 0)])
    scan()
    between()

    # COEF_STEP = 0: every difference counts, nothing moves
    case.write(COEF_STEP, 0)
    stage_set(case, {index: signed_active(case, index) + rng.choice((-2, -1, 0, 1, 2)) for index in range(16)})
    for _ in range(2):
        scan()
        between([STEP_CLAMPS, active(1, 0), active(1, 1)])

    # large steps, full scale both ways, one harmonic at a time to keep tau in range
    for step, values in ((0x7FFF, {0: -32768, 1: 32767}), (0xFFFF, {0: 32767, 1: -32768}),
                         (0xFFFF, {0: -32768, 1: 32767}), (0x8000, {0: 32767, 1: -2}), (0x8000, {0: -1, 1: 0})):
        case.write(COEF_STEP, step)
        stage_set(case, {index: 0 for index in range(2, 16)})
        stage_set(case, values)
        scan()
        between([STEP_CLAMPS, active(1, 0), active(1, 1)])
    stage_set(case, {0: 0, 1: 0})
    case.write(COEF_STEP, 0x7FFF)
    scan()

    # the limit clamp alone does not count
    case.write(COEF_STEP, 0x0200)
    case.write(COEF_LIMIT, 0x0080)
    stage_set(case, {0: 0x0150, 1: -0x0200, 2: 0x0201, 3: -0x0201})
    scan()
    between([STEP_CLAMPS, active(1, 0), active(2, 0)])
    case.write(COEF_LIMIT, 0x7FFF)

    # a clear between scans
    case.write(STEP_CLAMPS, rng.getrandbits(32))
    between()

    # random sets close to the step
    for step in (0x0001, 0x0040, 0x0100, 0x0100, 0x0400, 0x1000):
        case.write(COEF_STEP, step)
        stage_set(case, {index: near_step(step, index) for index in range(16)})
        scan(length=rng.randint(4, 7))
        between()

    # clears and reads racing the counting window, sent a few beats either side of the switch point
    for frame, beat, kind in ((switch - 1, 3, "clear"), (switch - 1, 6, "clear"), (switch - 1, 9, "clear"),
                              (switch, 0, "clear"), (switch, 3, "clear"), (switch, 6, "clear"),
                              (switch, 9, "clear"), (switch - 1, 8, "read"), (switch, 0, "read"),
                              (switch, 4, "read")):
        case.write(COEF_STEP, 0)
        stage_set(case, {index: signed_active(case, index) + rng.choice((-3, 3)) for index in range(16)})
        before = case.model.read(STEP_CLAMPS)

        def race():
            if kind == "clear":
                case.write(STEP_CLAMPS, rng.getrandbits(32), background=True, model=False)
            else:
                case.read_range(STEP_CLAMPS, before, before + 16, background=True)

        scan(hooks={(frame, beat): race})
        case.sync()
        case.idle(24)
        if kind == "clear":
            case.read_range(STEP_CLAMPS, 0, counts[-1])
            case.write(STEP_CLAMPS, 0)
        between()

    # first access after each kind of reset, with a count standing
    for number, kind in enumerate((CORE, REGISTER, BOTH, CORE, REGISTER, BOTH)):
        case.mark(500 + number)
        case.write(COEF_STEP, 0)
        stage_set(case, {index: signed_active(case, index) + 1 for index in range(0, 16, 3)})
        scan()
        between()
        case.reset(kind, AFTER_CYCLES, rng.randint(0, 40), MIN_RESET_PS + rng.randrange(200_000))
        case.reset_wait()
        if kind != REGISTER:
            case.core_reset_model()
        order = (STEP_CLAMPS, ID) if number < 3 else (ID, STEP_CLAMPS)
        for addr in order:
            first_access(case, addr)
        case.sync()
        if kind != REGISTER:
            setup()

    # core reset while the update counts
    for number, edges in enumerate((5, 12)):
        case.mark(600 + number)
        case.write(COEF_STEP, 0)
        stage_set(case, {index: 0x0100 + index for index in range(16)})
        scan(length=delay)
        between()

        # frames from the switch on are fillers, which the testbench drops once the reset has fired
        start = case.frame + 1
        for k in range(start, start + switch + 3):
            if k == start + switch:
                case.reset(CORE, AFTER_CYCLES, edges, MIN_RESET_PS)
            case.frame_beats(signal.frame(k), scan_start=k == start, filler=k >= start + switch)
        case.reset_wait()
        case.core_reset_model()
        first_access(case, STEP_CLAMPS)
        first_access(case, ID)
        case.sync()
        setup()
        scan()
        between([STEP_CLAMPS] + [0x0030 + index for index in range(16)])
        case.write(COEF_STEP, 0)
        stage_set(case, {index: 0x0010 for index in range(0, 16, 2)})
        scan()
        scan()
        between()

    case.drain()
    final_reads(case)
    print(f"  step clamps counted at each scan start: {counts}")


# step rule and fit settings
# The bench has at most twelve runs, so the sign-off list holds one run of these, repairs, with a core reset
# between parts. The parts also stand alone (limitstep, fitsettings, fitswitch and fitstaging), because a run
# stops at the bench's error limit within the first part that fails, and make bench-previous runs each of them.

def small_templates(rng, bits=6):
    """Templates whose entries take bits bits."""
    size = (1 << (bits - 1)) - 1
    return [pack_template(rng.randint(-size, size), rng.randint(-size, size)) for _ in range(256)]


def random_set(rng, bits=12):
    size = 1 << (bits - 1)
    return {index: rng.randint(-size, size - 1) for index in range(16)}


def fit_bins(rng, templates, shift, change):
    """Bins of a coefficient error whose corrections at a gain of 0.5 are up to about change, with some noise.

    With A' = A >>> 8 and b' = b >>> GHOST_SHIFT, q is about the error times 2^(8 - GHOST_SHIFT).
    """
    size = change << (shift - 7)
    error = [rng.choice((-1, 1)) * rng.randint(size // 5, size) for _ in range(16)]
    return [(re + rng.randint(-999, 999), im + rng.randint(-999, 999)) for re, im in ghost_bins(templates, error)]


def core_reset(case):
    case.drain()
    case.reset(CORE, AFTER_CYCLES, 0, MIN_RESET_PS)
    case.reset_wait()
    case.core_reset_model()
    first_access(case, ID)
    case.sync()


def limitstep_part(case, example):
    """A lowered COEF_LIMIT moves an active value by at most COEF_STEP at each scan start.

    The staged value is clamped to the limit first and the active value steps toward that target, and STEP_CLAMPS
    counts against the target. Every write lands in mid scan, 6 frames after a switch and 18 before the next, so
    the step and the limit of each switch are known, and the reads follow each switch. With example, a value of 2000
    meets a limit lowered to 1000 from the reset values; random settings follow.
    """
    rng = case.rng
    signal = Signal(rng, amplitude=9000)
    delay = 16
    length = 24
    reads_at = delay          # two frames after the switch, which is at frame delay - 2 of each scan
    writes_at = delay + 4
    all_active = [0x0030 + index for index in range(16)]
    case.read(ID)
    case.write(BASE_DELAY, delay)
    case.write(PHASE_STEP, rng.randrange(1 << 24))
    for channel in range(48):
        case.write(shear(channel), u16(rng.randint(-200, 200)))

    def scan(reads, writes=None):
        def check():
            for addr in reads:
                case.read(addr)
            case.read(STEP_CLAMPS)
        hooks = {(0, reads_at): check}
        if writes:
            hooks[(0, writes_at)] = writes
        run_scans(case, signal, [length], hooks=hooks)

    if example:
        # after reset (COEF_STEP 0x0100) COEF_A[1] = 2000 reaches 2000 at the eighth scan start, then COEF_LIMIT =
        # 1000 in mid scan, and ACTIVE_A[1] steps down by 256; beside it a negative value, one that ends inside the
        # old limit and one inside the new one
        case.mark(1)
        watched = [active(1, 0), active(1, 1), active(2, 0), active(2, 1)]
        stage_set(case, {0: 2000, 1: -2000, 2: 1500, 3: 900})

        def lower_limit():
            case.write(COEF_LIMIT, 1000)
            case.read(COEF_LIMIT)

        trace = []
        for number in range(13):
            scan(watched, lower_limit if number == 7 else None)
            trace.append(signed_active(case, 0))
        if trace != [256, 512, 768, 1024, 1280, 1536, 1792, 2000, 1744, 1488, 1232, 1000, 1000]:
            raise RuntimeError(f"ACTIVE_A[1] went {trace}")
        print(f"  ACTIVE_A[1] at each scan start: {trace}")

    # two fixed settings (COEF_STEP 616 after COEF_LIMIT 1,386 with active values 1,078 beyond it, and COEF_STEP
    # 381 after COEF_LIMIT 1,695 with 1,305 beyond it), then random ones. Six coefficients at once stand beyond the new limit
    # on both sides, four inside it, and one is staged beyond it while its active value is inside, so it steps to
    # the limit from at most two steps inside it
    settings = [(616, 1386, 1078), (381, 1695, 1305)]
    for _ in range(3):
        step = rng.randint(120, 900)
        settings.append((step, rng.randint(700, 2500), rng.randint(step + 1, 4 * step)))
    for number, (step, limit, move) in enumerate(settings):
        case.mark(100 + number)
        indexes = rng.sample(range(16), 16)
        far, inside, climber = indexes[:6], indexes[6:10], indexes[10]
        values = {index: rng.randint(-150, 150) for index in indexes}
        values.update({index: rng.choice((-1, 1)) * (limit + move) for index in far})
        values.update({index: rng.randint(-limit // 2, limit // 2) for index in inside})
        side = rng.choice((-1, 1))
        values[climber] = side * (limit - rng.randint(1, 2 * step))

        def raise_set():
            case.write(COEF_LIMIT, 0x7FFF)
            case.write(COEF_STEP, 0x7FFF)
            stage_set(case, values)

        def lower_limit():
            case.write(COEF_STEP, step)
            case.write(COEF_LIMIT, limit)
            stage_set(case, {climber: side * (limit + rng.randint(1, 3000))})
            case.read(COEF_STEP)
            case.read(COEF_LIMIT)

        scan([STEP_CLAMPS], raise_set)
        scan(all_active, lower_limit)
        before = [signed_active(case, index) for index in far]
        moves = []
        for _ in range(-(-move // step) + 1):
            scan(all_active)
            after = [signed_active(case, index) for index in far]
            moves.append(max(abs(a - b) for a, b in zip(after, before)))
            before = after
        if max(moves) > step or any(abs(signed_active(case, index)) != limit for index in far + [climber]):
            raise RuntimeError(f"step {step}, limit {limit}: moves {moves}")
        print(f"  COEF_STEP {step}, COEF_LIMIT {limit} after {limit + move}: largest move at each scan start {moves}")
    case.write(COEF_LIMIT, 0x7FFF)
    final_reads(case)


# fit timing in core cycles from the edge that accepts the last bin: eight harmonics of 500 + 2 GHOST_SHIFT
# cycles, then one staging edge a coefficient in register order, the first 8 cycles after the harmonics
# (4,232 to 4,247 cycles at GHOST_SHIFT 14, 4,392 to 4,407 at 24)
FIRST_STAGE = 8

# with the testbench's clocks a background register write lands 11 to 15 core cycles after its op, depending on
# the phase of the register clock, and at full rate beat b of a frame is taken b + b // 3 cycles after beat 0
WRITE_LEAD = (11, 15)
BEAT_CYCLES = [beat + beat // 3 for beat in range(12)]


def stage_edge(shift, index=0):
    return 8 * (500 + 2 * shift) + FIRST_STAGE + index


def fit_cycles(shift):
    return stage_edge(shift, 15)


def fit_setup(case, rng, shift, templates=None):
    """Settings of the fit tests; templates already in the memory, which a core reset keeps, are kept."""
    case.read(ID)
    case.write(BASE_DELAY, 4)
    case.write(PHASE_STEP, rng.randrange(1 << 24))
    for channel in range(48):
        case.write(shear(channel), u16(rng.randint(-100, 100)))
    if templates is None:
        templates = small_templates(rng)
        case.write_templates(templates)
    for addr, value in ((LOOP_GAIN, 0x4000), (COEF_STEP, 0xFFFF), (GHOST_SHIFT, shift), (COEF_LIMIT, 0x7FFF)):
        case.write(addr, value)
    case.write(CONTROL, 1)
    # the first set after reset is dropped
    case.ghost_set(random_bins(rng, 256))
    case.read(FIT_COUNT)
    return templates


def check_fit(case, fits):
    if case.model.read(FIT_COUNT) != fits or case.model.read(FIT_SKIPS):
        raise RuntimeError("a fit skipped a harmonic")
    case.read(FIT_COUNT)
    case.read(FIT_SKIPS)
    for index in range(16):
        case.read(0x0020 + index)


def fitsettings_part(case, first):
    """A fit reads GHOST_SHIFT, LOOP_GAIN and COEF_STEP at its start and COEF_LIMIT as it stages.

    With the sample input idle, one write lands about
    2,410 cycles into a fit of 4,247 (GHOST_SHIFT 14), far from both ends: LOOP_GAIN 0x1000, GHOST_SHIFT 12,
    COEF_STEP 200 or COEF_LIMIT 300, after a fit without a write. Each fit adds to an active set of 12 bits that
    differs from the staged one. The write numbered first (1 to 4) goes first and the others after it.
    """
    rng = case.rng
    signal = Signal(rng, amplitude=9000)
    shift = 14
    templates = fit_setup(case, rng, shift)
    write_at = 2400
    if not 1000 < write_at < fit_cycles(12) - 1000:
        raise RuntimeError("the write is not well inside the fit")

    writes = [(LOOP_GAIN, 0x1000), (GHOST_SHIFT, 12), (COEF_STEP, 200), (COEF_LIMIT, 300)]
    writes = writes[first - 1:] + writes[:first - 1]
    base = {LOOP_GAIN: 0x4000, COEF_STEP: 0xFFFF, GHOST_SHIFT: shift, COEF_LIMIT: 0x7FFF}
    for number, (addr, value) in enumerate([(None, None)] + writes):
        case.mark(700 + number)
        stage_set(case, random_set(rng))
        run_scans(case, signal, [8])
        stage_set(case, random_set(rng))
        case.drain()
        fits = case.model.read(FIT_COUNT) + 1
        case.ghost_fit_start(fit_bins(rng, templates, shift, 1200))
        case.idle(write_at)
        if addr is not None:
            case.write(addr, value)
        case.op(OP_WAIT_FIT)
        case.fit_end()
        check_fit(case, fits)
        if addr is not None:
            case.read(addr)
            case.write(addr, base[addr])
    final_reads(case)
    return templates


def fitswitch_part(case, templates=None):
    """A fit adds its corrections to the active set as it stands when it stages.

    Scans of 100 frames run at full rate (a switch every 1,600 cycles) with
    BASE_DELAY 4, a new staged set of 12 bits in each scan until the fit ends, LOOP_GAIN 0x4000, COEF_STEP 0xFFFF
    and GHOST_SHIFT 24. The set of bins goes out so that its fit starts about 20 frames before a switch and meets
    three; it ends in mid scan, about 50 frames from the switches either side.
    """
    rng = case.rng
    signal = Signal(rng, amplitude=9000)
    shift = 24
    templates = fit_setup(case, rng, shift, templates)
    case.mode(gap=0, stall=0)
    length = 100
    switch = 2                               # BASE_DELAY - 2
    stage_at = switch + 8
    send_at = 48
    frame_cycles = 16                        # a frame at full rate: the coefficient sweep holds beat 0 for 16 cycles
    start_at = send_at + 256 * 2 // frame_cycles  # a bin every two cycles
    end_scan, end_at = divmod(start_at + -(-fit_cycles(shift) // frame_cycles), length)
    # the staging writes go in the background while the beats go on, and land within about 46 frames
    if end_scan != 3 or not switch + 40 < end_at < length - 40:
        raise RuntimeError(f"the fit ends at frame {end_at} of scan {end_scan}")
    read_at = length - 12
    bins = fit_bins(rng, templates, shift, 200)

    def stage():
        for index, value in random_set(rng).items():
            case.write(0x0020 + index, u16(value), background=True)

    def send():
        case.ghost_go(bins)
        case.model.ghost(bins, defer=True)

    fits = case.model.read(FIT_COUNT) + 1
    hooks = {(0, stage_at): stage, (0, send_at): send, (1, stage_at): stage, (2, stage_at): stage,
             (3, end_at): case.fit_end, (3, read_at): lambda: check_fit(case, fits),
             (4, stage_at): lambda: [case.read(0x0030 + index) for index in range(16)]}
    run_scans(case, signal, [length] * 5, hooks=hooks)
    print(f"  fit from frame {start_at} of scan 0 to frame {end_at} of scan {end_scan}")
    case.mode()
    final_reads(case)
    for index in range(16):
        case.read(0x0020 + index)


def landing_region(offset, index, before):
    """Edges from t_f, inside the staging edges, at which a write to staged coefficient index may land.

    The write lands before the coefficient's staging edge or from it on, and on the wider of the two sides of the
    switch's read of the coefficient, which is at t_f + offset + index.
    """
    low, high = (0, index - 1) if before else (index, 15)
    read = offset + index
    if low <= read < high:
        low, high = max((low, read), (read + 1, high), key=lambda span: span[1] - span[0])
    return low, high


def write_cycle(offset, low, high):
    """Cycle from the switch's beat 0 after which the write's op goes in, so that it lands between low and high
    edges from t_f with the widest margin. An op can follow any beat, and beats are taken three in every four
    cycles."""
    cycles = [16 * frame + BEAT_CYCLES[beat] for frame in range(-4, 1) for beat in range(12)]
    margin, cycle = max((min(offset + cycle + WRITE_LEAD[0] - low, high - offset - cycle - WRITE_LEAD[1]), cycle)
                        for cycle in cycles)
    if margin < 2:
        raise RuntimeError(f"a write cannot land between t_f + {low} and t_f + {high}")
    return cycle


def fitstaging_part(case, templates=None):
    """Coefficient switches and staged-coefficient writes that meet a fit's 16 staging edges.

    With t_f the fit's first staging edge, each fit meets one switch, its beat 0 accepted at t_f + offset, and one
    background write to a staged coefficient that lands inside the staging edges. Up to t_f - 5 the fit adds to
    the switched active set, from t_f - 4 to t_f - 1 both read the old values, and from t_f on the switch takes
    the fit's values. The offsets are t_f - 12 and t_f - 5, t_f - 4 and t_f - 1, and t_f, t_f + 2 and t_f + 3.
    Writes to a_1 or b_1 land after their coefficient is staged and stand, and writes to b_8 or a_8 land before
    and are replaced. The last fit skips harmonic 8, so its write to a_8 stands. The sample input runs at full
    rate from a few frames before the switch, and every staged and active coefficient is read back after each fit.
    """
    rng = case.rng
    signal = Signal(rng, amplitude=9000)
    shift = 14
    templates = fit_setup(case, rng, shift, templates)
    case.mode(gap=0, stall=0)
    case.write(COEF_LIMIT, 1800)
    lead_frames = 4
    switch_frame = lead_frames + 2           # BASE_DELAY - 2 frames after the scan start

    # switch offset from t_f, written coefficient, write before its staging edge
    plans = [(-12, 15, True), (-5, 0, False), (-4, 15, True), (-1, 1, False), (0, 14, True), (3, 0, False),
             (2, 14, True)]
    skipping = len(plans) - 1
    for number, (offset, index, before) in enumerate(plans):
        case.mark(800 + number)
        if number == skipping:
            for word in range(16):
                case.write(template(32 * 7 + 16 + word), templates[32 * 7 + word])
        # a new staged set, written while the bins go in, so the switch moves every active value
        for address, value in random_set(rng).items():
            case.write(0x0020 + address, u16(value), background=True)
        fits = case.model.read(FIT_COUNT) + 1
        case.ghost_fit_start(fit_bins(rng, templates, shift, 600))

        low, high = landing_region(offset, index, before)
        cycle = write_cycle(offset, low, high)
        op_frame, op_cycle = divmod(cycle, 16)
        op_frame += switch_frame
        op_beat = BEAT_CYCLES.index(op_cycle) + 1
        if op_beat == 12:
            op_frame, op_beat = op_frame + 1, 0
        value = rng.randint(-2048, 2047)

        def send_write(address=0x0020 + index, value=value):
            case.write(address, u16(value), background=True, model=False)

        # the model takes the switch, the staging and the write in the order in which they meet the coefficient
        landing = offset + cycle + sum(WRITE_LEAD) / 2
        events = sorted([(offset + index + 0.5, "switch"), (index - 0.25, "fit"), (landing, "write")])
        order = [name for _, name in events]
        split = order.index("switch")
        old_values = -4 <= offset <= -1

        def model_steps(names, active):
            for name in names:
                if name == "fit":
                    case.fit_end(active if old_values else None)
                elif name == "write":
                    case.model.write(0x0020 + index, u16(value))

        # the first beat 0 is taken on the edge after the idle cycles
        case.idle(stage_edge(shift) + offset - 1 - 16 * switch_frame)
        for frame in range(switch_frame + 6):
            before_beat = {op_beat: send_write} if frame == op_frame else None
            if frame == switch_frame:
                active = list(case.model.active)
                model_steps(order[:split], active)
            case.frame_beats(signal.frame(case.frame + 1), scan_start=frame == lead_frames, before=before_beat)
            if frame == switch_frame:
                model_steps(order[split + 1:], active)
        if case.model.fit_busy or case.model.read(FIT_COUNT) != fits:
            raise RuntimeError(f"fit {number} did not end")
        if case.model.read(FIT_SKIPS) != int(number == skipping):
            raise RuntimeError(f"fit {number} skipped {case.model.read(FIT_SKIPS)} harmonics")
        print(f"  fit {number}: switch at t_f {offset:+d}, write to coefficient {index} at t_f + "
              f"{offset + cycle + WRITE_LEAD[0]} to {offset + cycle + WRITE_LEAD[1]} (allowed {low} to {high}), "
              f"order {', '.join(order)}")

        case.drain()
        case.read(FIT_COUNT)
        case.read(FIT_SKIPS)
        for address in range(0x0020, 0x0040):
            case.read(address)
    case.write(COEF_LIMIT, 0x7FFF)
    case.mode()
    final_reads(case)


def test_limitstep(case):
    """Seed 1: a limit lowered below an active value of 2000, then random settings; seed 2: random settings alone."""
    limitstep_part(case, example=case.seed == 1)


def test_fitsettings(case):
    """Seed N sends the Nth of the four writes first."""
    fitsettings_part(case, case.seed)


def test_fitswitch(case):
    fitswitch_part(case)


def test_fitstaging(case):
    fitstaging_part(case)


def test_repairs(case):
    """Every part in one run, a core reset between parts; the later fits use the templates of the first ones."""
    limitstep_part(case, example=True)
    core_reset(case)
    templates = fitsettings_part(case, 1)
    core_reset(case)
    fitswitch_part(case, templates)
    core_reset(case)
    fitstaging_part(case, templates)


TESTS = {
    "workload": (test_workload, [1]),
    "backpressure": (test_backpressure, [1]),
    "resets": (test_resets, [1, 2]),
    "ghost": (test_ghost, [1]),
    "scanstart": (test_scanstart, [1]),
    "offsets": (test_offsets, [1]),
    "metrology": (test_metrology, [1]),
    "sync": (test_sync, [1]),
    "registers": (test_registers, [1]),
    "stepclamps": (test_stepclamps, [1]),
    "limitstep": (test_limitstep, [1, 2]),
    "fitsettings": (test_fitsettings, [1, 2, 3, 4]),
    "fitswitch": (test_fitswitch, [1]),
    "fitstaging": (test_fitstaging, [1]),
    "repairs": (test_repairs, [1]),
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's stimulus and expected-output files.")
    parser.add_argument("tests", nargs="*", help="tests to write (default: all)")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    for name in args.tests or TESTS:
        function, seeds = TESTS[name]
        for seed in seeds:
            case = Case(name, seed)
            function(case)
            ops, out, bins = case.save(args.out)
            print(f"{name} seed {seed}: {ops} operations, {out} output beats, {bins} ghost bins")


if __name__ == "__main__":
    main()
