"""Writes the model-driven bench vectors under tests/cases/."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ins_model as m  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "ins_pkg.sv"
CASES = ROOT / "tests" / "cases"

# 102.4 Msps on a 130 MHz clock
FULL_RATE = 1024 / 1300

# loaded bins of the channel, with exclusion bands at both edges
LOADED = np.arange(74, 1974)

# data level of one bin at the FFT output (energy units are those of the
# FFT output with every stage halving)
BIN_LEVEL = 44.0


class Source:
    """OFDM-like upstream channel with narrowband carriers, noise and bursts."""

    def __init__(self, seed, order=4, noise=30.0):
        self.rng = np.random.default_rng(seed)
        self.order = order
        self.noise = noise
        self.carriers = []
        self.index = 0

    def add_carrier(self, position, amplitude):
        self.carriers.append({"bin": position, "amplitude": amplitude,
                              "phase": self.rng.uniform(0, 2 * np.pi), "on": True})
        return self.carriers[-1]

    def points(self, count):
        if self.order == 4:
            values = (self.rng.choice([-1.0, 1.0], count)
                      + 1j * self.rng.choice([-1.0, 1.0], count)) / np.sqrt(2)
        else:
            levels = np.array([-3.0, -1.0, 1.0, 3.0]) / np.sqrt(10)
            values = self.rng.choice(levels, count) + 1j * self.rng.choice(levels, count)
        return values * BIN_LEVEL

    def symbol(self, cp, bins=LOADED, burst=None):
        spectrum = np.zeros(m.POINTS, dtype=complex)
        spectrum[bins] = self.points(len(bins))
        body = np.fft.ifft(spectrum) * m.POINTS
        samples = np.concatenate([body[m.POINTS - cp:], body])
        n = self.index + np.arange(len(samples))
        for carrier in self.carriers:
            if carrier["on"]:
                samples = samples + carrier["amplitude"] * np.exp(
                    2j * np.pi * carrier["bin"] * n / m.POINTS + 1j * carrier["phase"])
        samples = samples + (self.rng.normal(0, self.noise / np.sqrt(2), len(samples))
                             + 1j * self.rng.normal(0, self.noise / np.sqrt(2), len(samples)))
        if burst is not None:
            offset, length, amplitude = burst
            samples[offset:offset + length] += (
                self.rng.normal(0, amplitude / np.sqrt(2), length)
                + 1j * self.rng.normal(0, amplitude / np.sqrt(2), length))
        self.index += len(samples)
        real = np.clip(np.round(samples.real), -32768, 32767).astype(int)
        imag = np.clip(np.round(samples.imag), -32768, 32767).astype(int)
        return list(zip(real.tolist(), imag.tolist()))

    def energy(self, bins=LOADED):
        """Expected symbol energy, in the units of FLOOR_INIT."""
        carriers = sum(c["amplitude"] ** 2 for c in self.carriers if c["on"])
        return int(len(bins) * BIN_LEVEL ** 2 + carriers + self.noise ** 2)


class Stim:
    def __init__(self):
        self.records = []
        self.phase = 0.0
        self.rate_frames = set()

    def send(self, samples, rate=FULL_RATE, start=True, starts=(0,)):
        for k, (real, imag) in enumerate(samples):
            self.phase += rate
            while self.phase < 1.0:
                self.records.append((m.SAMPLE, (0, 0, 0, 0)))
                self.phase += rate
            self.phase -= 1.0
            symbol_start = int(start and k in starts)
            self.records.append((m.SAMPLE, (1, symbol_start, real, imag)))

    def write(self, address, value):
        self.records.append((m.WRITE, (address, value & 0xFFFF)))

    def check(self, address):
        self.records.append((m.CHECK_READ, (address, None)))

    def idle(self, cycles):
        self.records.append((m.IDLE, cycles))

    def mark(self, marker):
        self.records.append((m.MARK, marker))

    def simple(self, kind):
        self.records.append((kind, None))

    def core_reset(self, cycles):
        self.records.append((m.CORE_RESET, cycles))

    def start(self, settings):
        self.simple(m.WAIT_SWEEP)
        for address, value in settings:
            self.write(address, value)
        self.write(m.CTRL, 1)

    def stop(self, checks=()):
        self.write(m.CTRL, 0)
        self.simple(m.WAIT_IDLE)
        for address in checks:
            self.check(address)

    def cycles(self):
        return sum(1 if kind == m.SAMPLE else (fields if kind == m.IDLE else 0)
                   for kind, fields in self.records)


COUNTERS = (m.FRAME_ERRORS, m.HIT_COUNT, m.REFUSED_COUNT, m.FFT_SAT, m.TRACKER_ACTIVE,
            m.FLOOR_LO, m.FLOOR_HI)


def floor_init(energy):
    return [(m.FLOOR_INIT_LO, energy & 0xFFFF), (m.FLOOR_INIT_HI, energy >> 16)]


def floor_min(energy):
    return [(m.FLOOR_MIN_LO, energy & 0xFFFF), (m.FLOOR_MIN_HI, energy >> 16)]


def spread_bins(count, low=150, high=1850):
    return [int(low + k * (high - low) / max(count - 1, 1)) for k in range(count)]


# runs

def workload(trackers):
    """Peak workload: every tracker locked on its carrier, a burst in every
    symbol between the two marks, then frames at one sample a cycle."""
    source = Source(101, order=16)
    for position in spread_bins(trackers):
        source.add_carrier(position, 800.0)
    stim = Stim()
    stim.start([(m.CP_LEN, 256), (m.TAPER, 2), (m.PERS_LIMIT, 1)]
               + floor_init(source.energy()))

    for _ in range(6):
        stim.send(source.symbol(256))
    stim.mark(1)
    for frame in range(3):
        symbol = source.symbol(256, burst=(700 + 300 * frame, 512, 11000.0))
        if frame < 2:
            stim.send(symbol)
        else:
            stim.send(symbol[:1500])
            stim.write(m.CP_LEN, 0)
            stim.send(symbol[1500:], start=False)
    stim.mark(2)
    for _ in range(4):
        stim.send(source.symbol(0), rate=1.0)
    stim.rate_frames.add((0, 9))
    stim.stop(COUNTERS)
    stim.simple(m.END)
    return stim


def typical(trackers):
    """Typical workload: a full-rate stream with the trackers locked on two
    carriers and no bursts, four frames between the two marks."""
    source = Source(909, order=16)
    for position in spread_bins(min(trackers, 2), low=420, high=1380):
        source.add_carrier(position, 800.0)
    stim = Stim()
    stim.start([(m.CP_LEN, 256), (m.TAPER, 2), (m.PERS_LIMIT, 1)]
               + floor_init(source.energy()))

    for _ in range(6):
        stim.send(source.symbol(256))
    stim.mark(1)
    for _ in range(4):
        stim.send(source.symbol(256))
    stim.mark(2)
    stim.stop(COUNTERS)
    stim.simple(m.END)
    return stim


def acquire(trackers):
    """Allocation: one tracker for a carrier between two bins, a refused
    carrier that takes a freed tracker, and flag changes at bins 0 and 2047
    in back-to-back frames with no prefix. Then a longer trim interval and a
    residual that clamps."""
    source = Source(202)
    source.add_carrier(300.5, 1400.0)
    top = source.add_carrier(2047, 1000.0)
    others = [source.add_carrier(position, 1000.0)
              for position in [700, 900, 1100, 1500, 1700, 1800][:trackers - 2]]
    source.add_carrier(1300, 400.0)
    source.add_carrier(0, 500.0)
    stopping = [top] + others[-1:]
    stim = Stim()
    stim.start([(m.PERS_LIMIT, 1), (m.RETIRE_SYMS, 1), (m.LOCK_THR, 300), (m.TRIM_STEP, 1024),
                (m.TRIM_INTERVAL, 3)]
               + floor_init(source.energy()))
    for frame in range(13):
        if frame == 7:
            for carrier in stopping:
                carrier["on"] = False
        stim.send(source.symbol(0), rate=1.0)

    # trims every 256 samples, so the high bits of the sample count matter
    stim.write(m.TRIM_INTERVAL, 8)
    for _ in range(2):
        stim.send(source.symbol(0), rate=1.0)

    # full-scale negative I while the trackers rebuild their carriers, so
    # the residual clamps at -32768
    symbol = source.symbol(0)
    stim.send([(-32768, imag) for _, imag in symbol], rate=1.0)
    stim.send(source.symbol(0), rate=1.0)
    stim.stop(COUNTERS)
    stim.simple(m.END)
    return stim


def offcentre(trackers):
    """Carrier 25 kHz off a bin centre at 79% valid, with a 192-sample
    prefix, MU 10 and the frequency estimate on (TRIM_STEP 1024,
    TRIM_INTERVAL 2). The model's self-test and make depth-study measure
    the depth of such cases; this one holds the block to the model's bins
    through the estimate's first, second and tracking changes. Its 36
    symbols take the tracker's count past its wrap at 2^16 and through two
    tracking changes after it.
    """
    source = Source(303)
    source.add_carrier(600.5, 1400.0)
    stim = Stim()
    stim.start([(m.CP_LEN, 192), (m.TAPER, 2), (m.MU, 10), (m.TRIM_STEP, 1024),
                (m.TRIM_INTERVAL, 2), (m.PERS_LIMIT, 1)]
               + floor_init(source.energy()))
    for _ in range(36):
        stim.send(source.symbol(192))
    stim.stop(COUNTERS)
    stim.simple(m.END)
    return stim


def depth(trackers):
    """The depth case of the design specification: a carrier at bin 600.5
    with 1000 times the power that the data puts in one bin, QPSK data on
    every bin at 3000 rms per part, no prefix, 1024 samples in 1300 cycles,
    MU 10, TRIM_STEP 1024, TRIM_INTERVAL 2 and PERS_LIMIT 1. The allocator
    starts the tracker in the fifth frame. Data set 400 is the model
    self-test's depth case of that seed (27.2 dB; release 2.2's trim left it
    at 24.8 dB); this case holds the block to the model's bins on it.
    """
    rng = np.random.default_rng(400)
    symbols = []
    for _ in range(14):
        points = (rng.choice([-1.0, 1.0], m.POINTS) + 1j * rng.choice([-1.0, 1.0], m.POINTS)) / np.sqrt(2)
        symbols.append(np.fft.ifft(points) * np.sqrt(m.POINTS) * 3000 * np.sqrt(2))
    data = np.concatenate(symbols)
    n = np.arange(len(data))
    carrier = 2965 * np.exp(2j * np.pi * 600.5 * n / m.POINTS + 1j * rng.uniform(0, 2 * np.pi))
    samples = data + carrier
    real = np.clip(np.round(samples.real), -32768, 32767).astype(int)
    imag = np.clip(np.round(samples.imag), -32768, 32767).astype(int)
    energy = int(np.mean(real * real + imag * imag))
    pairs = list(zip(real.tolist(), imag.tolist()))
    stim = Stim()
    stim.start([(m.MU, 10), (m.TRIM_STEP, 1024), (m.TRIM_INTERVAL, 2), (m.PERS_LIMIT, 1)]
               + floor_init(energy))
    for frame in range(14):
        stim.send(pairs[frame * m.POINTS:(frame + 1) * m.POINTS])
    stim.stop(COUNTERS)
    stim.simple(m.END)
    return stim


def floor(trackers):
    """Floor from a far-off start, a 25% to 100% load step, then silence and
    full load again."""
    source = Source(404, noise=20.0)
    quarter = LOADED[(LOADED // 16) % 4 == 0]
    full_energy = source.energy()
    stim = Stim()
    stim.start([(m.FLOOR_SHIFT, 1), (m.PERS_LIMIT, 255)]
               + floor_init(source.energy(quarter) // 20) + floor_min(full_energy // 32))
    for _ in range(5):
        stim.send(source.symbol(0, bins=quarter), rate=1.0)
    for _ in range(3):
        stim.send(source.symbol(0), rate=1.0)
    for _ in range(5):
        stim.send(source.symbol(0, bins=LOADED[:0]), rate=1.0)
    for _ in range(6):
        stim.send(source.symbol(0), rate=1.0)
    stim.stop(COUNTERS)
    stim.simple(m.END)
    return stim


def framing(trackers):
    """Mid-symbol writes of the framing settings, an early and a doubled
    symbol start, the longest prefix, no prefix and a taper longer than the
    prefix. Then a start ignored inside a long fill, FFT clamps seen in the
    bins and in FFT_SAT, and hit frames under two HIT_THR values."""
    source = Source(505)
    stim = Stim()
    stim.start([(m.CP_LEN, 64), (m.TAPER, 1)]
               + floor_init(source.energy()))

    symbol = source.symbol(64)
    stim.send(symbol[:1064])
    stim.write(m.CP_LEN, 640)
    stim.write(m.TAPER, 3)
    stim.send(symbol[1064:], start=False)

    symbol = source.symbol(640)
    stim.send(symbol[:300])
    stim.write(m.FFT_SCALE, 0x3FF)
    stim.write(m.TAPER, 1)
    stim.send(symbol[300:1900], start=False)
    stim.write(m.CP_LEN, 0)
    stim.write(m.TAPER, 3)
    stim.send(symbol[1900:], start=False)

    symbol = source.symbol(0)
    stim.send(symbol[:1200], rate=1.0)
    stim.write(m.CP_LEN, 16)
    stim.write(m.FFT_SCALE, 0x7FF)
    stim.send(symbol[1200:], rate=1.0, start=False)

    # early start after 1000 window samples
    symbol = source.symbol(16)
    stim.send(symbol[:16 + 1000])
    stim.send(source.symbol(16))
    stim.check(m.FRAME_ERRORS)

    stim.send(source.symbol(16))

    # doubled start
    stim.send(source.symbol(16), starts=(0, 1))

    symbol = source.symbol(16)
    stim.send(symbol[:500])
    stim.write(m.TAPER, 1)
    stim.send(symbol[500:], start=False)
    stim.send(source.symbol(16))
    stim.check(m.FRAME_ERRORS)

    # early start after 500 window samples, so the fill lasts 1548 cycles and
    # the start 1100 cycles into it is ignored
    symbol = source.symbol(16)
    stim.send(symbol[:16 + 500], rate=1.0)
    stim.send(source.symbol(16)[:1600], rate=1.0, starts=(0, 1100))
    stim.send(source.symbol(16), rate=1.0)
    stim.check(m.FRAME_ERRORS)
    stim.stop(COUNTERS)

    # twiddle product clamps after stage 5 with no butterfly clamp there
    stim.start([(m.CP_LEN, 0), (m.TAPER, 0), (m.FFT_SCALE, 0x7C0), (m.HIT_THR, 0x5D)])
    stim.send(twiddle_clamp_frame(), rate=1.0)
    stim.write(m.FFT_SCALE, 0x7FF)
    stim.send(source.symbol(0, burst=(1200, 400, 11000.0)), rate=1.0)
    stim.send(source.symbol(0), rate=1.0)
    stim.stop(COUNTERS)

    # stage 0 clamps negative in its sums and differences. Only the last two
    # stages halve, because more halving would round the clamped value away.
    stim.start([(m.FFT_SCALE, 0x600), (m.HIT_THR, 0x2B)])
    stim.send(stage0_clamp_frame(), rate=1.0)
    stim.write(m.FFT_SCALE, 0x7FF)
    stim.send(source.symbol(0, burst=(900, 400, 11000.0)), rate=1.0)
    stim.send(source.symbol(0), rate=1.0)
    stim.stop(COUNTERS)
    stim.simple(m.END)
    return stim


def stage0_clamp_frame():
    """Pairs of loud samples 1024 apart whose stage 0 sum or difference is
    -40000, each in I or Q alone, so that no later stage clamps."""
    samples = [(0, 0)] * m.POINTS
    pairs = [((-20000, 0), (-20000, 0)), ((0, -20000), (0, 20000)),
             ((-20000, 0), (20000, 0)), ((0, -20000), (0, -20000))]
    for n, (first, second) in enumerate(pairs):
        samples[n] = first
        samples[1024 + n] = second
    return samples


def twiddle_clamp_frame():
    """A tone on every 32nd sample from sample 8. With stages 0 to 5 at full
    width it builds up to a word of magnitude about 33000 in stage 5, which
    only the twiddle product after that stage clamps."""
    samples = [(0, 0)] * m.POINTS
    for n in range(64):
        angle = 2 * np.pi * n * 57 / 64
        samples[8 + 32 * n] = (int(round(520 * np.cos(angle))), int(round(520 * np.sin(angle))))
    return samples


def flush(trackers):
    """Disable in mid-frame with the stream paused, flush, enable again."""
    source = Source(606)
    carrier = source.add_carrier(1000, 800.0)
    carrier["on"] = False
    stim = Stim()
    stim.start([(m.CP_LEN, 128), (m.TAPER, 1), (m.WARMUP, 3), (m.PERS_LIMIT, 1)]
               + floor_init(source.energy()))
    for frame in range(5):
        carrier["on"] = frame >= 3
        stim.send(source.symbol(128))
    symbol = source.symbol(128)
    stim.send(symbol[:128 + 900])
    stim.idle(200)
    stim.write(m.CTRL, 0)
    stim.simple(m.WAIT_IDLE)
    stim.check(m.STATUS)
    stim.check(m.TRACKER_ACTIVE)
    stim.check(m.HIT_COUNT)
    stim.write(m.CTRL, 1)
    stim.send(symbol[128 + 900:], start=False)
    for _ in range(4):
        stim.send(source.symbol(128))
    stim.stop(COUNTERS)
    stim.simple(m.END)
    return stim


def reset_traffic(trackers):
    """Core reset in mid-traffic, then a fresh start."""
    source = Source(707)
    source.add_carrier(500, 800.0)
    settings = ([(m.CP_LEN, 128), (m.TAPER, 1), (m.WARMUP, 2), (m.PERS_LIMIT, 1)]
                + floor_init(source.energy()))
    stim = Stim()
    stim.start(settings)
    for _ in range(5):
        stim.send(source.symbol(128))
    symbol = source.symbol(128)
    stim.send(symbol[:128 + 700])
    stim.core_reset(40)
    stim.send(symbol[128 + 700:], start=False)
    stim.start(settings)
    stim.send(source.symbol(128)[1000:], start=False)
    for _ in range(5):
        stim.send(source.symbol(128))
    stim.stop(COUNTERS)
    stim.simple(m.END)
    return stim


def bist(trackers):
    """Memory test between two stretches of traffic releases the trackers."""
    source = Source(808)
    source.add_carrier(800, 800.0)
    stim = Stim()
    stim.start([(m.CP_LEN, 128), (m.TAPER, 1), (m.PERS_LIMIT, 1)]
               + floor_init(source.energy()))
    for _ in range(7):
        stim.send(source.symbol(128))
    stim.stop([m.TRACKER_ACTIVE])
    stim.simple(m.BIST)
    stim.check(m.STATUS)
    stim.check(m.TRACKER_ACTIVE)
    stim.write(m.CTRL, 1)
    for _ in range(4):
        stim.send(source.symbol(128))
    stim.stop(COUNTERS)
    stim.simple(m.END)
    return stim


RUNS = {
    "workload": workload,
    "acquire": acquire,
    "offcentre": offcentre,
    "floor": floor,
    "framing": framing,
    "flush": flush,
    "depth": depth,
    "reset_traffic": reset_traffic,
    "bist": bist,
    "typical": typical,
}


def generate(name, trackers, out_dir):
    stim = RUNS[name](trackers)
    model = m.Model(trackers)
    stim_words = model.run(stim.records)
    expect_words = model.expect_words(stim.rate_frames)
    folder = out_dir / name
    folder.mkdir(parents=True, exist_ok=True)
    m.write_hex(folder / "stim.hex", stim_words)
    m.write_hex(folder / "expect.hex", expect_words)
    return stim, model


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--out", type=Path, default=CASES)
    args = parser.parse_args()
    trackers = m.read_trackers(PACKAGE)
    for name in args.runs:
        stim, model = generate(name, trackers, args.out)
        bins = sum(1 for entry in model.expect if entry[0] == "frame") * m.POINTS
        print(f"{name}: {stim.cycles()} sample cycles, {len(stim.records)} records, {bins} bins")


if __name__ == "__main__":
    main()
