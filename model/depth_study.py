"""A study of the specification's depth case in the reference model: the
frequency estimate of the design specification beside release 2.2's trim,
other trim rules and two references that no trim rule can reach, over many
data sets.

Each rule but spec is set as Canceller.trim_rule. The data sets and the
stimulus are those of test_model.depth_case (carrier 2965 at bin 600.5,
QPSK data on every bin at 3000 rms per part, 1024 samples in 1300 cycles,
MU 10, TRIM_STEP 1024, TRIM_INTERVAL 2, PERS_LIMIT 1, tracker started by
the allocator in frame 5, depth over frames 10 to 14).

Rules:
  spec        the design specification's frequency estimate (the model as
              it is)
  release-2.2 release 2.2's trim: the sign of cross at every trim point
              moves f by TRIM_STEP, by half of it from trim point 1536 and
              by a quarter from 2048, with a kick of 1024 times the step
  hold-a      step by TRIM_STEP, then a half from trim point 1024 and a
              quarter from 1280; kicks of 1280, 1024 and 2048 times the
              step; a window of 128 trim points whose directions sum to 48
              or more in size puts a halved step back to the start of the
              larger one
  hold-b      as hold-a with kicks of 1280, 1280 and 2048 times the step
              and the quarter step from trim point 1536
  hold-c      as the specification's schedule (1536, 2048) with kicks of
              1024, 1536 and 2048 times the step and the same window rule
  exact       release 2.2's trim up to trim point 2048 (sample 8192,
              the start of frame 9 without a prefix), then the frequency
              word set to the carrier's and left there
  exact+N     the same with the word N steps of 1024 above the carrier's
  frame-sums  a rule that does not use the amplitude's rotation: each
              tracker sums its input turned down by its own NCO, x c* (from
              e c* and A), over stretches of 512 valid samples from its
              start. The phase turn between the sums of samples 0 to 1023
              and 1024 to 2047 sets the word at sample 2048; at sample 10240
              the slope of the phases of all twenty sums, corrected for that
              first change, sets it again, with a kick of 2048 times the
              second change; then no more trims
  frame-sums+ the same, then trims of TRIM_STEP >> 4 by release 2.2's
              sign rule with kicks of 2048 times the step
  frame-track the same as frame-sums, then every 1024 samples the slope of
              the last sixteen sums, with the changes made corrected for,
              and half the change it asks for, with a kick of 2048 times it
  frame-track-int
              frame-track in integers (FrameTrackIntRule): 16-bit angles,
              phases in the NCO's 32-bit units corrected by the NCO's own
              phase, fixed-weight slopes; its sums and slope sums are not
              bounded in width
              (the specification's estimate is this rule with a CORDIC
              angle, its changes due 64 samples after the sums they use,
              reciprocal weights and kicks of 2^(MU+1) times the change)
  fixedN      the word N steps from the carrier's from the first trim
              point (the tracker's fourth sample) on, and no trims (the
              detector study)
  estimate    release 2.2's trim up to the end of frame 9, then the
              word set to an estimate of the carrier's frequency
              from the block's input alone, and left there: the slope of
              the phase of each frame's sum of the input turned down by bin
              600.5, over frames 5 to 9. It knows the carrier is near bin
              600.5, which the block does not.

Each case beside the depth case's (weaker, drifting or moved carriers,
other TRIM_INTERVAL) and the loss of the data in bins 599 and 602 (least-
squares gain of the data's own bins through the canceller over frames 10 to
14) run over 48 data sets.

Usage: python3 model/depth_study.py [rules|offsets|conditions|neighbours|detector|all]
"""

import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ins_model as m  # noqa: E402
import test_model as tm  # noqa: E402

REQUIRED_DB = 26.0
CARRIER_BIN = 600.5
CARRIER_WORD = int(CARRIER_BIN * 2 ** 21)
STEP_RAD = 1024 * 2 * np.pi / 2 ** 32

