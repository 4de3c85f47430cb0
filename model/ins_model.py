"""Bit-exact reference model of Coelacanth-INS.

The model runs a bench stimulus record by record: it frames the samples,
runs the canceller cycle by cycle, and passes each finished frame through the
window, the FFT, the impulse test, the statistics and the allocator. It
returns the bins in the order they leave the block, with a BREAK at each core
reset, and fills in the expected value of every register read. Records that
hold the sample port low for an unknown time are taken as long enough for the
canceller's updates in flight to settle.

A loop setting written between two sample records applies from the next
sample on, to each of its uses. The block reads MU for the accumulate in
the eighth cycle after a sample's own, and MU and TRIM_STEP for an estimate
change in the second (design specification, "Canceller"). So an MU write
that lands in the eight cycles from a valid sample's own, or an MU or
TRIM_STEP write that lands in the two cycles from the sample that makes a
change, gives bins that the model does not. The bench writes MU only while
no samples flow, and case trim_write issues its TRIM_STEP writes 320
samples after an estimate change is due.
"""

import math
import re
import sys
from pathlib import Path

import numpy as np

POINTS = 2048
FRAME_MASK = 0xFFFF
FLUSH_FRAMES = 3

# frequency estimate (design specification, "Frequency estimate")
SEGMENT = 512
ESTIMATE_DELAY = 64
FIRST_ESTIMATE = 2048 + ESTIMATE_DELAY
SECOND_ESTIMATE = 10240 + ESTIMATE_DELAY
TRACK_EVERY = 1024
CORDIC_STEPS = 18
ATAN_TABLE = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20) for i in range(CORDIC_STEPS)]
COEFF_SHIFT = 30
# slope weights of the phase differences, k (N - k) for k = 1 to N - 1,
# scaled by 2^30 / (512 * N (N^2 - 1) / 6) and rounded
SLOPE_20 = [round(k * (20 - k) * 2 ** COEFF_SHIFT / (SEGMENT * 1330)) for k in range(1, 20)]
SLOPE_16 = [round(k * (16 - k) * 2 ** COEFF_SHIFT / (SEGMENT * 680)) for k in range(1, 16)]

# stimulus record kinds
SAMPLE = 0
WRITE = 1
IDLE = 2
WAIT_IDLE = 3
CORE_RESET = 4
CHECK_READ = 5
BIST = 6
MARK = 7
WAIT_SWEEP = 8
END = 15

# expect record kinds
BIN = 0
BREAK = 1
RATE = 2

# register addresses
ID = 0x00
CTRL = 0x01
STATUS = 0x02
CP_LEN = 0x03
TAPER = 0x04
FFT_SCALE = 0x05
MU = 0x06
TRIM_STEP = 0x07
TRIM_INTERVAL = 0x08
LOCK_THR = 0x09
RETIRE_SYMS = 0x0A
GUARD = 0x0B
PERS_THR = 0x0C
PERS_LIMIT = 0x0D
HIT_THR = 0x0E
FLOOR_SHIFT = 0x0F
FLOOR_INIT_LO = 0x10
FLOOR_INIT_HI = 0x11
FLOOR_MIN_LO = 0x12
FLOOR_MIN_HI = 0x13
STAT_SHIFT = 0x14
ERASE_K2 = 0x15
WARMUP = 0x16
FRAME_ERRORS = 0x20
HIT_COUNT = 0x21
REFUSED_COUNT = 0x22
FFT_SAT = 0x23
TRACKER_ACTIVE = 0x24
FLOOR_LO = 0x25
FLOOR_HI = 0x26
TRACKER_BIN = 0x30

BLOCK_ID = 0x1C5A

# writable registers: (reset value, field mask)
WRITABLE = {
    CTRL: (0x0000, 0x0001),
    CP_LEN: (0, 0x03FF),
    TAPER: (0, 0x0003),
    FFT_SCALE: (0x07FF, 0x07FF),
    MU: (9, 0x000F),
    TRIM_STEP: (0, 0xFFFF),
    TRIM_INTERVAL: (8, 0x000F),
    LOCK_THR: (64, 0xFFFF),
    RETIRE_SYMS: (4, 0x000F),
    GUARD: (4, 0x00FF),
    PERS_THR: (160, 0x0FFF),
    PERS_LIMIT: (3, 0x00FF),
    HIT_THR: (48, 0x00FF),
    FLOOR_SHIFT: (4, 0x0007),
    FLOOR_INIT_LO: (0x0000, 0xFFFF),
    FLOOR_INIT_HI: (0x0010, 0xFFFF),
    FLOOR_MIN_LO: (0x0100, 0xFFFF),
    FLOOR_MIN_HI: (0x0000, 0xFFFF),
    STAT_SHIFT: (0x0044, 0x00FF),
    ERASE_K2: (36, 0x00FF),
    WARMUP: (8, 0x00FF),
}

