import math
from collections import namedtuple

from .lane import mu_div6

Position = namedtuple("Position", "m mu mu6 clamped")

PHASE_BITS = 24
SCAN_INDEX_MAX = 65535
OFFSET_MIN = 4096 + 1
OFFSET_MAX = 62 * 4096

SINE = tuple(round(32767 * math.sin(2 * math.pi * (i + 0.5) / 1024)) for i in range(256))


def sine_table():
    return SINE


def sinq(q):
    quadrant = (q >> 8) & 3
    i = q & 255
    if quadrant & 1:
        i = 255 - i
    return -SINE[i] if quadrant & 2 else SINE[i]


def cosq(q):
    return sinq((q + 256) % 1024)


def scan_phase(n, phase_step):
    return (n * phase_step) % (1 << PHASE_BITS)


def timing_error(coefs, theta):
    """tau12 (units 2^-12 sample) from 16 coefficients in register order (a1, b1, a2, b2, ...)."""
    total = 0
    for h in range(1, 9):
        q = ((h * theta) % (1 << PHASE_BITS)) >> 14
        total += coefs[2 * (h - 1)] * cosq(q) + coefs[2 * (h - 1) + 1] * sinq(q)
    return (total + 4096) >> 13


def channel_position(k, base_delay, tau12, shear_scale, dn):
    """Position of one output sample of input frame k; dn = None before the first output scan."""
    shear12 = 0 if dn is None else (shear_scale * dn) >> 4
    offset = base_delay * 4096 + tau12 + shear12
    clamped = offset < OFFSET_MIN or offset > OFFSET_MAX
    offset = min(max(offset, OFFSET_MIN), OFFSET_MAX)

    whole = offset >> 12
    fraction = offset & 4095
    if fraction == 0:
        return Position(k - whole, 0, 0, clamped)
    mu = 4096 - fraction
    return Position(k - whole - 1, mu, mu_div6(mu), clamped)


def positions(k, base_delay, tau12, shear, dn):
    """Positions of the 48 channels of input frame k in channel order."""
    return [channel_position(k, base_delay, tau12, scale, dn) for scale in shear]