# data sets: the ones the project has used (depth-sets and the record's 900)
# and a second group (which of the rules were settled before its figures
# were read is in the run record)
TUNING = [(seed, 0) for seed in range(100, 1000)] + [(seed, 192) for seed in range(100, 300)]
FRESH = [(seed, 0) for seed in range(1000, 1900)] + [(seed, 192) for seed in range(300, 500)]


def release22_rule(canceller, tracker, cross):
    """Release 2.2's trim: the sign of cross moves f by TRIM_STEP at the
    tracker's first 1536 trim points, by half of it at the next 512 and by a
    quarter after, with a phase kick of 1024 times the step."""
    trims = tracker.trim_count
    step = canceller.trim_step >> (2 if trims >= 2048 else 1 if trims >= 1536 else 0)
    direction = (cross > 0) - (cross < 0)
    return direction * step, direction * (step << 10)


class ScheduleRule:
    """A step that halves at given trim points, a kick per step size, and a
    window rule that puts a halved step back while the trims keep one
    direction."""

    def __init__(self, starts, kicks, window=128, hold=48):
        self.starts = starts
        self.kicks = kicks
        self.window = window
        self.hold = hold
        self.state = {}

    def __call__(self, canceller, tracker, cross):
        key = id(tracker)
        if tracker.trim_count == 0 or key not in self.state:
            self.state[key] = [0, 0, 0]
        state = self.state[key]
        count, balance, seen = state
        gear = max(index for index, start in enumerate(self.starts) if count >= start)
        step = canceller.trim_step >> gear
        direction = (cross > 0) - (cross < 0)
        count = min(count + 1, self.starts[-1])
        balance += direction
        seen += 1
        if seen == self.window:
            if abs(balance) >= self.hold and gear > 0:
                count = self.starts[gear - 1]
            balance = 0
            seen = 0
        state[:] = [count, balance, seen]
        return direction * step, direction * step * self.kicks[gear]


class FrameSumRule:
    """Design study (floating point): the word from the phase of the input
    turned down by the tracker's NCO, x c* = e c* / 2^15 + A, which does not
    lag as the amplitude does. Sums of 512 valid samples from the tracker's
    start; the turn between the first two pairs of sums sets the word at
    sample 2048; at sample 10240 the slope of all twenty sums' phases, each
    corrected for the changes made since the start, sets it again, with a
    kick of 2048 times the change. Then, with tail, trims by the sign rule
    of TRIM_STEP >> 4; with track, every 1024 samples half the change that
    the slope of the last sixteen sums asks for."""

    def __init__(self, tail=False, track=False, segment=512, first=2048, last=10240, every=1024, window=16):
        self.tail = tail
        self.track = track
        self.segment = segment
        self.first = first
        self.last = last
        self.every = every
        self.window = window
        self.state = {}

    def slope_change(self, state, sums, count):
        """Change of word that the slope of the given sums asks for."""
        first_index = len(state["sums"]) - len(sums)
        centres = (first_index + np.arange(len(sums)) + 0.5) * self.segment
        phases = np.angle(np.array(sums) * np.conj(sums[0]))
        for when, change, kick in state["changes"]:
            later = centres > when
            phases[later] += (change * (centres[later] - when) + kick) * 2 * np.pi / 2 ** 32
        phases = np.unwrap(phases)
        slope = np.polyfit(centres, phases, 1)[0]
        return int(round(slope / STEP_RAD * 1024)) - sum(change for _, change, _ in state["changes"])

    def sample(self, tracker, e_i, e_q, c_i, c_q, amp_i, amp_q):
        if tracker.count == 0 or id(tracker) not in self.state:
            self.state[id(tracker)] = {"count": 0, "sums": [], "changes": []}
        state = self.state[id(tracker)]
        count = state["count"]
        state["count"] = count + 1
        if count >= self.last and not self.track:
            return
        turned = complex(e_i * c_i + e_q * c_q, e_q * c_i - e_i * c_q) / 32768.0 + complex(amp_i, amp_q)
        sums = state["sums"]
        if count % self.segment == 0:
            sums.append(0j)
        sums[-1] += turned
        done = count + 1
        if done == self.first:
            half = len(sums) // 2
            turn = np.angle(sum(sums[half:]) * np.conj(sum(sums[:half]))) / (self.first / 2)
            change = int(round(turn / STEP_RAD * 1024))
            state["changes"].append((done, change, 0))
            state["jump"] = (change, 0)
        elif done == self.last:
            change = self.slope_change(state, sums, done)
            state["changes"].append((done, change, change * 2048))
            state["jump"] = (change, change * 2048)
        elif self.track and done > self.last and (done - self.last) % self.every == 0:
            change = int(round(self.slope_change(state, sums[-self.window:], done) / 2))
            state["changes"].append((done, change, change * 2048))
            state["jump"] = (change, change * 2048)

    def __call__(self, canceller, tracker, cross):
        state = self.state.get(id(tracker))
        if state is None:
            return 0, 0
        if "jump" in state:
            return state.pop("jump")
        if self.tail and state["count"] >= self.last:
            step = canceller.trim_step >> 4
            direction = (cross > 0) - (cross < 0)
            return direction * step, direction * step * 2048
        return 0, 0


