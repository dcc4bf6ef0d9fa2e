import math
import random

import pytest

from model import registers as reg
from model.ghost import coefficient_step, pack_template
from model.jsc_model import (JscModel, channel_position, cordic, ghost_solve, lane_interpolate,
                             metrology_correct, mu_div6, pair_location, sine_table, timing_error)
from model.timing import cosq, sinq


def lagrange(taps, mu):
    u = mu / 4096
    before, centre, after, far = taps
    return (before * (-u * (u - 1) * (u - 2) / 6)
            + centre * ((u + 1) * (u - 1) * (u - 2) / 2)
            + after * (-(u + 1) * u * (u - 2) / 2)
            + far * ((u + 1) * u * (u - 1) / 6))


def pack(samples):
    word = 0
    for slot, sample in enumerate(samples):
        word |= (sample & 0xFFFF) << (16 * slot)
    return word


def unpack(word):
    values = []
    for slot in range(4):
        value = (word >> (16 * slot)) & 0xFFFF
        values.append(value - 0x10000 if value & 0x8000 else value)
    return values


def run_frame(model, k, scan=False, sample=lambda k, c: 0, beats=12):
    outputs = []
    for b in range(beats):
        data = pack([sample(k, 4 * b + s) for s in range(4)])
        outputs += model.beat(data, b == 0, scan and b == 0)
    return outputs


def frame_samples(outputs):
    return [value for beat in outputs for value in unpack(beat.data)]


def noise(seed):
    generator = random.Random(seed)
    table = {}

    def sample(k, c):
        if (k, c) not in table:
            table[(k, c)] = generator.randint(-20000, 20000)
        return table[(k, c)]
    return sample


# lane arithmetic

def test_interpolation_matches_lagrange():
    generator = random.Random(1)
    for _ in range(20000):
        taps = [generator.randint(-4000, 3999) for _ in range(4)]
        mu = generator.randint(0, 4095)
        assert abs(lane_interpolate(taps, mu) - lagrange(taps, mu)) <= 2, (taps, mu)


def test_interpolation_full_scale_within_mu6_error():
    # mu6 is short of mu/6 by up to 1.67 units of 2^-15, so the error grows with T2
    generator = random.Random(2)
    for _ in range(20000):
        taps = [generator.randint(-32768, 32767) for _ in range(4)]
        mu = generator.randint(0, 4095)
        expected = min(max(lagrange(taps, mu), -32768), 32767)
        c1, c2, c3 = (6 * taps[2] - 2 * taps[0] - 3 * taps[1] - taps[3],
                      3 * (taps[0] + taps[2]) - 6 * taps[1],
                      (taps[3] - taps[0]) + 3 * (taps[1] - taps[2]))
        t2 = (c3 * mu / 4096 + c2) * mu / 4096 + c1
        bound = 1.0 + abs(t2) * 1.67 / 32768
        assert abs(lane_interpolate(taps, mu) - expected) <= bound, (taps, mu)


def test_interpolation_hand_cases():
    # C = (18, 9, -9), T1 = 4, T2 = 20, mu6 = 2731
    assert lane_interpolate([0, 0, 3, 0], 2048) == 2
    # T1 = -5, T2 = -21, (16384 - 57351) >> 15 = -2
    assert lane_interpolate([0, 0, -3, 0], 2048) == -2
    assert lane_interpolate([0, 0, 1, 0], 1024) == 0
    assert lane_interpolate([100, 200, 300, 400], 1024) == 225


def test_interpolation_saturates():
    assert lane_interpolate([-32768, 32767, 32767, -32768], 2048) == 32767
    assert lane_interpolate([32767, -32768, -32768, 32767], 2048) == -32768


def test_mu_zero_gives_centre_tap():
    generator = random.Random(3)
    for _ in range(5000):
        taps = [generator.randint(-32768, 32767) for _ in range(4)]
        assert lane_interpolate(taps, 0) == taps[1]
    assert lane_interpolate([32767, -32768, 32767, -32768], 0) == -32768
    assert lane_interpolate([-32768, 32767, -32768, 32767], 0) == 32767


def test_mu_div6():
    assert mu_div6(0) == 0
    assert mu_div6(4095) == 5460
    for mu in range(4096):
        assert abs(mu_div6(mu) - mu * 32768 / (6 * 4096)) < 1.67


def test_pair_location_splits_taps_over_macros():
    seen = set()
    for channel in range(16):
        for j in range(64):
            macro, address = pair_location(j, channel)
            assert (macro, address) not in seen
            seen.add((macro, address))
            assert 0 <= address < 512
            assert pair_location(j + 2, channel)[0] != macro
            assert pair_location(j - 64, channel) == (macro, address)
    assert len(seen) == 2 * 16 * 32


# timing model

def test_sine_table_against_sin():
    table = sine_table()
    assert len(table) == 256
    for q in range(1024):
        angle = 2 * math.pi * (q + 0.5) / 1024
        assert abs(sinq(q) - 32767 * math.sin(angle)) <= 0.5 + 1e-9, q
        assert abs(cosq(q) - 32767 * math.cos(angle)) <= 0.5 + 1e-9, q


def test_cosq_is_quarter_turn_ahead():
    for q in range(1024):
        assert cosq(q) == sinq((q + 256) % 1024)
    assert sinq(0) == 101 and sinq(255) == 32767 and sinq(256) == 32767 and sinq(768) == -32767


