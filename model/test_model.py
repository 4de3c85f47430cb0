"""Self-tests of the reference model."""

import re
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ins_model as m  # noqa: E402


def quantize(values):
    real = np.clip(np.round(values.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(values.imag), -32768, 32767).astype(np.int64)
    return real, imag


def ofdm_symbol(rng, rms, cp):
    points = (rng.choice([-1.0, 1.0], m.POINTS) + 1j * rng.choice([-1.0, 1.0], m.POINTS)) / np.sqrt(2)
    body = np.fft.ifft(points) * np.sqrt(m.POINTS) * rms
    return np.concatenate([body[m.POINTS - cp:], body])


def feed(model, samples, symbol_length, rate=1.0, phase_offset=0):
    """Send samples with a symbol start every symbol_length samples, taking
    a cycle with no sample whenever the valid pattern says so."""
    real, imag = quantize(samples)
    phase = 0.0
    k = 0
    while k < len(real):
        phase += rate
        if phase >= 1.0:
            phase -= 1.0
            start = (k + phase_offset) % symbol_length == 0
            model.sample(1, int(start), int(real[k]), int(imag[k]))
            k += 1
        else:
            model.sample(0, 0, 0, 0)


def make_model(trackers=6, **settings):
    model = m.Model(trackers)
    for address, value in settings.items():
        model.write(getattr(m, address), value)
    return model


def reserve(model, index, bin_index):
    tracker = model.canceller.trackers[index]
    tracker.reserved = True
    tracker.bin = bin_index


# FFT

def test_fft_matches_numpy():
    rng = np.random.default_rng(11)
    real = rng.integers(-12000, 12000, m.POINTS)
    imag = rng.integers(-12000, 12000, m.POINTS)
    out_r, out_i, clamped = m.fft(real, imag, 0x7FF)
    reference = np.fft.fft(real + 1j * imag) / m.POINTS
    expected = reference[m.BITREV]
    assert clamped == 0
    assert np.max(np.abs(out_r - expected.real)) <= 4.0
    assert np.max(np.abs(out_i - expected.imag)) <= 4.0
    assert np.sqrt(np.mean(np.abs(out_r + 1j * out_i - expected) ** 2)) < 1.5


def test_fft_position_holds_bitreversed_bin():
    n = np.arange(m.POINTS)
    for bin_index in (1, 3, 700, 1024, 2047):
        tone = 16000 * np.exp(2j * np.pi * bin_index * n / m.POINTS)
        real, imag = quantize(tone)
        out_r, out_i, _ = m.fft(real, imag, 0x7FF)
        position = int(np.argmax(out_r * out_r + out_i * out_i))
        assert position == m.bitrev11(bin_index)
        assert abs(out_r[position] - 16000) <= 4


# window

def test_clean_cyclic_symbol_passes_taper():
    rng = np.random.default_rng(5)
    cp = 64
    body = rng.integers(-9000, 9000, m.POINTS) + 1j * rng.integers(-9000, 9000, m.POINTS)
    symbol = np.concatenate([body[m.POINTS - cp:], body])
    next_symbol = np.concatenate([body[m.POINTS - cp:], body])
    model = make_model(CP_LEN=cp, TAPER=3, CTRL=1)
    feed(model, np.concatenate([symbol, next_symbol[:1]]), cp + m.POINTS)
    frame = model.frames[0]
    plain_r, plain_i, _ = m.fft_natural(body.real.astype(np.int64), body.imag.astype(np.int64), 0x7FF)
    assert frame.taper == 32
    assert np.array_equal(frame.out_r, plain_r)
    assert np.array_equal(frame.out_i, plain_i)


def test_taper_changes_a_broken_prefix():
    rng = np.random.default_rng(6)
    window_r = rng.integers(-9000, 9000, m.POINTS)
    window_i = rng.integers(-9000, 9000, m.POINTS)
    blended_r = window_r.copy()
    blended_i = window_i.copy()
    m.apply_taper(blended_r, blended_i, [0] * 32, [0] * 32, 32, m.POINTS)
    assert np.array_equal(blended_r[:m.POINTS - 32], window_r[:m.POINTS - 32])
    assert not np.array_equal(blended_r[m.POINTS - 32:], window_r[m.POINTS - 32:])


# canceller

def test_bin_centre_carrier_cancelled():
    model = make_model(CTRL=1)
    reserve(model, 0, 300)
    model.cycle_log = []
    n = np.arange(6 * m.POINTS)
    carrier = 3000 * np.exp(2j * np.pi * 300 * n / m.POINTS + 0.7j)
    feed(model, carrier, m.POINTS)
    log = np.array(model.cycle_log[-m.POINTS:], dtype=np.float64)
    carrier_power = np.mean(log[:, 1] ** 2 + log[:, 2] ** 2)
    residual_power = np.mean(log[:, 3] ** 2 + log[:, 4] ** 2)
    assert 10 * np.log10(carrier_power / residual_power) > 40


def test_offcentre_carrier_cancelled_with_trim():
    # MU 10, TRIM_STEP 1024 and TRIM_INTERVAL 2 reach about 30 dB with the
    # carrier 30 dB above the data of a bin
    rng = np.random.default_rng(3)
    cp = 192
    model = make_model(CP_LEN=cp, TAPER=2, MU=10, TRIM_STEP=1024, TRIM_INTERVAL=2,
                       FLOOR_INIT_HI=0x100, CTRL=1)
    reserve(model, 0, 400)
    model.cycle_log = []
    frames = 12
    data = np.concatenate([ofdm_symbol(rng, 2000, cp) for _ in range(frames)])
    n = np.arange(len(data))
    carrier = 1400 * np.exp(2j * np.pi * 400.5 * n / m.POINTS + 0.3j)
    feed(model, data + carrier, cp + m.POINTS, rate=1024 / 1300)
    log = np.array([entry[1:] for entry in model.cycle_log if entry[0]], dtype=np.float64)
    settled = slice(7 * (cp + m.POINTS), None)
    error = (log[settled, 2] - log[settled, 0]) + 1j * (log[settled, 3] - log[settled, 1]) + carrier[settled]
    depth = 10 * np.log10(np.mean(np.abs(carrier[settled]) ** 2) / np.mean(np.abs(error) ** 2))
    print(f"off-centre depth {depth:.1f} dB")
    assert depth > 26
    assert abs(model.canceller.trackers[0].freq / 2 ** 21 - 400.5) < 0.05


def depth_case(seed, cp):
    """Depth of the specification's case: carrier 2965 at bin 600.5, QPSK
    data on every bin at 3000 rms per part, 1024 samples in 1300 cycles,
    tracker granted by the allocator. Returns the depth over frames 10 to 14
    and the ingress bins of frames 4 and 5."""
    rng = np.random.default_rng(seed)
    symbol_length = cp + m.POINTS
    data = np.concatenate([ofdm_symbol(rng, 3000 * np.sqrt(2), cp) for _ in range(14)])
    n = np.arange(len(data))
    carrier = 2965 * np.exp(2j * np.pi * 600.5 * n / m.POINTS + 1j * rng.uniform(0, 2 * np.pi))
    real, imag = quantize(data + carrier)
    energy = int(np.mean(real * real + imag * imag))
    trackers = m.read_trackers(Path(__file__).resolve().parent.parent / "rtl" / "ins_pkg.sv")
    model = make_model(trackers, CP_LEN=cp, MU=10, TRIM_STEP=1024, TRIM_INTERVAL=2, PERS_LIMIT=1,
                       FLOOR_INIT_LO=energy & 0xFFFF, FLOOR_INIT_HI=energy >> 16, CTRL=1)
    model.cycle_log = []
    feed(model, data + carrier, symbol_length, rate=1024 / 1300)
    log = np.array([entry[1:] for entry in model.cycle_log if entry[0]], dtype=np.float64)
    assert len(log) == len(data)
    judged = slice(9 * symbol_length, 14 * symbol_length)
    remainder = (log[judged, 2] - log[judged, 0]) + 1j * (log[judged, 3] - log[judged, 1]) + carrier[judged]
    depth = 10 * np.log10(np.mean(np.abs(carrier[judged]) ** 2) / np.mean(np.abs(remainder) ** 2))
    return depth, model.frames[3].ingress, model.frames[4].ingress


@pytest.mark.parametrize("seed, cp", [(seed, 0) for seed in range(4)] + [(400, 0), (263, 0)]
                         + [(seed, 192) for seed in range(4, 8)] + [(8, 64), (9, 640)])
def test_offcentre_carrier_depth(seed, cp):
    depth, before, first = depth_case(seed, cp)
    print(f"data set {seed}, prefix {cp}: depth {depth:.1f} dB")
    assert before == frozenset()
    assert first in (frozenset([600]), frozenset([601]))
    assert depth >= 26


# floor

def test_floor_recovers_from_silence():
    rng = np.random.default_rng(8)
    floor_min = 0x4000
    model = make_model(FLOOR_SHIFT=1, FLOOR_MIN_LO=floor_min, FLOOR_INIT_HI=0x40,
                       PERS_LIMIT=255, CTRL=1)
    silence = rng.normal(0, 20, 6 * m.POINTS) + 1j * rng.normal(0, 20, 6 * m.POINTS)
    load = np.concatenate([ofdm_symbol(rng, 2000, 0) for _ in range(9)])
    feed(model, np.concatenate([silence, load, load[:1]]), m.POINTS)
    frames = model.frames
    assert model.floor >> 12 >= 1 << 20
    assert all(not frame.hit for frame in frames[:6])
    hits = [frame.hit for frame in frames[6:]]
    assert hits[0]
    assert not any(hits[6:])
    energy = int((frames[-1].out_r ** 2 + frames[-1].out_i ** 2).sum())
    assert energy // 3 <= model.floor >> 12 <= energy * 2


def test_floor_sits_at_minimum_in_silence():
    floor_min = 0x4000
    model = make_model(FLOOR_SHIFT=1, FLOOR_MIN_LO=floor_min, PERS_LIMIT=255, CTRL=1)
    feed(model, np.zeros(25 * m.POINTS + 1, dtype=complex), m.POINTS)
    assert model.floor == floor_min << 12


# allocator

def test_seventh_carrier_gets_freed_tracker():
    rng = np.random.default_rng(2)
    model = make_model(PERS_LIMIT=1, RETIRE_SYMS=1, FLOOR_INIT_HI=0x60, CTRL=1)
    bins = [200, 500, 800, 1100, 1400, 1700, 1900]
    amplitudes = [1000, 1000, 1000, 1000, 1000, 1000, 600]
    stopped = 2
    frames = 13
    n = np.arange(frames * m.POINTS + 1)
    signal = rng.normal(0, 300, len(n)) + 1j * rng.normal(0, 300, len(n))
    for index, (bin_index, amplitude) in enumerate(zip(bins, amplitudes)):
        tone = amplitude * np.exp(2j * np.pi * bin_index * n / m.POINTS + 0.4j * index)
        if index == stopped:
            tone[7 * m.POINTS:] = 0
        signal = signal + tone
    feed(model, signal[:5 * m.POINTS + 1], m.POINTS)
    trackers = model.canceller.trackers
    freed = next(k for k, tracker in enumerate(trackers) if tracker.bin == bins[stopped])
    assert model.frames[4].ingress == frozenset(bins[:6])
    assert model.refused_count >= 1

    feed(model, signal[5 * m.POINTS + 1:], m.POINTS, phase_offset=1)
    retire_frame = next(f.number for f in model.frames if bins[stopped] not in f.ingress and f.number > 4)
    start_frame = next(f.number for f in model.frames if bins[6] in f.ingress)
    assert start_frame == retire_frame + 1
    assert trackers[freed].active and trackers[freed].bin == bins[6]
    assert model.frames[-1].ingress == frozenset(bins[:stopped] + bins[stopped + 1:])


# output records

def test_flagged_bin_leaves_erased():
    model = make_model(CTRL=1)
    reserve(model, 0, 300)
    feed(model, np.zeros(m.POINTS, dtype=complex), m.POINTS)
    frame = model.frames[0]
    assert frame.ingress == frozenset([300])
    assert not frame.hit and not frame.erased and frame.erasure[300] == 0
    words = model.expect_words()[:m.POINTS]
    assert (words[300] >> 44) & 3 == 3
    assert all((word >> 44) & 3 == 0 for bin_index, word in enumerate(words) if bin_index != 300)


# frequency estimate

def rtl_estimate_constants(path):
    """The CORDIC angles and slope weights written in the tracker RTL, in
    the order of their indices (a weight given for two indices counts for
    both)."""
    text = Path(path).read_text()
    atan = {}
    weights = {False: {}, True: {}}
    body = text[text.index("function automatic logic [19:0] atan_step"):text.index("endfunction")]
    for index, value in re.findall(r"5'd(\d+): return 20'd(\d+);", body):
        atan[int(index)] = int(value)
    start = text.index("function automatic logic [17:0] slope_weight")
    body = text[start:text.index("endfunction", start)]
    twenty, sixteen = body.split("end else begin")
    for part, key in ((twenty, False), (sixteen, True)):
        for indices, value in re.findall(r"((?:5'd\d+, )*5'd\d+): return 18'd(\d+);", part):
            for index in re.findall(r"5'd(\d+)", indices):
                weights[key][int(index)] = int(value)
    return ([atan.get(i) for i in range(max(atan) + 1)],
            [weights[False].get(i, 0) for i in range(19)],
            [weights[True].get(i, 0) for i in range(19)])


def check_estimate_constants(path):
    atan, twenty, sixteen = rtl_estimate_constants(path)
    assert atan == m.ATAN_TABLE
    assert twenty == m.SLOPE_20
    assert sixteen == [0] * 4 + m.SLOPE_16


def test_estimate_constants_match_rtl():
    check_estimate_constants(Path(__file__).resolve().parent.parent / "rtl" / "ins_tracker.sv")


def test_angle_within_one_unit():
    """Sums of magnitude 2^16 to 2^28 (a segment of a carrier at the lock
    threshold and up)."""
    rng = np.random.default_rng(7)
    for _ in range(4000):
        angle = rng.uniform(0, 2 * np.pi)
        radius = 2 ** rng.uniform(16, 28)
        x = int(round(radius * np.cos(angle)))
        y = int(round(radius * np.sin(angle)))
        exact = np.arctan2(y, x) / (2 * np.pi) * 65536
        error = (m.angle16(x, y) - exact + 32768) % 65536 - 32768
        assert abs(error) <= 1, (x, y, m.angle16(x, y), exact)


def test_estimate_follows_offcentre_carrier():
    """A lone carrier at bin 400.3: the first change brings f within 0.05
    bin, the second within 0.005, and the tracking changes keep it there."""
    model = make_model(MU=10, TRIM_STEP=1, CTRL=1)
    reserve(model, 0, 400)
    n = np.arange(12 * m.POINTS)
    carrier = 3000 * np.exp(2j * np.pi * 400.3 * n / m.POINTS + 0.7j)
    words = []
    estimate = model.canceller.estimate_sample

    def watch(tracker, *args):
        change = estimate(tracker, *args)
        if change is not None:
            words.append((tracker.count + 1, ((tracker.freq + change[0]) % 2 ** 32) / 2 ** 21))
        return change

    model.canceller.estimate_sample = watch
    feed(model, carrier, m.POINTS)
    counts = [count for count, _ in words]
    assert counts[:3] == [m.FIRST_ESTIMATE, m.SECOND_ESTIMATE, m.SECOND_ESTIMATE + m.TRACK_EVERY]
    assert abs(words[0][1] - 400.3) < 0.05
    assert all(abs(word - 400.3) < 0.005 for _, word in words[1:])