def angle16(value):
    """Angle of a complex sum in units of 2^-16 turn (0 to 65535), as a
    16-bit angle unit would give it."""
    return int(round(np.arctan2(value.imag, value.real) * 65536 / (2 * np.pi))) % 65536


def signed(value, bits):
    value %= 1 << bits
    return value - (1 << bits) if value >> (bits - 1) else value


def divide(numerator, denominator):
    """Integer division rounding halves up."""
    return (numerator + denominator // 2) // denominator


class FrameTrackIntRule:
    """frame-track in integers: sums of (e c* >>> 15) + A, 16-bit angles,
    phases kept in the NCO's 32-bit units and corrected by the NCO's own
    phase against a word held at the bin centre, and slopes with fixed
    weights and one division by a constant each."""

    def __init__(self, segment=512, first=2048, last=10240, every=1024, window=16):
        self.segment = segment
        self.first = first
        self.last = last
        self.every = every
        self.window = window
        self.state = {}

    def sample(self, tracker, e_i, e_q, c_i, c_q, amp_i, amp_q):
        if tracker.count == 0 or id(tracker) not in self.state:
            self.state[id(tracker)] = {"count": 0, "sum": 0, "halves": [], "phases": [], "middle": 0}
        state = self.state[id(tracker)]
        count = state["count"]
        state["count"] = count + 1
        start_word = (tracker.bin << 21) % 2 ** 32
        turned = complex(((e_i * c_i + e_q * c_q) >> 15) + amp_i, ((e_q * c_i - e_i * c_q) >> 15) + amp_q)
        if count % self.segment == 0:
            state["sum"] = 0
        state["sum"] += turned
        if count % self.segment == self.segment // 2:
            state["middle"] = (tracker.phase - start_word * count) % 2 ** 32
        if count % self.segment == self.segment - 1:
            phase = ((angle16(state["sum"]) << 16) + state["middle"]) % 2 ** 32
            phases = state["phases"]
            if phases:
                previous = phases[-1]
                phases.append(previous + signed(phase - previous, 32))
            else:
                phases.append(signed(phase, 32))
            if count < self.first:
                half = count // (self.first // 2)
                if len(state["halves"]) <= half:
                    state["halves"].append(0)
                state["halves"][half] += state["sum"]
        done = count + 1
        offset = None
        if done == self.first:
            first, second = state["halves"]
            turn = signed(angle16(second) - angle16(first), 16)
            change = turn * (2 ** 16 // (self.first // 2))
            state["jump"] = (change, 0)
        elif done == self.last:
            points = state["phases"]
            weights = [2 * j - (len(points) - 1) for j in range(len(points))]
            square = sum(w * w for w in weights) // 2
            offset = divide(sum(w * u for w, u in zip(weights, points)), square * self.segment)
            halve = False
        elif done > self.last and (done - self.last) % self.every == 0:
            points = state["phases"][-self.window:]
            weights = [2 * j - (len(points) - 1) for j in range(len(points))]
            square = sum(w * w for w in weights) // 2
            offset = divide(sum(w * u for w, u in zip(weights, points)), square * self.segment)
            halve = True
        if offset is not None:
            change = signed(start_word + offset - tracker.freq, 32)
            if halve:
                change >>= 1
            state["jump"] = (change, change * 2048)

    def __call__(self, canceller, tracker, cross):
        state = self.state.get(id(tracker))
        if state is None or "jump" not in state:
            return 0, 0
        return state.pop("jump")


class SetWordRule:
    """Release 2.2's trim up to a trim point, then the frequency word
    set once and left there. It keeps the sign of cross at every trim point."""

    def __init__(self, at, word):
        self.at = at
        self.word = word
        self.signs = []

    def __call__(self, canceller, tracker, cross):
        self.signs.append((cross > 0) - (cross < 0))
        if tracker.trim_count < self.at:
            return release22_rule(canceller, tracker, cross)
        if tracker.trim_count == self.at:
            return ((self.word - tracker.freq + 2 ** 31) % 2 ** 32) - 2 ** 31, 0
        return 0, 0


def stimulus(seed, cp, amplitude=2965.0, carrier_bin=CARRIER_BIN, drift=0.0):
    """The depth case's samples, drawn as test_model.depth_case draws them;
    drift moves the carrier by that many bins over the record."""
    rng = np.random.default_rng(seed)
    data = np.concatenate([tm.ofdm_symbol(rng, 3000 * np.sqrt(2), cp) for _ in range(14)])
    n = np.arange(len(data))
    phase = 2 * np.pi * (carrier_bin * n + drift * n * n / (2.0 * len(n))) / m.POINTS
    carrier = amplitude * np.exp(1j * phase + 1j * rng.uniform(0, 2 * np.pi))
    return data, carrier


def estimate_word(samples, cp):
    """Frequency word from the phase slope of frames 5 to 9 turned down by
    bin 600.5 (an estimate that uses the block's input only)."""
    real, imag = tm.quantize(samples)
    x = real + 1j * imag
    length = cp + m.POINTS
    n = np.arange(len(x))
    turned = x * np.exp(-2j * np.pi * CARRIER_BIN * n / m.POINTS)
    frames = range(4, 9)
    phases = np.unwrap([np.angle(turned[k * length + cp:(k + 1) * length].sum()) for k in frames])
    centres = np.array([k * length + cp + m.POINTS / 2 for k in frames], dtype=float)
    slope = np.polyfit(centres, phases, 1)[0]
    return CARRIER_WORD + int(round(slope / STEP_RAD)) * 1024


def make_rule(name, samples, cp):
    if name == "spec":
        return None
    if name == "release-2.2":
        return release22_rule
    if name == "hold-a":
        return ScheduleRule((0, 1024, 1280), (1280, 1024, 2048))
    if name == "hold-b":
        return ScheduleRule((0, 1024, 1536), (1280, 1280, 2048))
    if name == "hold-c":
        return ScheduleRule((0, 1536, 2048), (1024, 1536, 2048))
    if name.startswith("exact"):
        offset = int(name[5:] or 0)
        return SetWordRule(2048, CARRIER_WORD + offset * 1024)
    if name.startswith("fixed"):
        return SetWordRule(0, CARRIER_WORD + int(name[5:]) * 1024)
    if name == "estimate":
        return SetWordRule(5 * (cp + m.POINTS) // 4, estimate_word(samples, cp))
    if name in ("frame-sums", "frame-sums+"):
        return FrameSumRule(tail=name.endswith("+"))
    if name == "frame-track":
        return FrameSumRule(track=True)
    if name == "frame-track-int":
        return FrameTrackIntRule()
    raise ValueError(f"unknown rule {name}")


def depth(name, seed, cp, interval=2, frames=False, neighbours=False, **carrier):
    """Depth over frames 10 to 14 and the bins of the tracker started in
    frame 5; with frames, also the depth of each of frames 10 to 14 and the
    mean sign of cross over each frame from frame 5 (rules that set the word)."""
    data, wave = stimulus(seed, cp, **carrier)
    samples = data + wave
    real, imag = tm.quantize(samples)
    energy = int(np.mean(real * real + imag * imag))
    trackers = m.read_trackers(Path(__file__).resolve().parent.parent / "rtl" / "ins_pkg.sv")
    model = tm.make_model(trackers, CP_LEN=cp, MU=10, TRIM_STEP=1024, TRIM_INTERVAL=interval, PERS_LIMIT=1,
                          FLOOR_INIT_LO=energy & 0xFFFF, FLOOR_INIT_HI=energy >> 16, CTRL=1)
    rule = make_rule(name, samples, cp)
    if rule is not None:
        model.canceller.trim_rule = lambda tracker, cross, rule=rule: rule(model.canceller, tracker, cross)
    if isinstance(rule, (FrameSumRule, FrameTrackIntRule)):
        model.canceller.sample_hook = rule.sample
    model.cycle_log = []
    tm.feed(model, samples, cp + m.POINTS, rate=1024 / 1300)
    log = np.array([entry[1:] for entry in model.cycle_log if entry[0]], dtype=np.float64)
    judged = slice(9 * (cp + m.POINTS), 14 * (cp + m.POINTS))
    remainder = (log[judged, 2] - log[judged, 0]) + 1j * (log[judged, 3] - log[judged, 1]) + wave[judged]
    value = 10 * np.log10(np.mean(np.abs(wave[judged]) ** 2) / np.mean(np.abs(remainder) ** 2))
    if neighbours:
        # gain of the data in bins 599 and 602 through the canceller, by least
        # squares against the data's own bins over frames 10 to 14
        length = cp + m.POINTS
        error = log[:, 2] + 1j * log[:, 3]
        losses = []
        for bin_index in (599, 602):
            product = 0j
            power = 0.0
            for frame in range(9, 14):
                part = slice(frame * length + cp, (frame + 1) * length)
                data_bin = np.fft.fft(data[part])[bin_index]
                error_bin = np.fft.fft(error[part])[bin_index]
                product += error_bin * np.conj(data_bin)
                power += abs(data_bin) ** 2
            losses.append(-20 * np.log10(abs(product / power)))
        return value, losses
    if not frames:
        return value, sorted(model.frames[4].ingress)
    length = cp + m.POINTS
    each = []
    for frame in range(9, 14):
        part = slice(frame * length, (frame + 1) * length)
        rest = (log[part, 2] - log[part, 0]) + 1j * (log[part, 3] - log[part, 1]) + wave[part]
        each.append(10 * np.log10(np.mean(np.abs(wave[part]) ** 2) / np.mean(np.abs(rest) ** 2)))
    per_frame = length >> interval
    signs = getattr(rule, "signs", [])
    balance = [float(np.mean(signs[k:k + per_frame])) for k in range(0, len(signs) - per_frame + 1, per_frame)]
    return value, each, balance


def job(task):
    name, seed, cp, options = task
    value, first = depth(name, seed, cp, **options)
    return name, seed, cp, value, first


def summary(label, values):
    values = np.array(values)
    return (f"{label:<38} {len(values):5d} sets  min {values.min():5.2f}  p1 {np.percentile(values, 1):5.2f}  "
            f"median {np.median(values):5.2f}  below 26 dB {int(np.sum(values < REQUIRED_DB)):3d}")


def run(pool, tasks):
    return pool.map(job, tasks, chunksize=8)


def study_rules(pool):
    print("Rules over the two groups of data sets (depth over frames 10 to 14, dB)")
    for name in ("spec", "release-2.2", "hold-a", "hold-b", "hold-c", "frame-sums", "frame-sums+", "frame-track",
                 "frame-track-int", "exact", "estimate"):
        for label, sets in (("tuning", TUNING), ("fresh", FRESH)):
            results = run(pool, [(name, seed, cp, {}) for seed, cp in sets])
            print(summary(f"{name}, {label}", [r[3] for r in results]), flush=True)
            low = sorted(results, key=lambda r: r[3])[:3]
            print("    least: " + ", ".join(f"set {r[1]} prefix {r[2]} {r[3]:.2f}" for r in low), flush=True)
            unstarted = [r for r in results if r[4] not in ([600], [601])]
            if unstarted:
                print(f"    {len(unstarted)} sets whose tracker did not start on bin 600 or 601 in frame 5")


def detector_job(task):
    seed, offset = task
    return offset, depth(f"fixed{offset:+d}", seed, 0, frames=True)


def study_detector(pool, seed=400):
    print(f"Data set {seed} without a prefix, the word held N steps from the carrier's from the first trim point:")
    print("depth over frames 10 to 14 and in each; mean sign of cross in each frame from frame 5")
    for offset, (value, each, balance) in pool.map(detector_job, [(seed, n) for n in range(-16, 17, 4)]):
        print(f"{offset:+3d} {value:5.1f} | " + " ".join(f"{v:4.1f}" for v in each) + " | "
              + " ".join(f"{b:+.2f}" for b in balance[:9]), flush=True)


def study_offsets(pool):
    print("Word set N steps from the carrier's at trim point 2048, data sets 100 to 299 without a prefix")
    sets = [(seed, 0) for seed in range(100, 300)]
    for offset in (-6, -3, 0, 3, 6):
        results = run(pool, [(f"exact{offset:+d}", seed, cp, {}) for seed, cp in sets])
        print(summary(f"exact{offset:+d}", [r[3] for r in results]), flush=True)


def study_conditions(pool):
    print("Cases beside the specification's, data sets 100 to 147 without a prefix (min / median, dB)")
    conditions = [
        ("carrier 3 dB weaker", {"amplitude": 2965 / np.sqrt(2)}),
        ("carrier 6 dB weaker", {"amplitude": 2965 / 2}),
        ("drifting 0.1 bin", {"drift": 0.1}),
        ("carrier at bin 600.25", {"carrier_bin": 600.25}),
        ("TRIM_INTERVAL 1", {"interval": 1}),
        ("TRIM_INTERVAL 3", {"interval": 3}),
    ]
    for name in ("spec", "release-2.2", "hold-a", "hold-b", "hold-c", "frame-sums", "frame-sums+", "frame-track",
                 "frame-track-int"):
        cells = []
        for label, options in conditions:
            values = np.array([r[3] for r in run(pool, [(name, seed, 0, options) for seed in range(100, 148)])])
            cells.append(f"{label}: {values.min():.1f} / {np.median(values):.1f}")
        print(f"{name:<8} " + "; ".join(cells), flush=True)


def neighbour_job(task):
    name, seed = task
    return depth(name, seed, 0, neighbours=True)[1]


def study_neighbours(pool):
    print("Loss of the data in bins 599 and 602, data sets 100 to 147 without a prefix (median / max, dB)")
    for name in ("spec", "release-2.2"):
        losses = np.array(pool.map(neighbour_job, [(name, seed) for seed in range(100, 148)]))
        print(f"{name:<12} bin 599: {np.median(losses[:, 0]):.2f} / {losses[:, 0].max():.2f}; "
              f"bin 602: {np.median(losses[:, 1]):.2f} / {losses[:, 1].max():.2f}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("study", nargs="?", default="all",
                        choices=("rules", "offsets", "conditions", "neighbours", "detector", "all"))
    parser.add_argument("--processes", type=int, default=8)
    args = parser.parse_args()

    reference, _ = depth("spec", 400, 0)
    expected, _, _ = tm.depth_case(400, 0)
    if abs(reference - expected) > 1e-9:
        print(f"the study's case differs from the model's self-test: {reference} against {expected}")
        sys.exit(1)

    with Pool(args.processes) as pool:
        if args.study in ("rules", "all"):
            study_rules(pool)
        if args.study in ("offsets", "all"):
            study_offsets(pool)
        if args.study in ("conditions", "all"):
            study_conditions(pool)
        if args.study in ("neighbours", "all"):
            study_neighbours(pool)
        if args.study in ("detector", "all"):
            study_detector(pool)


if __name__ == "__main__":
    main()