def test_timing_error_against_float():
    generator = random.Random(4)
    for _ in range(300):
        coefs = [generator.randint(-32768, 32767) for _ in range(16)]
        theta = generator.randrange(1 << 24)
        exact = 0.0
        for h in range(1, 9):
            q = ((h * theta) % (1 << 24)) >> 14
            angle = 2 * math.pi * (q + 0.5) / 1024
            exact += coefs[2 * h - 2] * math.cos(angle) + coefs[2 * h - 1] * math.sin(angle)
        # every table entry is within half an LSB, plus the final rounding
        bound = 0.5 + sum(abs(c) for c in coefs) * 0.5 / 8192 + 1e-6
        assert abs(timing_error(coefs, theta) - exact * 32767 / 8192) <= bound
    assert timing_error([1024] + [0] * 15, 0) == 4096
    assert timing_error([0, 1024] + [0] * 14, 1 << 22) == 4096
    assert timing_error([-1024] + [0] * 15, 0) == -4096


def test_position_clamp_ends():
    low = channel_position(100, 2, -5000, 0, None)
    assert (low.m, low.mu, low.mu6, low.clamped) == (98, 4095, mu_div6(4095), True)
    high = channel_position(100, 62, 5000, 0, None)
    assert (high.m, high.mu, high.mu6, high.clamped) == (38, 0, 0, True)

    exact_low = channel_position(100, 2, 0, 0, None)
    assert (exact_low.m, exact_low.mu, exact_low.clamped) == (98, 0, False)
    exact_high = channel_position(100, 62, 0, 0, None)
    assert (exact_high.m, exact_high.mu, exact_high.clamped) == (38, 0, False)
    assert not channel_position(100, 2, -4095, 0, None).clamped
    assert channel_position(100, 2, -4096, 0, None).clamped
    assert channel_position(100, 62, 1, 0, None).clamped

    inside = channel_position(100, 10, -1024, 0, None)
    assert (inside.m, inside.mu, inside.mu6, inside.clamped) == (90, 1024, mu_div6(1024), False)
    shear = channel_position(100, 10, 0, -16 * 1024, 4)
    assert (shear.m, shear.mu, shear.clamped) == (91, 0, False)


def test_clamp_counter_counts_positions():
    model = JscModel()
    model.write(reg.BASE_DELAY, 2)
    model.write(reg.shear(5), 0x8000)
    model.write(reg.shear(47), 0x7FFF)
    scan = 3
    for k in range(12):
        run_frame(model, k, scan=(k == scan))
    # channel 5 clamps low from n = 2 on, channel 47 moves the other way and stays inside
    first = scan + 2
    assert model.read(reg.CLAMP_COUNT) == 11 - first - 1
    model.write(reg.CLAMP_COUNT, 1)
    assert model.read(reg.CLAMP_COUNT) == 0


# sample stream

def test_zero_output_before_window_is_full():
    model = JscModel()
    model.write(reg.BASE_DELAY, 2)
    sample = noise(5)
    for k in range(63):
        outputs = run_frame(model, k, sample=sample)
        assert len(outputs) == 12
        assert all(beat.data == 0 for beat in outputs)
        assert not model.read(reg.STATUS) & 2
    outputs = run_frame(model, 63, sample=sample)
    assert model.read(reg.STATUS) & 2
    assert frame_samples(outputs) == [sample(61, c) for c in range(48)]


@pytest.mark.parametrize("delay", [2, 7, 32, 62])
def test_scan_start_flag_follows_after_d_frames(delay):
    model = JscModel()
    model.write(reg.BASE_DELAY, delay)
    scan = 4
    flags = []
    for k in range(scan + delay + 3):
        outputs = run_frame(model, k, scan=(k == scan))
        assert [beat.frame_start for beat in outputs] == [True] + [False] * 11
        flags.append([beat.scan_start for beat in outputs])
    for k, frame_flags in enumerate(flags):
        expected = [k == scan + delay] + [False] * 11
        assert frame_flags == expected, k
    assert model.read(reg.STATUS) & 4


@pytest.mark.parametrize("delay", [2, 17, 62])
def test_integer_delay_is_exact(delay):
    model = JscModel()
    model.write(reg.BASE_DELAY, delay)
    sample = noise(delay)
    for k in range(80):
        outputs = run_frame(model, k, sample=sample)
        if k >= 63:
            assert frame_samples(outputs) == [sample(k - delay, c) for c in range(48)]


def test_fractional_positions_end_to_end():
    model = JscModel()
    delay = 20
    model.write(reg.BASE_DELAY, delay)
    model.write(reg.PHASE_STEP, 0x012345)
    model.write(reg.COEF_STEP, 0x7FFF)
    coefs = [900, -700, 300, 250, -120, 60, 40, -30, 20, 10, -5, 5, 3, -3, 1, 1]
    for index, value in enumerate(coefs):
        model.write(reg.COEF_BASE + index, value)
    shear = [((c * 997) % 4001) - 2000 for c in range(48)]
    for c, value in enumerate(shear):
        model.write(reg.shear(c), value)
    model.write(reg.ZPD_FRAME, 9)

    def sample(k, c):
        return round(12000 * math.sin(0.05 * k + 0.3 * c))

    scan = 60
    history = {}
    for k in range(110):
        for c in range(48):
            history[(k, c)] = sample(k, c)
        outputs = run_frame(model, k, scan=(k == scan), sample=sample)
        got = frame_samples(outputs)
        if k < 63:
            continue
        n = k - (scan + delay) if k >= scan + delay else None
        tau12 = 0 if n is None else timing_error(coefs, (n * 0x012345) % (1 << 24))
        dn = None if n is None else n - 9
        for c in range(48):
            position = channel_position(k, delay, tau12, shear[c], dn)
            taps = [history[(position.m + i, c)] for i in (-1, 0, 1, 2)]
            assert got[c] == lane_interpolate(taps, position.mu), (k, c)
            if n is not None and position.mu:
                exact = lagrange(taps, position.mu)
                assert abs(got[c] - exact) <= 2
    assert [model.read(reg.active_a(1)), model.read(reg.active_b(1))] == [900, (-700) & 0xFFFFFFFF]


