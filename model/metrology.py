import math

from .lane import sat16, wrap_signed

CORDIC_ANGLES = tuple(round(math.atan(2.0 ** -i) / (2 * math.pi) * 65536) for i in range(14))


def metrology_correct(value, offset, gain):
    return sat16(((value - offset) * gain) >> 14)


def cordic(i, q):
    """Vectoring CORDIC on corrected I', Q' -> phase in turns * 2^16 (0..65535)."""
    x, y, z = i, q, 0
    if x < 0:
        x, y, z = -x, -y, 0x8000

    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        x = wrap_signed(x, 18)
        y = wrap_signed(y, 18)
    return z & 0xFFFF


class MetrologyFrontend:
    """Unwrap, ZPD marker and measured offset.

    A scan here is an input scan (from the accepted scan-start beat 0). Before
    the first one after a core reset the marker is not armed.
    """

    def __init__(self):
        self.phase = 0
        self.previous = None
        self.armed = False
        self.scan_frame = None
        self.scan_marker = None
        self.measured = 0
        self.seen = False
        self.pending = None

    def frame_begin(self, k, scan_start, zpd_start):
        if not scan_start:
            return
        self.pending = self.scan_marker
        self.phase = wrap_signed(zpd_start, 32)
        self.armed = True
        self.scan_frame = k
        self.scan_marker = None

    def take_pending(self):
        pending, self.pending = self.pending, None
        return pending

    def pair(self, i, q, reference_frame):
        """Apply one corrected pair; reference_frame is the latest frame whose beat 0 came earlier."""
        phi = cordic(i, q)
        if self.previous is None:
            self.previous = phi
            return
        step = wrap_signed(phi - self.previous, 16)
        self.previous = phi

        before = self.phase
        self.phase = wrap_signed(before + step, 32)
        if self.armed and (before < 0) != (self.phase < 0):
            self.armed = False
            offset = min(max(reference_frame - self.scan_frame, 0), 65535)
            self.scan_marker = offset
            self.measured = offset
            self.seen = True
