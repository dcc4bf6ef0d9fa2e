from collections import namedtuple

from . import registers as reg
from .ghost import ghost_solve, ghost_sums, ghost_update, solve_harmonic, unpack_template
from .lane import WindowStore, lane_interpolate, mu_div6, pair_location, wrap_signed
from .metrology import MetrologyFrontend, cordic, metrology_correct
from .timing import (SCAN_INDEX_MAX, channel_position, positions, scan_phase,
                     sine_table, timing_error)

__all__ = [
    "JscModel", "OutBeat", "FramePlan", "lane_interpolate", "mu_div6", "sine_table",
    "cordic", "metrology_correct", "ghost_solve", "ghost_sums", "solve_harmonic",
    "ghost_update", "timing_error", "channel_position", "positions", "pair_location",
]

BEATS_PER_FRAME = 12
CHANNELS = 48
LANES = 3
WINDOW_FRAMES = 63
BIN_COUNT = 256

OutBeat = namedtuple("OutBeat", "data frame_start scan_start")
FramePlan = namedtuple("FramePlan", "n tau12 zpd_frame scan_start")

NO_SCAN = FramePlan(None, 0, 0, False)


class JscModel:
    def __init__(self):
        self.templates = [0] * 256
        self.bins = [0] * 512
        self.windows = [WindowStore() for _ in range(LANES)]
        self.reset_core()

    def reset_core(self):
        """Core reset: every clk-domain register to its reset value, memories kept."""
        self.fit_enable = 0
        self.base_delay = 32
        self.phase_step = 0
        self.coef_step = 0x0100
        self.coef_limit = 0x7FFF
        self.loop_gain = 0
        self.ghost_shift = 0
        self.zpd_start = 0
        self.zpd_frame = 0
        self.i_offset = 0
        self.q_offset = 0
        self.i_gain = 0x4000
        self.q_gain = 0x4000
        self.shear = [0] * CHANNELS
        self.staged = [0] * 16
        self.active = [0] * 16
        self.counters = dict.fromkeys(reg.COUNTERS.values(), 0)

        # sample input
        self.in_sync = False
        self.frame = -1
        self.beats_in_frame = 0
        self.began_frame = False
        self.scan_start_frames = set()
        self.scan_frame = None
        self.scan_active = False
        self.plans = {}
        self.plan = NO_SCAN

        for window in self.windows:
            window.reset()
        self.metrology_frontend = MetrologyFrontend()
        self.ghost_dropping = True
        self.fit = None

    # counters

    def _count(self, name, amount=1):
        self.counters[name] = min(self.counters[name] + amount, reg.COUNTER_MAX)

    # sample stream

    def beat(self, data, frame_start, scan_start):
        """One accepted input beat; returns the output beats it produces (0 or 1).

        A dropped beat (out of sync, or the beat that breaks sync) has no other
        effect: its scan_start is ignored and no frame is counted for it.
        """
        self.began_frame = False
        if not self.in_sync:
            if not frame_start:
                return []
            self.in_sync = True
            self._begin_frame(bool(scan_start))
        elif frame_start:
            if self.beats_in_frame < BEATS_PER_FRAME:
                self._sync_error()
                return []
            self._begin_frame(bool(scan_start))
        elif self.beats_in_frame == BEATS_PER_FRAME:
            self._sync_error()
            return []

        index = self.beats_in_frame
        self.beats_in_frame += 1
        return [self._process(index, data)]

    def _sync_error(self):
        self._count("FRAME_ERRORS")
        self.in_sync = False

    def _begin_frame(self, scan_start):
        """Beat 0 accepted.

        Order at this edge: pending ZPD latch, U load and marker re-arm, then the
        coefficient and ZPD_FRAME switch, then the plan of frame k + 2. The plan
        fixes n, tau (active set and PHASE_STEP of this edge) and ZPD_FRAME.
        k counts the frames begun in sync and is not wrapped at 16 bits.
        """
        self.frame += 1
        self.beats_in_frame = 0
        self.began_frame = True
        k = self.frame
        if scan_start:
            self.scan_start_frames.add(k)
        self.scan_start_frames.discard(k - 64)
        self.metrology_frontend.frame_begin(k, scan_start, self.zpd_start)

        target = k + 2
        if target - self.base_delay in self.scan_start_frames:
            self._switch()
            self.scan_frame = target

        if self.scan_frame is None:
            plan = NO_SCAN
        else:
            n = min(target - self.scan_frame, SCAN_INDEX_MAX)
            tau12 = timing_error(self.active, scan_phase(n, self.phase_step))
            plan = FramePlan(n, tau12, self.zpd_frame, target == self.scan_frame)
        self.plans[target] = plan

        self.plan = self.plans.pop(k, NO_SCAN)
        if self.plan.scan_start:
            self.scan_active = True

    def _switch(self):
        """COEF_STEP and COEF_LIMIT are those standing at this beat 0.

        The staged value is clamped to plus or minus COEF_LIMIT first, and that target is the one that the active
        value moves toward by at most COEF_STEP, with no clamp after the step: no move exceeds the step, also when
        COEF_LIMIT has been lowered below an active value. STEP_CLAMPS counts a coefficient whose target is more
        than COEF_STEP away.
        """
        step = self.coef_step
        limit = self.coef_limit
        for index in range(16):
            target = min(max(self.staged[index], -limit), limit)
            difference = target - self.active[index]
            if abs(difference) > step:
                self._count("STEP_CLAMPS")
            self.active[index] += min(max(difference, -step), step)

        pending = self.metrology_frontend.take_pending()
        if pending is not None:
            self.zpd_frame = pending

    def _process(self, index, data):
        """BASE_DELAY and SHEAR are read at the beat's acceptance.

        A clamp counts for every slot taken, also while the output is forced to zero.
        """
        k = self.frame
        lane = index % LANES
        group = index // LANES
        window = self.windows[lane]
        plan = self.plan
        dn = None if plan.n is None else plan.n - plan.zpd_frame

        word = 0
        for slot in range(4):
            channel = 4 * index + slot
            local = 4 * group + slot
            sample = wrap_signed(data >> (16 * slot), 16)
            position = channel_position(k, self.base_delay, plan.tau12, self.shear[channel], dn)
            if position.clamped:
                self._count("CLAMP_COUNT")

            window.write(k, local, sample)
            if k < WINDOW_FRAMES:
                value = 0
            else:
                value = lane_interpolate(window.taps(position.m, local), position.mu, position.mu6)
            word |= (value & 0xFFFF) << (16 * slot)

        return OutBeat(word, index == 0, index == 0 and plan.scan_start)

    def frame_positions(self):
        """Positions of the 48 channels of the current input frame (no counting)."""
        plan = self.plan
        dn = None if plan.n is None else plan.n - plan.zpd_frame
        return positions(self.frame, self.base_delay, plan.tau12, self.shear, dn)

    # metrology

    def metrology(self, word, same_edge=False):
        """One metrology pair, after every beat passed so far.

        same_edge=True marks a pair taken at the edge of the last beat: a scan
        start at that edge is still loaded first, but when that beat was a
        beat 0, its frame does not count as earlier for the measured offset.
        An offset that would come out negative reads 0.
        """
        i = metrology_correct(wrap_signed(word, 16), self.i_offset, self.i_gain)
        q = metrology_correct(wrap_signed(word >> 16, 16), self.q_offset, self.q_gain)
        reference = self.frame - 1 if same_edge and self.began_frame else self.frame
        self.metrology_frontend.pair(i, q, reference)

    # ghost bins

    def ghost(self, bins, defer=False):
        """One set of (re, im) bins ending with ghost_in_last.

        An enabled fit starts at the last bin of a complete set (fit_start) and stages its result over its last
        16 edges (fit_end). Without defer the call stands for all of them, so nothing may happen in between that
        the fit reads: a register write of GHOST_SHIFT, LOOP_GAIN, COEF_STEP or COEF_LIMIT, a write to a staged
        coefficient, or a coefficient switch. With defer the fit is left running, and the caller passes fit_end()
        where the fit stages its set, with the writes and beats that the block takes before it passed first.
        """
        if not bins:
            raise ValueError("a ghost set holds at least its last bin")
        if self.fit is not None:
            raise RuntimeError("ghost bins while a fit runs: ghost_in_ready is low until it ends")
        if self.ghost_dropping:
            self.ghost_dropping = False
            return

        for i, (re, im) in enumerate(bins[:BIN_COUNT]):
            self.bins[2 * i] = re & 0xFFFFFFFF
            self.bins[2 * i + 1] = im & 0xFFFFFFFF
        if len(bins) != BIN_COUNT:
            self._count("GHOST_DISCARDS")
            return
        if self.fit_enable:
            self.fit_start()
            if not defer:
                self.fit_end()

    @property
    def fit_busy(self):
        return self.fit is not None

    def fit_start(self):
        """The core cycle that accepts the last bin of a complete set with CONTROL.FIT_ENABLE set.

        GHOST_SHIFT, LOOP_GAIN and COEF_STEP are read here, once. The bins and templates are read while the fit
        runs, but no bin arrives and every host access to the memories is held until it ends, so they are read
        here too.
        """
        stored = [(wrap_signed(self.bins[2 * i], 32), wrap_signed(self.bins[2 * i + 1], 32))
                  for i in range(BIN_COUNT)]
        templates = [unpack_template(word) for word in self.templates]
        solutions = ghost_solve(stored, templates, self.ghost_shift)
        self.fit = (solutions, self.loop_gain, self.coef_step)

    def fit_end(self, active=None):
        """The fit's 16 staging edges, coefficient i (register order a_1, b_1, a_2, ... b_8) at edge t_f + i.

        t_f is 8 (500 + 2 GHOST_SHIFT) + 8 edges after the edge that accepts the last bin. Coefficient i of a
        harmonic that is not skipped becomes clamp(active + correction, -COEF_LIMIT, +COEF_LIMIT) with its active
        value and COEF_LIMIT as they stand before its edge, and the corrections are formed with the gain and step
        read at the start. Skipped harmonics are not written. FIT_COUNT counts at the last edge. The call stages
        all 16 at once, which holds while COEF_LIMIT is not written during the 16 edges.

        A register write to staged coefficient k that lands at edge t_f + k or later stands and is passed after
        this call, and one that lands earlier is passed before it, since the fit replaces it.

        A coefficient switch whose beat 0 is accepted at edge t_a reads staged coefficient i after edge t_a + i
        and writes active coefficient i at edge t_a + i + 4, so it meets every coefficient alike. With
        t_a <= t_f - 5 its beat is passed before this call, and with t_a >= t_f after it. With
        t_f - 4 <= t_a <= t_f - 1 the switch reads the staged values from before the fit and the fit adds to the
        active values from before the switch. The beat is then passed first, and active gives the active set as
        it stood before that beat.
        """
        if self.fit is None:
            raise RuntimeError("no fit is running")
        base = self.active if active is None else list(active)
        if len(base) != 16:
            raise ValueError("an active set holds 16 coefficients")
        solutions, gain, step = self.fit
        self.fit = None
        self.staged[:], skips = ghost_update(solutions, base, self.staged, gain, step, self.coef_limit)
        self._count("FIT_SKIPS", skips)
        self._count("FIT_COUNT")

    # register port

    def status(self):
        """FIT_BUSY reads 1 from fit_start() to fit_end(), which stands for the last staging edge, so 0 after a
        fit that ghost() ran at once."""
        window_valid = self.frame >= WINDOW_FRAMES
        return (int(self.fit_busy) | (int(window_valid) << 1) | (int(self.scan_active) << 2)
                | (int(self.in_sync) << 3))

    def read(self, address):
        """Register or memory read; returns the 32-bit reg_rdata pattern."""
        address &= 0xFFFF
        if address in reg.COUNTERS:
            return self.counters[reg.COUNTERS[address]]
        if reg.COEF_BASE <= address < reg.COEF_BASE + 16:
            return self.staged[address - reg.COEF_BASE] & 0xFFFFFFFF
        if reg.ACTIVE_BASE <= address < reg.ACTIVE_BASE + 16:
            return self.active[address - reg.ACTIVE_BASE] & 0xFFFFFFFF
        if reg.SHEAR_BASE <= address < reg.SHEAR_BASE + CHANNELS:
            return self.shear[address - reg.SHEAR_BASE] & 0xFFFFFFFF
        if reg.TEMPLATE_BASE <= address < reg.TEMPLATE_BASE + 256:
            return self.templates[address - reg.TEMPLATE_BASE]
        if reg.BINS_BASE <= address < reg.BINS_BASE + 512:
            return self.bins[address - reg.BINS_BASE]

        frontend = self.metrology_frontend
        values = {
            reg.ID: reg.ID_VALUE,
            reg.CONTROL: self.fit_enable,
            reg.STATUS: self.status(),
            reg.BASE_DELAY: self.base_delay,
            reg.PHASE_STEP: self.phase_step,
            reg.COEF_STEP: self.coef_step,
            reg.COEF_LIMIT: self.coef_limit,
            reg.LOOP_GAIN: self.loop_gain,
            reg.GHOST_SHIFT: self.ghost_shift,
            reg.ZPD_START: self.zpd_start,
            reg.ZPD_FRAME: self.zpd_frame,
            reg.ZPD_MEASURED: frontend.measured | (int(frontend.seen) << 31),
            reg.I_OFFSET: self.i_offset,
            reg.Q_OFFSET: self.q_offset,
            reg.I_GAIN: self.i_gain,
            reg.Q_GAIN: self.q_gain,
            reg.PHASE: frontend.phase,
        }
        return values.get(address, 0) & 0xFFFFFFFF

    def write(self, address, value):
        """Register or memory write, effective at once.

        Bits outside a field are dropped before BASE_DELAY and LOOP_GAIN
        saturate. A write that meets a counter increment or the staging of its
        coefficient in the same edge is passed after that event, so the write wins.
        """
        address &= 0xFFFF
        value &= 0xFFFFFFFF
        low = value & 0xFFFF
        if address in reg.COUNTERS:
            self.counters[reg.COUNTERS[address]] = 0
        elif reg.COEF_BASE <= address < reg.COEF_BASE + 16:
            self.staged[address - reg.COEF_BASE] = wrap_signed(low, 16)
        elif reg.SHEAR_BASE <= address < reg.SHEAR_BASE + CHANNELS:
            self.shear[address - reg.SHEAR_BASE] = wrap_signed(low, 16)
        elif reg.TEMPLATE_BASE <= address < reg.TEMPLATE_BASE + 256:
            self.templates[address - reg.TEMPLATE_BASE] = value
        elif address == reg.CONTROL:
            self.fit_enable = value & 1
        elif address == reg.BASE_DELAY:
            self.base_delay = min(max(value & 0x3F, 2), 62)
        elif address == reg.PHASE_STEP:
            self.phase_step = value & 0xFFFFFF
        elif address == reg.COEF_STEP:
            self.coef_step = low
        elif address == reg.COEF_LIMIT:
            self.coef_limit = value & 0x7FFF
        elif address == reg.LOOP_GAIN:
            self.loop_gain = min(low, 0x4000)
        elif address == reg.GHOST_SHIFT:
            self.ghost_shift = value & 0x3F
        elif address == reg.ZPD_START:
            self.zpd_start = wrap_signed(value, 32)
        elif address == reg.ZPD_FRAME:
            self.zpd_frame = low
        elif address == reg.I_OFFSET:
            self.i_offset = wrap_signed(low, 16)
        elif address == reg.Q_OFFSET:
            self.q_offset = wrap_signed(low, 16)
        elif address == reg.I_GAIN:
            self.i_gain = low
        elif address == reg.Q_GAIN:
            self.q_gain = low