def test_frame_sync_errors():
    model = JscModel()
    assert len(run_frame(model, 0, beats=3)) == 3
    assert model.read(reg.STATUS) & 8

    # frame_start after three beats breaks sync and is dropped with its frame
    assert len(run_frame(model, 1, beats=12)) == 0
    assert model.read(reg.FRAME_ERRORS) == 1
    assert not model.read(reg.STATUS) & 8

    assert len(run_frame(model, 2)) == 12
    assert model.beat(0, False, False) == []
    assert model.read(reg.FRAME_ERRORS) == 2
    assert model.beat(0, False, False) == []
    assert model.read(reg.FRAME_ERRORS) == 2
    assert len(run_frame(model, 3)) == 12
    assert model.frame == 2

    assert len(run_frame(model, 4, beats=11)) == 11
    assert model.beat(0, True, False) == []
    assert model.read(reg.FRAME_ERRORS) == 3

    model.write(reg.FRAME_ERRORS, 0)
    assert model.read(reg.FRAME_ERRORS) == 0


def test_input_waits_for_frame_start_after_reset():
    model = JscModel()
    assert model.beat(pack([1, 2, 3, 4]), False, False) == []
    assert model.read(reg.FRAME_ERRORS) == 0
    assert len(model.beat(0, True, False)) == 1
    model.reset_core()
    assert model.beat(0, False, False) == []
    assert not model.read(reg.STATUS) & 8


# coefficients

def test_step_and_limit_clamp():
    model = JscModel()
    model.write(reg.BASE_DELAY, 2)
    model.write(reg.COEF_STEP, 100)
    model.write(reg.COEF_LIMIT, 1000)
    model.write(reg.coef_a(3), 450)
    model.write(reg.coef_b(8), -5000 & 0xFFFF)

    trace = []
    k = 0
    for _ in range(14):
        for offset in range(3):
            run_frame(model, k, scan=(offset == 0))
            k += 1
        trace.append((model.active[4], model.active[15]))
    assert [a for a, _ in trace[:6]] == [100, 200, 300, 400, 450, 450]
    assert [b for _, b in trace[:3]] == [-100, -200, -300]
    assert trace[-1][1] == -1000
    assert model.read(reg.active_b(8)) == (-1000) & 0xFFFFFFFF
    assert model.read(reg.coef_b(8)) == (-5000) & 0xFFFFFFFF


def stage(model, values):
    for index, value in values.items():
        model.write(reg.COEF_BASE + index, value & 0xFFFF)


def scan_starts(model, count, first=0, length=3):
    """Scans of a few frames with D = 2, so that each switch is at the beat 0 of its own scan start."""
    for number in range(count):
        for offset in range(length):
            run_frame(model, first + number * length + offset, scan=(offset == 0))
    return first + count * length


def test_step_clamps_counts_moves_beyond_step():
    model = JscModel()
    model.write(reg.BASE_DELAY, 2)
    model.write(reg.COEF_STEP, 100)
    stage(model, {0: 101, 1: 100, 2: -101, 3: -100, 4: 50, 5: -99, 6: -5000, 7: 0x7FFF})
    k = scan_starts(model, 1)
    assert model.read(reg.STEP_CLAMPS) == 4
    assert model.active[:8] == [100, 100, -100, -100, 50, -99, -100, 100]

    # the moves left over are within the step, the two far ones still limited
    k = scan_starts(model, 1, k)
    assert model.read(reg.STEP_CLAMPS) == 6
    assert model.active[:8] == [101, 100, -101, -100, 50, -99, -200, 200]
    stage(model, {0: 201, 2: -202})
    scan_starts(model, 1, k)
    assert model.read(reg.STEP_CLAMPS) == 9
    assert model.active[0] == 201 and model.active[2] == -201


def test_step_clamps_with_zero_step():
    model = JscModel()
    model.write(reg.BASE_DELAY, 2)
    model.write(reg.COEF_STEP, 0)
    stage(model, {3: 1, 9: -1, 15: 1000})
    scan_starts(model, 3)
    assert model.read(reg.STEP_CLAMPS) == 9
    assert model.active == [0] * 16


def test_step_clamps_count_against_the_clamped_target():
    model = JscModel()
    model.write(reg.BASE_DELAY, 2)
    model.write(reg.COEF_STEP, 0x7FFF)
    model.write(reg.COEF_LIMIT, 100)
    stage(model, {0: 500, 1: -32768, 2: 0x7FFF})
    k = scan_starts(model, 1)
    # the staged values are clamped to the limit first, and the targets are within the step
    assert model.read(reg.STEP_CLAMPS) == 0
    assert model.active[:3] == [100, -100, 100]

    # a staged value far beyond the limit does not count once the active value stands at the limit
    model.write(reg.COEF_STEP, 50)
    stage(model, {0: 5000, 1: -150, 2: 120, 3: 500})
    k = scan_starts(model, 1, k)
    assert model.active[:4] == [100, -100, 100, 50]
    assert model.read(reg.STEP_CLAMPS) == 1

    # a full-scale move is within a step of 0xFFFF
    model.write(reg.COEF_LIMIT, 0x7FFF)
    model.write(reg.COEF_STEP, 0xFFFF)
    stage(model, {0: 0x7FFF, 1: 0x7FFF, 2: -0x7FFF, 3: 0})
    k = scan_starts(model, 1, k)
    stage(model, {0: -32768, 1: -32768, 2: 0x7FFF})
    scan_starts(model, 1, k)
    assert model.read(reg.STEP_CLAMPS) == 1
    assert model.active[:3] == [-32767, -32767, 0x7FFF]