TAPER_LENGTHS = (0, 8, 16, 32)

# settings that the units after the FFT read while a frame passes through
PIPELINE_SETTINGS = {GUARD, PERS_THR, PERS_LIMIT, HIT_THR, FLOOR_SHIFT, FLOOR_MIN_LO,
                     FLOOR_MIN_HI, STAT_SHIFT, ERASE_K2, WARMUP}


def read_trackers(package_path):
    text = Path(package_path).read_text()
    found = re.search(r"parameter\s+int\s+TRACKERS\s*=\s*(\d+)\s*;", text)
    if found is None:
        raise ValueError(f"no TRACKERS in {package_path}")
    return int(found.group(1))


# arithmetic

def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def sat16(value):
    return -32768 if value < -32768 else (32767 if value > 32767 else value)


def sat32(value):
    if value < -(1 << 31):
        return -(1 << 31)
    if value > (1 << 31) - 1:
        return (1 << 31) - 1
    return value


def rnd15(value):
    return (value + (1 << 14)) >> 15


def bitrev11(n):
    result = 0
    for _ in range(11):
        result = (result << 1) | (n & 1)
        n >>= 1
    return result


BITREV = np.array([bitrev11(n) for n in range(POINTS)], dtype=np.int64)

# NCO sine table and the cosine and sine at each 10-bit phase
SINE = [round_half_away(32767 * math.sin(math.pi * i / 512)) for i in range(257)]


def nco_sine(p):
    quadrant = p >> 8
    m = p & 255
    if quadrant == 0:
        return SINE[m]
    if quadrant == 1:
        return SINE[256 - m]
    if quadrant == 2:
        return -SINE[m]
    return -SINE[256 - m]


NCO_COS = [nco_sine((p + 256) & 1023) for p in range(1024)]
NCO_SIN = [nco_sine(p) for p in range(1024)]

# FFT twiddles W^m = Wc - j Ws
QUARTER = [round_half_away(32767 * math.cos(2 * math.pi * i / 2048)) for i in range(513)]


def twiddle(m):
    quadrant = (m >> 9) & 3
    r = m & 511
    if quadrant == 0:
        return QUARTER[r], QUARTER[512 - r]
    if quadrant == 1:
        return -QUARTER[512 - r], QUARTER[r]
    if quadrant == 2:
        return -QUARTER[r], -QUARTER[512 - r]
    return QUARTER[512 - r], -QUARTER[r]


TWIDDLE_COS = np.array([twiddle(m)[0] for m in range(POINTS)], dtype=np.int64)
TWIDDLE_SIN = np.array([twiddle(m)[1] for m in range(POINTS)], dtype=np.int64)


def taper_weights(length):
    rising = [round_half_away(32768 * (1 - math.cos(math.pi * (m + 0.5) / length)) / 2)
              for m in range(length)]
    falling = [32768 - w for w in rising]
    return falling, rising


TAPER_WEIGHTS = {length: taper_weights(length) for length in TAPER_LENGTHS if length}


# FFT

def _clamp(values):
    clamped = np.clip(values, -32768, 32767)
    return clamped, bool(np.any(clamped != values))


def _finish_stage(real, imag, halve):
    if halve:
        real = (real + 1) >> 1
        imag = (imag + 1) >> 1
    real, hit_real = _clamp(real)
    imag, hit_imag = _clamp(imag)
    return real, imag, hit_real or hit_imag


