def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return saturate(value, 16)


def mu_div6(mu):
    return (mu * 2731) >> 11


def lagrange_coefficients(taps):
    """Return (C1, C2, C3) for taps (x[m-1], x[m], x[m+1], x[m+2])."""
    before, centre, after, far = taps
    c3 = (far - before) + 3 * (centre - after)
    c2 = 3 * (before + after) - 6 * centre
    c1 = 6 * after - 2 * before - 3 * centre - far
    return c1, c2, c3


def lane_interpolate(taps, mu, mu6=None):
    """Horner chain of one slot: taps (x[m-1], x[m], x[m+1], x[m+2]), mu 0..4095 -> y (signed 16)."""
    if mu6 is None:
        mu6 = mu_div6(mu)
    c1, c2, c3 = lagrange_coefficients(taps)
    t1 = ((c3 * mu) >> 12) + c2
    t2 = ((t1 * mu) >> 12) + c1
    return sat16((taps[1] * 32768 + 16384 + t2 * mu6) >> 15)


def pair_location(j, channel):
    """Macro (0 = A, 1 = B) and word address of the pair starting at sample j of a lane-local channel."""
    j6 = j % 64
    macro = (j6 >> 1) & 1
    address = channel * 32 + ((j6 >> 2) << 1) + (j6 & 1)
    return macro, address


class WindowStore:
    """Both macros of one lane plus the bank of last samples."""

    def __init__(self):
        self.macros = [[0] * 512, [0] * 512]
        self.last = [0] * 16

    def reset(self):
        self.last = [0] * 16

    def write(self, k, channel, sample):
        macro, address = pair_location(k - 1, channel)
        self.macros[macro][address] = (self.last[channel] & 0xFFFF) | ((sample & 0xFFFF) << 16)
        self.last[channel] = sample

    def read_pair(self, j, channel):
        macro, address = pair_location(j, channel)
        word = self.macros[macro][address]
        return wrap_signed(word, 16), wrap_signed(word >> 16, 16)

    def taps(self, m, channel):
        """Taps x[m-1] .. x[m+2].

        The pair of the same slot is written before this read, which gives the
        written-word substitution of m = k-2 without a separate path.
        """
        return self.read_pair(m - 1, channel) + self.read_pair(m + 1, channel)