def test_lowered_limit_moves_by_the_step():
    # COEF_A[1] = 2000 at the reset step, then COEF_LIMIT = 1000 in mid scan
    model = JscModel()
    model.write(reg.BASE_DELAY, 2)
    stage(model, {0: 2000, 1: -2000, 2: 900})
    trace = []
    k = 0
    for _ in range(8):
        k = scan_starts(model, 1, k)
        trace.append(model.active[0])
    assert trace == [256, 512, 768, 1024, 1280, 1536, 1792, 2000]
    assert model.active[1] == -2000 and model.active[2] == 900
    assert model.read(reg.STEP_CLAMPS) == 2 * 7 + 3

    model.write(reg.COEF_LIMIT, 1000)
    trace = []
    for _ in range(5):
        k = scan_starts(model, 1, k)
        trace.append(tuple(model.active[:3]))
    assert trace == [(1744, -1744, 900), (1488, -1488, 900), (1232, -1232, 900), (1000, -1000, 900),
                     (1000, -1000, 900)]
    assert model.read(reg.STEP_CLAMPS) == 2 * 7 + 3 + 2 * 3
    assert model.read(reg.coef_a(1)) == 2000


def test_step_and_limit_are_those_of_the_switch():
    model = JscModel()
    delay = 4
    model.write(reg.BASE_DELAY, delay)
    model.write(reg.COEF_STEP, 0x7FFF)
    stage(model, {0: 3000})
    for k in range(6):
        run_frame(model, k, scan=(k == 0))
    assert model.active[0] == 3000

    # written after the switch of the next scan start's frame k = 6 + delay - 2: the old values still hold there
    model.write(reg.COEF_LIMIT, 1000)
    model.write(reg.COEF_STEP, 300)
    for k in range(6, 6 + delay - 2):
        run_frame(model, k, scan=(k == 6))
    model.write(reg.COEF_STEP, 700)
    model.beat(0, True, False)
    assert model.active[0] == 2300
    model.write(reg.COEF_STEP, 5)
    assert model.active[0] == 2300


def test_no_switch_moves_more_than_the_step():
    generator = random.Random(11)
    model = JscModel()
    model.write(reg.BASE_DELAY, 2)
    k = 0
    for _ in range(300):
        step = generator.choice((0, 1, 64, 300, 616, 0x7FFF, 0xFFFF, generator.randrange(0x10000)))
        limit = generator.choice((0, 1, 1386, 0x7FFF, generator.randrange(0x8000)))
        model.write(reg.COEF_STEP, step)
        model.write(reg.COEF_LIMIT, limit)
        if generator.random() < 0.5:
            stage(model, {index: generator.randint(-32768, 32767) for index in range(16)})
        before = list(model.active)
        clamps = model.read(reg.STEP_CLAMPS)
        k = scan_starts(model, 1, k)
        counted = 0
        for index in range(16):
            target = min(max(model.staged[index], -limit), limit)
            assert abs(model.active[index] - before[index]) <= step
            if abs(target - before[index]) <= step:
                assert model.active[index] == target
            else:
                counted += 1
                assert abs(model.active[index] - before[index]) == step
                assert abs(target - model.active[index]) == abs(target - before[index]) - step
            assert -32768 <= model.active[index] <= 32767
        assert model.read(reg.STEP_CLAMPS) == clamps + counted


def test_step_clamps_count_only_at_the_switch():
    model = JscModel()
    delay = 6
    model.write(reg.BASE_DELAY, delay)
    model.write(reg.COEF_STEP, 10)
    stage(model, {5: 11, 6: -11, 7: 10})
    for k in range(12):
        run_frame(model, k)
    assert model.read(reg.STEP_CLAMPS) == 0

    scan = 12
    for k in range(scan, scan + delay - 2):
        run_frame(model, k, scan=(k == scan))
        assert model.read(reg.STEP_CLAMPS) == 0
    model.beat(0, True, False)
    assert model.read(reg.STEP_CLAMPS) == 2


def test_step_clamps_saturate_and_clear():
    model = JscModel()
    model.write(reg.BASE_DELAY, 2)
    model.write(reg.COEF_STEP, 0)
    stage(model, {0: 1, 1: 2, 2: 3})
    model.counters["STEP_CLAMPS"] = 0xFFFFFFFE
    k = scan_starts(model, 2)
    assert model.read(reg.STEP_CLAMPS) == 0xFFFFFFFF

    model.write(reg.STEP_CLAMPS, 0x1234)
    assert model.read(reg.STEP_CLAMPS) == 0
    k = scan_starts(model, 1, k)
    assert model.read(reg.STEP_CLAMPS) == 3
    model.reset_core()
    assert model.read(reg.STEP_CLAMPS) == 0


def test_switch_happens_two_frames_before_output_scan_start():
    model = JscModel()
    delay = 6
    model.write(reg.BASE_DELAY, delay)
    model.write(reg.coef_a(1), 77)
    scan = 1
    for k in range(scan + delay - 2):
        run_frame(model, k, scan=(k == scan))
        assert model.active[0] == 0
    model.beat(0, True, False)
    assert model.active[0] == 77


# metrology

def pair(angle, radius=20000):
    i = round(radius * math.cos(2 * math.pi * angle / 65536))
    q = round(radius * math.sin(2 * math.pi * angle / 65536))
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def test_cordic_against_atan2():
    generator = random.Random(6)
    for _ in range(5000):
        while True:
            i = generator.randint(-32768, 32767)
            q = generator.randint(-32768, 32767)
            if math.hypot(i, q) >= 8000:
                break
        expected = math.atan2(q, i) / (2 * math.pi) * 65536
        error = (cordic(i, q) - expected + 32768) % 65536 - 32768
        assert abs(error) <= 6, (i, q)
    assert cordic(32767, 0) in (0, 1, 65535)
    assert abs(cordic(0, 32767) - 16384) <= 2
    assert abs(cordic(-32768, 0) - 32768) <= 2