def fft(real, imag, scale):
    """Radix-2^2 FFT of one frame; returns the outputs in stream order and
    the clamp flag of each stage as an 11-bit mask."""
    real = np.asarray(real, dtype=np.int64).copy()
    imag = np.asarray(imag, dtype=np.int64).copy()
    clamped = 0

    for k in range(5):
        length = POINTS >> (2 * k)

        # BF2I, L/2 apart
        stage = 2 * k
        xr = real.reshape(-1, 2, length // 2)
        xi = imag.reshape(-1, 2, length // 2)
        sum_r = xr[:, 0] + xr[:, 1]
        sum_i = xi[:, 0] + xi[:, 1]
        diff_r = xr[:, 0] - xr[:, 1]
        diff_i = xi[:, 0] - xi[:, 1]
        real = np.stack([sum_r, diff_r], axis=1).reshape(-1)
        imag = np.stack([sum_i, diff_i], axis=1).reshape(-1)
        real, imag, hit = _finish_stage(real, imag, (scale >> stage) & 1)
        clamped |= hit << stage

        # BF2II, L/4 apart, last quarter times -j
        stage = 2 * k + 1
        xr = real.reshape(-1, 2, 2, length // 4).copy()
        xi = imag.reshape(-1, 2, 2, length // 4).copy()
        rotated_r = xi[:, 1, 1].copy()
        rotated_i = -xr[:, 1, 1]
        xr[:, 1, 1] = rotated_r
        xi[:, 1, 1] = rotated_i
        sum_r = xr[:, :, 0] + xr[:, :, 1]
        sum_i = xi[:, :, 0] + xi[:, :, 1]
        diff_r = xr[:, :, 0] - xr[:, :, 1]
        diff_i = xi[:, :, 0] - xi[:, :, 1]
        real = np.stack([sum_r, diff_r], axis=2).reshape(-1)
        imag = np.stack([sum_i, diff_i], axis=2).reshape(-1)
        real, imag, hit = _finish_stage(real, imag, (scale >> stage) & 1)

        # twiddle W^(n3 (k1 + 2 k2) 4^k)
        position = np.arange(POINTS) % length
        k1 = position // (length // 2)
        k2 = (position // (length // 4)) % 2
        n3 = position % (length // 4)
        exponent = (n3 * (k1 + 2 * k2) * (4 ** k)) % POINTS
        wc = TWIDDLE_COS[exponent]
        ws = TWIDDLE_SIN[exponent]
        product_r = (real * wc + imag * ws + (1 << 14)) >> 15
        product_i = (imag * wc - real * ws + (1 << 14)) >> 15
        real, hit_real = _clamp(product_r)
        imag, hit_imag = _clamp(product_i)
        clamped |= (hit or hit_real or hit_imag) << stage

    # stage 10, neighbours
    xr = real.reshape(-1, 2)
    xi = imag.reshape(-1, 2)
    real = np.stack([xr[:, 0] + xr[:, 1], xr[:, 0] - xr[:, 1]], axis=1).reshape(-1)
    imag = np.stack([xi[:, 0] + xi[:, 1], xi[:, 0] - xi[:, 1]], axis=1).reshape(-1)
    real, imag, hit = _finish_stage(real, imag, (scale >> 10) & 1)
    clamped |= hit << 10
    return real, imag, clamped


def fft_natural(real, imag, scale):
    """FFT with the outputs put back in bin order."""
    out_r, out_i, clamped = fft(real, imag, scale)
    natural_r = np.empty(POINTS, dtype=np.int64)
    natural_i = np.empty(POINTS, dtype=np.int64)
    natural_r[BITREV] = out_r
    natural_i[BITREV] = out_i
    return natural_r, natural_i, clamped


def apply_taper(window_r, window_i, prefix_r, prefix_i, length, taken):
    """Blend the last taper samples with the kept prefix samples; only the
    first `taken` window samples are real samples."""
    if length == 0:
        return
    falling, rising = TAPER_WEIGHTS[length]
    for m in range(length):
        j = POINTS - length + m
        if j >= taken:
            break
        window_r[j] = rnd15(falling[m] * int(window_r[j]) + rising[m] * prefix_r[m])
        window_i[j] = rnd15(falling[m] * int(window_i[j]) + rising[m] * prefix_i[m])


# canceller

class Tracker:
    __slots__ = ("active", "reserved", "bin", "phase", "freq", "acc_i", "acc_q",
                 "miss", "count", "last_i", "last_q", "pending_i", "pending_q",
                 "trims", "trim_count", "stage", "seg_i", "seg_q", "half_i", "half_q",
                 "first_angle", "first_change", "middle", "last_phase", "diffs", "offset")

    def __init__(self):
        self.active = False
        self.reserved = False
        self.bin = 0
        self.clear_loop()

    def clear_loop(self):
        self.phase = 0
        self.freq = 0
        self.acc_i = 0
        self.acc_q = 0
        self.miss = 0
        self.count = 0
        self.last_i = 0
        self.last_q = 0
        self.pending_i = [0] * 9
        self.pending_q = [0] * 9
        self.trims = []
        self.trim_count = 0
        # frequency estimate
        self.stage = 0
        self.seg_i = 0
        self.seg_q = 0
        self.half_i = 0
        self.half_q = 0
        self.first_angle = 0
        self.first_change = 0
        self.middle = 0
        self.last_phase = 0
        self.diffs = []
        self.offset = 0


def signed_bits(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def angle16(x, y):
    """Angle of (x, y) in units of 2^-16 turn, 0 to 65535, by the CORDIC of
    the design specification: a half turn for x < 0, then 18 vectoring steps
    with an angle kept in units of 2^-20 turn, rounded to 16 bits."""
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 19
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
    return ((z + 8) >> 4) & 0xFFFF


def slope_offset(diffs, weights):
    """Offset of the frequency word from the bin centre that the phase
    differences of the segments ask for, rounded half up."""
    total = sum(d * w for d, w in zip(diffs, weights))
    return (total + (1 << (COEFF_SHIFT - 1))) >> COEFF_SHIFT


class Canceller:
    def __init__(self, trackers):
        self.trackers = [Tracker() for _ in range(trackers)]
        self.cycle = 0
        self.mu = 9
        self.trim_step = 0
        self.trim_interval = 8
        # Design studies (model/depth_study.py) may set these: sample_hook
        # is called for each valid sample of each active tracker with the
        # tracker, e, c and A; trim_rule(tracker, cross), when set, takes the
        # place of the frequency estimate with a trim at every 2^TRIM_INTERVAL
        # valid samples from the rotation of A. The block has neither.
        self.sample_hook = None
        self.trim_rule = None

    def estimate_sample(self, tracker, t, e_i, e_q, c_i, c_q, amp_i, amp_q):
        """Frequency estimate of the design specification for one valid
        sample of an active tracker, before its count steps. Returns the
        change of f and the phase kick due at this sample, or None."""
        n = tracker.count
        position = n % SEGMENT
        turned_i = ((e_i * c_i + e_q * c_q) >> 15) + amp_i
        turned_q = ((e_q * c_i - e_i * c_q) >> 15) + amp_q
        if position == 0:
            tracker.seg_i = turned_i
            tracker.seg_q = turned_q
        else:
            tracker.seg_i += turned_i
            tracker.seg_q += turned_q
        start_word = (tracker.bin << 21) & 0xFFFFFFFF
        if position == SEGMENT // 2:
            tracker.middle = (tracker.phase - start_word * n) & 0xFFFFFFFF
        if position == SEGMENT - 1:
            segment = (n // SEGMENT) % 128
            phase = ((angle16(tracker.seg_i, tracker.seg_q) << 16) + tracker.middle) & 0xFFFFFFFF
            if segment > 0 or tracker.stage > 0:
                tracker.diffs = (tracker.diffs + [signed_bits(phase - tracker.last_phase, 32)])[-19:]
            tracker.last_phase = phase
            if tracker.stage == 0 and segment < 4:
                if segment in (0, 2):
                    tracker.half_i = tracker.seg_i
                    tracker.half_q = tracker.seg_q
                else:
                    tracker.half_i += tracker.seg_i
                    tracker.half_q += tracker.seg_q
                    angle = angle16(tracker.half_i, tracker.half_q)
                    if segment == 1:
                        tracker.first_angle = angle
                    else:
                        tracker.first_change = signed_bits(angle - tracker.first_angle, 16) * 64
            if tracker.stage == 1 and segment == 19:
                tracker.offset = slope_offset(tracker.diffs, SLOPE_20)
            if tracker.stage == 2 and segment % 2 == 1:
                tracker.offset = slope_offset(tracker.diffs[-15:], SLOPE_16)
        count = (n + 1) & 0xFFFF
        change = None
        if tracker.stage == 0 and count == FIRST_ESTIMATE:
            tracker.stage = 1
            change = (tracker.first_change, 0)
        elif tracker.stage == 1 and count == SECOND_ESTIMATE:
            tracker.stage = 2
            target = signed_bits(start_word + tracker.offset - tracker.freq, 32)
            change = (target, target << (self.mu + 1))
        elif tracker.stage == 2 and count % TRACK_EVERY == ESTIMATE_DELAY:
            target = signed_bits(start_word + tracker.offset - tracker.freq, 32) >> 1
            change = (target, target << (self.mu + 1))
        if change is None or self.trim_step == 0:
            return None
        return change

    def release_all(self):
        for tracker in self.trackers:
            tracker.active = False
            tracker.reserved = False
            tracker.bin = 0
            tracker.clear_loop()

    def any_active(self):
        return any(tracker.active for tracker in self.trackers)

    def step(self, valid, x_i, x_q):
        """One cycle; returns the residual."""
        t = self.cycle
        self.cycle = t + 1
        slot_now = t % 9
        slot_next = (t + 1) % 9
        mu = self.mu
        sum_i = 0
        sum_q = 0
        live = [tracker for tracker in self.trackers if tracker.active]

        # rebuild
        rebuilt = []
        for tracker in live:
            kick = 0
            trims = tracker.trims
            while trims and trims[0][0] <= t:
                _, step, phase_step = trims.pop(0)
                tracker.freq = (tracker.freq + step) & 0xFFFFFFFF
                kick += phase_step
            p = tracker.phase >> 22
            c_i = NCO_COS[p]
            c_q = NCO_SIN[p]
            amp_i = tracker.acc_i >> 16
            amp_q = tracker.acc_q >> 16
            sum_i += (amp_i * c_i - amp_q * c_q + 16384) >> 15
            sum_q += (amp_i * c_q + amp_q * c_i + 16384) >> 15
            rebuilt.append((c_i, c_q, amp_i, amp_q, kick))

        # subtract
        e_i = sat16(x_i - sum_i)
        e_q = sat16(x_q - sum_q)

        # error product, delayed accumulate, trim and NCO
        for tracker, (c_i, c_q, amp_i, amp_q, kick) in zip(live, rebuilt):
            if valid:
                if self.sample_hook is not None:
                    self.sample_hook(tracker, e_i, e_q, c_i, c_q, amp_i, amp_q)
                tracker.pending_i[slot_now] = (e_i * c_i + e_q * c_q) >> mu
                tracker.pending_q[slot_now] = (e_q * c_i - e_i * c_q) >> mu
                if self.trim_rule is None:
                    change = self.estimate_sample(tracker, t, e_i, e_q, c_i, c_q, amp_i, amp_q)
                    if change is not None:
                        tracker.trims.append((t + 4,) + change)
                tracker.count = (tracker.count + 1) & 0xFFFF
                if self.trim_rule is not None and tracker.count % (1 << self.trim_interval) == 0:
                    cross = tracker.last_i * amp_q - tracker.last_q * amp_i
                    tracker.last_i = amp_i
                    tracker.last_q = amp_q
                    step, phase_step = self.trim_rule(tracker, cross)
                    tracker.trim_count = min(tracker.trim_count + 1, 0xFFFF)
                    if step or phase_step:
                        tracker.trims.append((t + 4, step, phase_step))
                tracker.phase = (tracker.phase + tracker.freq) & 0xFFFFFFFF
            else:
                tracker.pending_i[slot_now] = 0
                tracker.pending_q[slot_now] = 0
            tracker.phase = (tracker.phase + kick) & 0xFFFFFFFF
            tracker.acc_i = sat32(tracker.acc_i + tracker.pending_i[slot_next])
            tracker.acc_q = sat32(tracker.acc_q + tracker.pending_q[slot_next])
        return e_i, e_q

    def settle(self):
        """Idle cycles until every update in flight has landed."""
        if self.any_active():
            for _ in range(9):
                self.step(False, 0, 0)

    def idle(self, cycles):
        stepped = min(cycles, 9) if self.any_active() else 0
        for _ in range(stepped):
            self.step(False, 0, 0)
        self.cycle += cycles - stepped

    def amplitude_level(self, tracker):
        return abs(tracker.acc_i >> 16) + abs(tracker.acc_q >> 16)


# frames

class Frame:
    def __init__(self, number, cp, taper, scale, epoch):
        self.number = number
        self.cp = cp
        self.taper = taper
        self.scale = scale
        self.epoch = epoch
        self.position = 0
        self.window_r = np.zeros(POINTS, dtype=np.int64)
        self.window_i = np.zeros(POINTS, dtype=np.int64)
        self.prefix_r = [0] * taper
        self.prefix_i = [0] * taper
        self.taken = 0
        self.erased = False
        self.ingress = frozenset()


class Model:
    def __init__(self, trackers):
        self.tracker_count = trackers
        self.canceller = Canceller(trackers)
        self.expect = []
        self.frames = []
        self.epoch = 0
        self.cycle_log = None
        self.core_reset()

    # reset and clear

    def core_reset(self):
        self.regs = {address: value for address, (value, _) in WRITABLE.items()}
        self.frame_errors = 0
        self.hit_count = 0
        self.refused_count = 0
        self.fft_sat = 0
        self.floor = 0
        self.bist_done = False
        self.enabled = False
        self.state = "off"
        self.fill_left = 0
        self.frame = None
        self.frame_counter = 0
        self.in_flight = False
        self.canceller.release_all()
        self._apply_loop_settings()
        self.clear()

    def clear(self):
        """Clear sweep after a core reset or a memory test."""
        self.canceller.release_all()
        self.pending_grants = []
        self.mean = np.zeros(POINTS, dtype=np.int64)
        self.variance = np.zeros(POINTS, dtype=np.int64)
        self.peak = np.zeros(POINTS, dtype=np.int64)
        self.persistence = np.zeros(POINTS, dtype=np.int64)
        self.updates = 0

    def _apply_loop_settings(self):
        self.canceller.mu = self.regs[MU]
        self.canceller.trim_step = self.regs[TRIM_STEP]
        self.canceller.trim_interval = self.regs[TRIM_INTERVAL]

    # registers

    def write(self, address, data):
        if address not in WRITABLE:
            return
        if address in PIPELINE_SETTINGS and self.in_flight:
            raise ValueError(f"write of {address:#x} while frames are in flight has no fixed frame")
        old_enable = self.regs[CTRL] & 1
        self.regs[address] = data & WRITABLE[address][1]
        self._apply_loop_settings()
        new_enable = self.regs[CTRL] & 1
        if old_enable and not new_enable:
            self._disable()
        elif new_enable and not old_enable:
            self._enable()

    def read(self, address):
        if address == ID:
            return BLOCK_ID
        if address in WRITABLE:
            return self.regs[address]
        if address == STATUS:
            accepting = int(self.enabled and self.fill_left == 0)
            return accepting | (int(not self.enabled) << 1) | (int(self.bist_done) << 4)
        if address == FRAME_ERRORS:
            return self.frame_errors
        if address == TRACKER_ACTIVE:
            return sum(1 << k for k, tracker in enumerate(self.canceller.trackers) if tracker.active)
        if TRACKER_BIN <= address < TRACKER_BIN + self.tracker_count:
            tracker = self.canceller.trackers[address - TRACKER_BIN]
            if tracker.reserved:
                raise ValueError("tracker bin read while a grant is pending")
            return tracker.bin
        pipeline = {HIT_COUNT: self.hit_count,
                    REFUSED_COUNT: self.refused_count,
                    FFT_SAT: self.fft_sat,
                    FLOOR_LO: (self.floor >> 12) & 0xFFFF,
                    FLOOR_HI: (self.floor >> 28) & 0xFFFF}
        if address in pipeline:
            if self.enabled:
                raise ValueError("pipeline register read during traffic")
            return pipeline[address]
        return 0

    # control

    def _enable(self):
        self.enabled = True
        self.state = "wait"
        self.fill_left = 0
        floor_init = (self.regs[FLOOR_INIT_HI] << 16) | self.regs[FLOOR_INIT_LO]
        self.floor = floor_init << 12

    def _disable(self):
        self.enabled = False
        if self.state == "frame":
            self._close_frame(erased=True)
        self.state = "off"
        self.fill_left = 0
        self.canceller.settle()
        # grants of every frame still pending are made during the flush
        for number, requests in self.pending_grants:
            self._grant(requests)
        self.pending_grants = []

    # input stage and canceller, one cycle

    def sample(self, valid, sym_start, x_i, x_q):
        taken = False
        start = False
        if self.enabled:
            if self.fill_left > 0:
                self.fill_left -= 1
                taken = bool(valid)
            elif self.state == "wait":
                start = bool(valid and sym_start)
            elif self.state == "free":
                taken = bool(valid)
                start = bool(valid and sym_start)
            elif self.state == "frame":
                taken = bool(valid)
                if valid and sym_start:
                    self.frame_errors = min(self.frame_errors + 1, 0xFFFF)
                    missing = POINTS - max(0, self.frame.position - self.frame.cp)
                    self._close_frame(erased=True)
                    self.state = "free"
                    self.fill_left = missing - 1
        if start:
            taken = True
            self._open_frame()

        e_i, e_q = self.canceller.step(taken, x_i, x_q)
        if self.cycle_log is not None:
            self.cycle_log.append((taken, x_i, x_q, e_i, e_q))

        if taken and self.state == "frame":
            frame = self.frame
            k = frame.position
            frame.position = k + 1
            if k < frame.cp:
                m = k - (frame.cp - frame.taper)
                if m >= 0:
                    frame.prefix_r[m] = e_i
                    frame.prefix_i[m] = e_q
            else:
                j = k - frame.cp
                frame.window_r[j] = e_i
                frame.window_i[j] = e_q
                frame.taken = j + 1
                if j == POINTS - 1:
                    self._close_frame(erased=False)
                    self.state = "free"

    def idle(self, cycles):
        if self.fill_left:
            self.fill_left = max(0, self.fill_left - cycles)
        self.canceller.idle(cycles)

    def settle(self):
        if self.fill_left:
            raise ValueError("ring access or wait during a framing fill")
        self.canceller.settle()

    # frame start: trackers, flags and grants

    def _open_frame(self):
        number = self.frame_counter
        self.frame_counter = (self.frame_counter + 1) & FRAME_MASK
        cp = min(self.regs[CP_LEN], 640)
        taper = TAPER_LENGTHS[self.regs[TAPER]]
        if taper > cp:
            taper = 0
        self.frame = Frame(number, cp, taper, self.regs[FFT_SCALE], self.epoch)
        self.state = "frame"
        self.in_flight = True

        lock = self.regs[LOCK_THR]
        retire = self.regs[RETIRE_SYMS]
        for tracker in self.canceller.trackers:
            if tracker.active:
                if self.canceller.amplitude_level(tracker) < lock:
                    tracker.miss = min(tracker.miss + 1, 15)
                else:
                    tracker.miss = 0
                if retire and tracker.miss >= retire:
                    tracker.active = False
        for tracker in self.canceller.trackers:
            if tracker.reserved:
                tracker.clear_loop()
                tracker.reserved = False
                tracker.active = True
                tracker.freq = (tracker.bin << 21) & 0xFFFFFFFF
        self.frame.ingress = frozenset(t.bin for t in self.canceller.trackers if t.active)

        due = [entry for entry in self.pending_grants
               if 3 <= ((number - entry[0]) & FRAME_MASK) < 0x8000]
        self.pending_grants = [entry for entry in self.pending_grants if entry not in due]
        for _, requests in due:
            self._grant(requests)

    def _grant(self, requests):
        guard = self.regs[GUARD]
        trackers = self.canceller.trackers
        for bin_index, _ in requests:
            taken_bins = [t.bin for t in trackers if t.active or t.reserved]
            near = False
            for other in taken_bins:
                distance = abs(bin_index - other)
                if min(distance, POINTS - distance) <= guard:
                    near = True
                    break
            if near:
                continue
            free = [t for t in trackers if not (t.active or t.reserved)]
            if not free:
                self.refused_count = min(self.refused_count + 1, 0xFFFF)
                continue
            free[0].reserved = True
            free[0].bin = bin_index

    # frame end: window, FFT, impulse, statistics, requests

    def _close_frame(self, erased):
        frame = self.frame
        self.frame = None
        frame.erased = erased
        apply_taper(frame.window_r, frame.window_i, frame.prefix_r, frame.prefix_i,
                    frame.taper, frame.taken)
        if frame.taken < POINTS:
            frame.window_r[frame.taken:] = 0
            frame.window_i[frame.taken:] = 0
        out_r, out_i, clamped = fft_natural(frame.window_r, frame.window_i, frame.scale)
        self.fft_sat |= clamped
        power = out_r * out_r + out_i * out_i

        hit = False
        if not erased:
            energy = int(power.sum())
            threshold = (self.regs[HIT_THR] * self.floor) >> 4
            hit = energy << 12 > threshold
            clipped = min(energy << 12, threshold)
            floor_min = ((self.regs[FLOOR_MIN_HI] << 16) | self.regs[FLOOR_MIN_LO]) << 12
            self.floor = max(self.floor + ((clipped - self.floor) >> self.regs[FLOOR_SHIFT]),
                             floor_min)
            if hit:
                self.hit_count = min(self.hit_count + 1, 0xFFFF)
        bin_floor = (self.floor >> 12) >> 11

        requests = []
        if erased or hit:
            erasure = np.ones(POINTS, dtype=np.int64)
        else:
            erasure, requests = self._statistics(power, bin_floor)
        self.pending_grants.append((frame.number, requests))

        frame.out_r = out_r
        frame.out_i = out_i
        frame.erasure = erasure
        frame.hit = hit
        frame.floor = self.floor
        self.frames.append(frame)
        ingress = np.zeros(POINTS, dtype=np.int64)
        for bin_index in frame.ingress:
            ingress[bin_index] = 1

        # A flagged bin leaves erased as well. Only the port sees this, so
        # frame.erasure keeps the erasure test's own result.
        words = (((erasure | ingress) << 45) | (ingress << 44)
                 | (np.arange(POINTS, dtype=np.int64) << 32)
                 | ((out_r & 0xFFFF) << 16) | (out_i & 0xFFFF))
        self.expect.append(("frame", frame.epoch, frame.number, words))

    def _statistics(self, power, bin_floor):
        mean_shift = self.regs[STAT_SHIFT] & 15
        var_shift = self.regs[STAT_SHIFT] >> 4
        warm = self.updates >= self.regs[WARMUP]
        d = power - self.mean
        d2 = np.minimum((d * d) >> 16, (1 << 32) - 1)
        if warm:
            deviation = (4 * d2 > self.regs[ERASE_K2] * self.variance).astype(np.int64)
        else:
            deviation = np.zeros(POINTS, dtype=np.int64)
        self.mean = self.mean + (d >> mean_shift)
        self.variance = self.variance + ((d2 - self.variance) >> var_shift)
        self.peak = np.maximum(np.minimum(power >> 7, (1 << 24) - 1), self.peak - (self.peak >> 8))
        above = 16 * power > self.regs[PERS_THR] * bin_floor
        self.persistence = np.where(above, np.minimum(self.persistence + 1, 255), 0)
        self.updates = min(self.updates + 1, 255)

        left = np.concatenate(([0], power[:-1]))
        right = np.concatenate((power[1:], [0]))
        asking = (self.persistence >= self.regs[PERS_LIMIT]) & (power >= left) & (power >= right)
        bins = np.nonzero(asking)[0]
        order = sorted(((int(power[b]), int(b)) for b in bins), key=lambda item: (-item[0], item[1]))
        requests = [(b, p) for p, b in order[:16]]
        return deviation, requests

    # records

    def run(self, records):
        """Run a list of (kind, fields) records; returns (stim words, expect words)."""
        stim_words = []
        for kind, fields in records:
            if kind == SAMPLE:
                valid, sym_start, x_i, x_q = fields
                self.sample(valid, sym_start, x_i, x_q)
            elif kind == IDLE:
                self.idle(fields)
            elif kind == WRITE:
                address, data = fields
                self.settle()
                self.write(address, data)
            elif kind == CHECK_READ:
                address, expected = fields
                self.settle()
                value = self.read(address)
                if expected is not None and expected != value:
                    raise ValueError(f"read of {address:#x}: model {value:#x}, given {expected:#x}")
                fields = (address, value)
            elif kind == WAIT_IDLE:
                if self.enabled:
                    raise ValueError("WAIT_IDLE while enabled never ends")
                self.settle()
                self.in_flight = False
            elif kind == WAIT_SWEEP:
                self.settle()
            elif kind == CORE_RESET:
                self.core_reset()
                self.epoch += 1
                self.expect.append(("break",))
            elif kind == BIST:
                if self.enabled:
                    raise ValueError("BIST start while enabled is refused")
                self.settle()
                self.bist_done = True
                self.clear()
            elif kind == MARK:
                pass
            elif kind == END:
                pass
            else:
                raise ValueError(f"unknown record kind {kind}")
            stim_words.append(encode_stim(kind, fields))
        return stim_words

    def expect_words(self, rate_frames=()):
        words = []
        for entry in self.expect:
            if entry[0] == "break":
                words.append(BREAK << 60)
                continue
            _, epoch, number, bins = entry
            if (epoch, number) in rate_frames:
                words.append(RATE << 60)
            words.extend(int(word) for word in bins)
        words.append(END << 60)
        return words


# record encoding

def encode_stim(kind, fields):
    if kind == SAMPLE:
        valid, sym_start, x_i, x_q = fields
        return ((int(valid) << 33) | (int(sym_start) << 32)
                | ((x_i & 0xFFFF) << 16) | (x_q & 0xFFFF))
    if kind in (WRITE, CHECK_READ):
        address, data = fields
        return (kind << 60) | (address << 16) | (data & 0xFFFF)
    if kind in (IDLE, CORE_RESET, MARK):
        return (kind << 60) | (fields & 0xFFFFFFFF)
    return kind << 60


def decode_stim(word):
    kind = word >> 60
    if kind == SAMPLE:
        def signed(value):
            return value - 0x10000 if value & 0x8000 else value
        return kind, ((word >> 33) & 1, (word >> 32) & 1,
                      signed((word >> 16) & 0xFFFF), signed(word & 0xFFFF))
    if kind in (WRITE, CHECK_READ):
        return kind, ((word >> 16) & 0xFF, word & 0xFFFF)
    if kind in (IDLE, CORE_RESET, MARK):
        return kind, word & 0xFFFFFFFF
    return kind, None


def write_hex(path, words):
    Path(path).write_text("".join(f"{word:016x}\n" for word in words))


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def main(argv):
    if len(argv) != 4:
        print("usage: ins_model.py ins_pkg.sv stim.hex expect.hex", file=sys.stderr)
        return 2
    model = Model(read_trackers(argv[1]))
    model.run([decode_stim(word) for word in read_hex(argv[2])])
    write_hex(argv[3], model.expect_words())
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