def test_offset_and_gain():
    assert metrology_correct(100, 20, 0x8000) == 160
    assert metrology_correct(30000, -10000, 0x4000) == 32767
    assert metrology_correct(-30000, 10000, 0x4000) == -32768
    assert metrology_correct(-3, 0, 0x2000) == -2
    assert metrology_correct(1234, 0, 0x4000) == 1234

    # with Q' forced to 0 the phase can only be 0 or half a turn
    model = JscModel()
    model.write(reg.Q_GAIN, 0)
    model.metrology(pair(16000))
    model.metrology(pair(40000))
    first = cordic(round(20000 * math.cos(2 * math.pi * 16000 / 65536)), 0)
    second = cordic(round(20000 * math.cos(2 * math.pi * 40000 / 65536)), 0)
    step = (second - first + 32768) % 65536 - 32768
    assert abs(abs(step) - 32768) <= 16
    assert model.read(reg.PHASE) == step & 0xFFFFFFFF

    model = JscModel()
    model.write(reg.Q_GAIN, 0)
    model.write(reg.I_OFFSET, (-30000) & 0xFFFF)
    model.metrology(pair(0))
    model.metrology(pair(32768))
    step = (cordic(10000, 0) - cordic(32767, 0) + 32768) % 65536 - 32768
    assert abs(step) <= 16
    assert model.read(reg.PHASE) == step & 0xFFFFFFFF


def test_unwrap():
    model = JscModel()
    model.metrology(pair(1000))
    assert model.read(reg.PHASE) == 0
    angle = 1000
    for _ in range(200):
        angle += 3000
        model.metrology(pair(angle % 65536))
    assert abs(model.read(reg.PHASE) - 600000) <= 10
    for _ in range(400):
        angle -= 3000
        model.metrology(pair(angle % 65536))
    assert abs(((model.read(reg.PHASE) + 2 ** 31) % 2 ** 32 - 2 ** 31) + 600000) <= 10


def test_zpd_marker_pending_and_switch():
    model = JscModel()
    delay = 4
    model.write(reg.BASE_DELAY, delay)
    model.write(reg.ZPD_START, (-5500) & 0xFFFFFFFF)
    angle = 0
    model.metrology(pair(angle))

    # one pair of +1000 after each beat 0, scan starts at frames 2 and 20
    k = 0
    for k in range(20):
        run_frame(model, k, scan=(k == 2))
        if k >= 2:
            angle += 1000
            model.metrology(pair(angle % 65536))
    assert model.read(reg.ZPD_MEASURED) == (1 << 31) | 5
    assert model.read(reg.ZPD_FRAME) == 0

    run_frame(model, 20, scan=True)
    assert model.read(reg.PHASE) == (-5500) & 0xFFFFFFFF
    run_frame(model, 21)
    assert model.read(reg.ZPD_FRAME) == 0
    model.beat(0, True, False)
    assert model.read(reg.ZPD_FRAME) == 5


def test_pair_before_scan_start_belongs_to_old_scan():
    model = JscModel()
    model.write(reg.ZPD_START, 100)
    model.metrology(pair(0))
    run_frame(model, 0, scan=True)
    run_frame(model, 1)
    model.metrology(pair(60000))
    assert model.read(reg.ZPD_MEASURED) == (1 << 31) | 1
    model.metrology(pair(0))
    assert model.read(reg.PHASE) == 100

    model.metrology(pair(60000))
    model.beat(0, True, True)
    assert model.read(reg.PHASE) == 100
    model.metrology(pair(54000), same_edge=True)
    assert model.read(reg.ZPD_MEASURED) == (1 << 31) | 0

    # a pair at the edge of beat 0 of scan frame 3 still refers to frame 2
    for _ in range(11):
        model.beat(0, False, False)
    model.write(reg.ZPD_START, 50)
    run_frame(model, 3, scan=True)
    run_frame(model, 4)
    run_frame(model, 5)
    model.beat(0, True, False)
    model.metrology(pair(48000), same_edge=True)
    assert model.read(reg.ZPD_MEASURED) == (1 << 31) | 2


# ghost fit

def test_ghost_solve_against_least_squares():
    generator = random.Random(7)
    for shift in (8, 10):
        templates = [(generator.randint(-1000, 1000), generator.randint(-1000, 1000)) for _ in range(256)]
        truth = [(generator.randint(-500, 500), generator.randint(-500, 500)) for _ in range(8)]
        bins = []
        for h in range(8):
            for i in range(32):
                c = templates[32 * h + i % 16]
                s = templates[32 * h + 16 + i % 16]
                ea, eb = truth[h]
                bins.append(tuple(ea * c[part] + eb * s[part] + generator.randint(-20000, 20000)
                                  for part in (0, 1)))
        solutions = ghost_solve(bins, templates, shift)
        for h in range(8):
            rows = []
            for i in range(32):
                c = templates[32 * h + i % 16]
                s = templates[32 * h + 16 + i % 16]
                g = bins[32 * h + i]
                rows += [(float(c[0]), float(s[0]), float(g[0])), (float(c[1]), float(s[1]), float(g[1]))]
            a11 = sum(r[0] * r[0] for r in rows)
            a22 = sum(r[1] * r[1] for r in rows)
            a12 = sum(r[0] * r[1] for r in rows)
            b1 = sum(r[0] * r[2] for r in rows)
            b2 = sum(r[1] * r[2] for r in rows)
            det = a11 * a22 - a12 * a12
            scale = 256 / 2 ** shift
            expected = ((a22 * b1 - a12 * b2) / det * scale, (a11 * b2 - a12 * b1) / det * scale)
            for got, want in zip(solutions[h], expected):
                assert abs(got - want) <= 1 + 1e-3 * abs(want), (shift, h)


def test_ghost_solve_skip_and_saturation():
    templates = [(1000, -300)] * 256
    bins = [(5, 5)] * 256
    assert ghost_solve(bins, templates, 0) == [None] * 8

    templates = ([(16, 0)] * 16 + [(0, 16)] * 16) * 8
    bins = [(2 ** 31 - 1, -2 ** 31)] * 256
    assert ghost_solve(bins, templates, 0) == [(131071, -131072)] * 8
    assert ghost_solve(bins, templates, 24) == [(2047, -2048)] * 8
    bins = [(-100, 99)] * 256
    assert ghost_solve(bins, templates, 0) == [(-1600, 1584)] * 8
    # -50.5 and 50.5 truncate toward zero
    bins = [(-101, 101)] * 256
    assert ghost_solve(bins, templates, 5) == [(-50, 50)] * 8

    # b' saturates at 32 bits while q stays inside 18 bits
    templates = ([(400, 0)] * 16 + [(0, 400)] * 16) * 8
    bins = [(2 ** 31 - 1, -2 ** 31)] * 256
    assert ghost_solve(bins, templates, 0) == [(107374, -107374)] * 8


def load_templates(model, templates):
    for word, (re, im) in enumerate(templates):
        model.write(reg.template(word), pack_template(re, im))


def test_ghost_set_handling_and_memories():
    model = JscModel()
    model.write(reg.template(17), 0xDEADBEEF)
    assert model.read(reg.template(17)) == 0xDEADBEEF
    model.write(reg.bins(3), 0x1234)

    model.ghost([(1, 2)] * 256)
    assert model.read(reg.bins(0)) == 0
    assert model.read(reg.GHOST_DISCARDS) == 0

    model.ghost([(-1, 7)] * 300)
    assert model.read(reg.GHOST_DISCARDS) == 1
    assert model.read(reg.bins(510)) == 0xFFFFFFFF and model.read(reg.bins(511)) == 7
    model.ghost([(3, 4)] * 10)
    assert model.read(reg.GHOST_DISCARDS) == 2
    assert [model.read(reg.bins(w)) for w in (18, 19, 20, 21)] == [3, 4, 0xFFFFFFFF, 7]

    model.ghost([(9, 9)] * 256)
    assert model.read(reg.FIT_COUNT) == 0
    model.write(reg.CONTROL, 3)
    assert model.read(reg.CONTROL) == 1
    model.ghost([(9, 9)] * 256)
    assert model.read(reg.FIT_COUNT) == 1
    assert model.read(reg.FIT_SKIPS) == 8

    model.reset_core()
    assert model.read(reg.template(17)) == 0xDEADBEEF
    assert model.read(reg.bins(2)) == 9


def small_templates(generator):
    return [(generator.randint(-31, 31), generator.randint(-31, 31)) for _ in range(256)]


def fit_model(generator, templates, shift=14):
    model = JscModel()
    load_templates(model, templates)
    for address, value in ((reg.LOOP_GAIN, 0x4000), (reg.COEF_STEP, 0xFFFF), (reg.GHOST_SHIFT, shift),
                           (reg.CONTROL, 1), (reg.BASE_DELAY, 2)):
        model.write(address, value)
    model.ghost([(0, 0)])
    stage(model, {index: generator.randint(-2048, 2047) for index in range(16)})
    scan_starts(model, 1)
    stage(model, {index: generator.randint(-2048, 2047) for index in range(16)})
    return model


def fit_expected(model, bins, templates, shift, gain, step, limit, active):
    solutions = ghost_solve(bins, templates, shift)
    return [min(max(active[index] + coefficient_step(solutions[index // 2][index % 2], gain, step), -limit), limit)
            for index in range(16)]


def fit_bins(generator, templates, size=150000):
    error = [generator.randint(-size, size) for _ in range(16)]
    bins = []
    for h in range(8):
        for i in range(32):
            c = templates[32 * h + i % 16]
            s = templates[32 * h + 16 + i % 16]
            bins.append(tuple(error[2 * h] * c[part] + error[2 * h + 1] * s[part] for part in (0, 1)))
    return bins


def test_fit_reads_gain_shift_and_step_at_its_start():
    generator = random.Random(12)
    templates = small_templates(generator)
    for address, value in ((reg.LOOP_GAIN, 0x1000), (reg.GHOST_SHIFT, 12), (reg.COEF_STEP, 200)):
        model = fit_model(random.Random(13), templates)
        bins = fit_bins(generator, templates)
        active = list(model.active)
        model.ghost(bins, defer=True)
        assert model.fit_busy and model.read(reg.STATUS) & 1
        assert model.read(reg.FIT_COUNT) == 0
        model.write(address, value)
        model.fit_end()
        assert not model.fit_busy and not model.read(reg.STATUS) & 1
        assert model.read(reg.FIT_COUNT) == 1
        expected = fit_expected(model, bins, templates, 14, 0x4000, 0xFFFF, 0x7FFF, active)
        assert model.staged == expected

        # the same write before the start is read by the fit
        model = fit_model(random.Random(13), templates)
        model.write(address, value)
        model.ghost(bins)
        assert model.staged != expected


def test_fit_stages_with_the_limit_and_active_set_of_its_end():
    generator = random.Random(14)
    templates = small_templates(generator)
    model = fit_model(generator, templates)
    bins = fit_bins(generator, templates)
    model.ghost(bins, defer=True)
    model.write(reg.COEF_LIMIT, 300)
    model.fit_end()
    expected = fit_expected(model, bins, templates, 14, 0x4000, 0xFFFF, 300, model.active)
    assert model.staged == expected
    assert max(abs(value) for value in model.staged) == 300

    # a switch during the fit: the staged set is the active set of the end plus the corrections
    model = fit_model(generator, templates, shift=24)
    bins = fit_bins(generator, templates, 30000000)
    model.ghost(bins, defer=True)
    before = list(model.active)
    scan_starts(model, 1, 10)
    assert model.active != before
    active = list(model.active)
    model.fit_end()
    assert model.staged == fit_expected(model, bins, templates, 24, 0x4000, 0xFFFF, 0x7FFF, active)
    assert model.staged != fit_expected(model, bins, templates, 24, 0x4000, 0xFFFF, 0x7FFF, before)


def test_fit_skipped_harmonic_keeps_a_host_write_before_its_staging():
    generator = random.Random(15)
    templates = small_templates(generator)
    templates[32 * 7 + 16:32 * 8] = templates[32 * 7:32 * 7 + 16]
    model = fit_model(generator, templates)
    model.ghost(fit_bins(generator, templates), defer=True)
    model.write(reg.coef_a(8), 1234)
    model.write(reg.coef_b(8), -1234)
    model.write(reg.coef_a(1), 4321)
    model.fit_end()
    assert model.read(reg.FIT_SKIPS) == 1
    assert model.read(reg.coef_a(8)) == 1234
    assert model.read(reg.coef_b(8)) == -1234 & 0xFFFFFFFF
    assert model.read(reg.coef_a(1)) != 4321


def staging_met_by_switch(switch_first, active_before_switch):
    """A fit met by one switch, in the model's order for the switch's class."""
    generator = random.Random(17)
    templates = small_templates(generator)
    model = fit_model(generator, templates)
    model.write(reg.COEF_LIMIT, 1500)
    bins = fit_bins(generator, templates)
    model.ghost(bins, defer=True)
    staged = list(model.staged)
    active = list(model.active)
    if switch_first:
        scan_starts(model, 1, 10)
        model.fit_end(active=active if active_before_switch else None)
    else:
        model.fit_end()
        scan_starts(model, 1, 10)
    return model, bins, templates, staged, active


def clamped(values, limit):
    return [min(max(value, -limit), limit) for value in values]


def test_switch_well_before_the_staging_is_seen_by_the_fit():
    model, bins, templates, staged, active = staging_met_by_switch(True, False)
    assert model.active == clamped(staged, 1500) != active
    assert model.staged == fit_expected(model, bins, templates, 14, 0x4000, 0xFFFF, 1500, model.active)


def test_switch_just_before_the_staging_reads_old_values_on_both_sides():
    model, bins, templates, staged, active = staging_met_by_switch(True, True)
    assert model.active == clamped(staged, 1500)
    fitted = fit_expected(model, bins, templates, 14, 0x4000, 0xFFFF, 1500, active)
    assert model.staged == fitted
    assert fitted != fit_expected(model, bins, templates, 14, 0x4000, 0xFFFF, 1500, model.active)


def test_switch_from_the_first_staging_edge_takes_the_fit_values():
    model, bins, templates, staged, active = staging_met_by_switch(False, False)
    fitted = fit_expected(model, bins, templates, 14, 0x4000, 0xFFFF, 1500, active)
    assert model.staged == fitted
    assert model.active == fitted != clamped(staged, 1500)


def test_fit_end_takes_a_whole_active_set():
    generator = random.Random(18)
    templates = small_templates(generator)
    model = fit_model(generator, templates)
    model.ghost(fit_bins(generator, templates), defer=True)
    with pytest.raises(ValueError):
        model.fit_end(active=[0] * 15)
    assert model.fit_busy


def test_register_write_around_its_coefficient_staging():
    generator = random.Random(19)
    templates = small_templates(generator)
    model = fit_model(generator, templates)
    bins = fit_bins(generator, templates)
    model.ghost(bins, defer=True)
    fitted = fit_expected(model, bins, templates, 14, 0x4000, 0xFFFF, 0x7FFF, model.active)

    # b_8 written before edge t_f + 15 is replaced, a_1 written after edge t_f stands
    model.write(reg.coef_b(8), 1111)
    model.fit_end()
    model.write(reg.coef_a(1), 2222)
    assert fitted[0] != 2222 and fitted[15] != 1111
    assert model.read(reg.coef_b(8)) == fitted[15]
    assert model.read(reg.coef_a(1)) == 2222
    assert model.staged[1:15] == fitted[1:15]


def test_fit_runs_one_at_a_time():
    generator = random.Random(16)
    templates = small_templates(generator)
    model = fit_model(generator, templates)
    with pytest.raises(RuntimeError):
        model.fit_end()
    model.ghost(fit_bins(generator, templates), defer=True)
    with pytest.raises(RuntimeError):
        model.ghost([(1, 1)] * 256)
    staged = list(model.staged)
    model.reset_core()
    assert not model.fit_busy
    assert model.read(reg.FIT_COUNT) == 0
    assert staged != [0] * 16 and model.staged == [0] * 16


def closed_loop(gain_word, scans=40, gain_override=None):
    generator = random.Random(9)
    model = JscModel()
    model.write(reg.BASE_DELAY, 2)
    model.write(reg.COEF_STEP, 0x7FFF)
    model.write(reg.GHOST_SHIFT, 8)
    model.write(reg.LOOP_GAIN, gain_word)
    if gain_override is not None:
        model.loop_gain = gain_override
    model.write(reg.CONTROL, 1)
    templates = [(generator.randint(-1000, 1000), generator.randint(-1000, 1000)) for _ in range(256)]
    load_templates(model, templates)
    target = [generator.randint(-3000, 3000) for _ in range(16)]
    model.ghost([(0, 0)])

    def spectral_bins(active):
        bins = []
        for h in range(8):
            ea = target[2 * h] - active[2 * h]
            eb = target[2 * h + 1] - active[2 * h + 1]
            for i in range(32):
                c = templates[32 * h + i % 16]
                s = templates[32 * h + 16 + i % 16]
                bins.append((ea * c[0] + eb * s[0], ea * c[1] + eb * s[1]))
        return bins

    k = 0
    seen = None
    trace = []
    for _ in range(scans):
        for offset in range(4):
            run_frame(model, k, scan=(offset == 0))
            k += 1
            if offset == 1 and seen is not None:
                model.ghost(spectral_bins(seen))
        seen = list(model.active)
        trace.append(max(abs(t - a) for t, a in zip(target, model.active)))
    return model, trace


def test_closed_ghost_loop_converges_at_half_gain():
    model, trace = closed_loop(0x4000)
    assert trace[0] > 1000
    assert trace[-1] <= 2
    assert model.read(reg.FIT_COUNT) == 39
    assert model.read(reg.FIT_SKIPS) == 0


def test_gain_of_one_is_stored_as_half():
    model = JscModel()
    model.write(reg.LOOP_GAIN, 0x8000)
    assert model.read(reg.LOOP_GAIN) == 0x4000
    model.write(reg.LOOP_GAIN, 0x1FFFF)
    assert model.read(reg.LOOP_GAIN) == 0x4000
    model.write(reg.LOOP_GAIN, 0x3FFF)
    assert model.read(reg.LOOP_GAIN) == 0x3FFF

    _, written_one = closed_loop(0x8000)
    _, written_half = closed_loop(0x4000)
    assert written_one == written_half
    # a true gain of one with one scan of return delay leaves the loop on the unit circle
    _, unlimited = closed_loop(0x8000, gain_override=0x8000)
    assert max(unlimited[-6:]) > 1000


# register map

def test_register_reset_values():
    model = JscModel()
    expected = {
        reg.ID: 0x4A530104, reg.CONTROL: 0, reg.STATUS: 0, reg.BASE_DELAY: 32, reg.PHASE_STEP: 0,
        reg.COEF_STEP: 0x100, reg.COEF_LIMIT: 0x7FFF, reg.LOOP_GAIN: 0, reg.GHOST_SHIFT: 0,
        reg.ZPD_START: 0, reg.ZPD_FRAME: 0, reg.ZPD_MEASURED: 0, reg.I_OFFSET: 0, reg.Q_OFFSET: 0,
        reg.I_GAIN: 0x4000, reg.Q_GAIN: 0x4000, reg.PHASE: 0,
    }
    for address, value in expected.items():
        assert model.read(address) == value, hex(address)
    for address in list(reg.COUNTERS) + list(range(0x20, 0x70)) + [0x17, 0x1F, 0x70, 0xFF, 0x400, 0xFFFF]:
        assert model.read(address) == 0, hex(address)


def test_register_fields_and_saturation():
    model = JscModel()
    model.write(reg.BASE_DELAY, 0)
    assert model.read(reg.BASE_DELAY) == 2
    model.write(reg.BASE_DELAY, 63)
    assert model.read(reg.BASE_DELAY) == 62
    model.write(reg.BASE_DELAY, 0x45)
    assert model.read(reg.BASE_DELAY) == 5
    model.write(reg.PHASE_STEP, 0xFFFFFFFF)
    assert model.read(reg.PHASE_STEP) == 0xFFFFFF
    model.write(reg.COEF_LIMIT, 0xFFFF)
    assert model.read(reg.COEF_LIMIT) == 0x7FFF
    model.write(reg.GHOST_SHIFT, 0x7F)
    assert model.read(reg.GHOST_SHIFT) == 0x3F
    model.write(reg.I_OFFSET, 0x18000)
    assert model.read(reg.I_OFFSET) == 0xFFFF8000
    model.write(reg.Q_GAIN, 0x1C000)
    assert model.read(reg.Q_GAIN) == 0xC000
    model.write(reg.ZPD_START, 0x80000000)
    assert model.read(reg.ZPD_START) == 0x80000000
    model.write(reg.shear(47), 0xFFFE)
    assert model.read(reg.shear(47)) == 0xFFFFFFFE
    model.write(reg.coef_a(2), 0x12345)
    assert model.read(reg.coef_a(2)) == 0x2345

    for address in (reg.ID, reg.STATUS, reg.ZPD_MEASURED, reg.PHASE, reg.active_a(1), 0x17, 0x500):
        model.write(address, 0xFFFFFFFF)
    assert model.read(reg.ID) == 0x4A530104
    assert model.read(reg.STATUS) == 0
    assert model.read(reg.PHASE) == 0
    assert model.read(reg.active_a(1)) == 0

    model.reset_core()
    assert model.read(reg.BASE_DELAY) == 32
    assert model.read(reg.coef_a(2)) == 0
    assert model.read(reg.shear(47)) == 0


def test_counters_saturate():
    model = JscModel()
    model.counters["FRAME_ERRORS"] = 0xFFFFFFFE
    model.beat(0, True, False)
    model.beat(0, True, False)
    model.beat(0, True, False)
    model.beat(0, True, False)
    assert model.read(reg.FRAME_ERRORS) == 0xFFFFFFFF
