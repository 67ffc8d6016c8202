#!/usr/bin/env python3
import argparse
import math
import random
import sys
import tempfile
from dataclasses import dataclass, replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import stanwood_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "stanwood_pkg.sv"
CASES = ROOT / "tests" / "cases"
CASES_2K = ROOT / "tests" / "cases2k"

QUIET_START = 64
SYNC_WIDTH = 4
WINDOW_END = 3.75        # strobe time after the start of a detector pulse, samples
FIRST_TAP = -6           # oldest tap, cancels part of the previous pulse's tail
UNUSED_BYTE = 0x7F       # fills coefficient bytes above TAPS
READOUT_START_MAX = 100  # latest plausible readout start after a group end
MARGIN = 200             # cycles between a decision and any plausible latency

# Latency sets the expected output must not depend on.
VARIANTS = [
    model.Latencies(),
    model.Latencies(acquire=2, timeout_clears_count=False, write=100, readout=0, close=5),
    model.Latencies(acquire=5, write=450, readout=READOUT_START_MAX, close=60),
    model.Latencies(acquire=3, timeout_clears_count=False, write=250, readout=20, close=15),
]


# SIGNALS

def pulse(time, rise, fall):
    if time <= 0 or time >= rise + fall:
        return 0.0
    if time < rise:
        return 0.5 - 0.5 * math.cos(math.pi * time / rise)
    return 0.5 + 0.5 * math.cos(math.pi * (time - rise) / fall)


def gauss(rng):
    radius = math.sqrt(-2.0 * math.log(1.0 - rng.random()))
    return radius * math.cos(2.0 * math.pi * rng.random())


def poisson(rng, mean):
    threshold = math.exp(-mean)
    count = 0
    product = rng.random()
    while product > threshold:
        count += 1
        product *= rng.random()
    return count


def weighted(rng, weights):
    return rng.choices(range(len(weights)), weights)[0]


@dataclass
class Laser:
    period: float             # samples
    period_ps: int
    jitter: float = 0.002     # samples rms (20 ps)
    amplitude: float = 100.0  # channel 0 codes above the quiet level
    rise: float = 2.5
    fall: float = 0.9


@dataclass
class Detector:
    delay: int    # DELAY register, Q4.6 samples
    rise: float
    fall: float
    gain: float   # codes per photon


DETECTORS = [
    Detector(delay=32, rise=2.0, fall=2.0, gain=25.0),
    Detector(delay=304, rise=2.4, fall=1.8, gain=28.0),
    Detector(delay=595, rise=2.2, fall=1.8, gain=22.0),
]

CROSS_LEVEL = 50


def window_shape(detector, taps, phase):
    return [pulse(index - (taps - 1) - phase / 64 + WINDOW_END, detector.rise, detector.fall) for index in range(taps)]


def template(detector, taps, phase):
    # Each phase is scaled by its own energy, so one photon scores the same at every phase.
    energies = [sum(value * value for value in window_shape(detector, taps, p)) for p in range(64)]
    scale = 127 / max(max(window_shape(detector, taps, p)) / energies[p] for p in range(64))
    values = [round(scale * value / energies[phase]) for value in window_shape(detector, taps, phase)]
    values[0] = FIRST_TAP
    return values


def coefficient_words(detectors, taps):
    words = []
    for detector in detectors:
        for phase in range(64):
            values = template(detector, taps, phase) + [UNUSED_BYTE] * (8 - taps)
            word = 0
            for index, value in enumerate(values):
                word |= (value & 0xFF) << (8 * index)
            words.append(word)
    return words


def single_photon_score(detector, taps):
    scores = []
    for phase in range(64):
        strobe = 100 + phase / 64
        start = strobe - WINDOW_END
        total = 0
        for index, coefficient in enumerate(template(detector, taps, phase)):
            sample = int(strobe) + 1 - taps + index
            total += coefficient * detector.gain * pulse(sample - start, detector.rise, detector.fall)
        scores.append(total / 16)
    return sum(scores) / len(scores)


def thresholds(detector, taps, offset_sensitive=False):
    unit = single_photon_score(detector, taps)
    limits = [round((k - 0.5) * unit) for k in (1, 2, 3)]
    if offset_sensitive:
        # half the score of a one-code baseline error on every tap
        sums = [sum(template(detector, taps, phase)) for phase in range(64)]
        limits[0] = round(0.5 * sum(sums) / len(sums) / 16)
    return limits


# BENCH

class Bench:
    def __init__(self, name, seed, laser, detectors=DETECTORS, taps=6):
        self.name = name
        self.rng = random.Random(seed)
        self.noise_rng = random.Random(seed + 1)
        self.laser = laser
        self.detectors = detectors
        self.taps = taps
        self.setup = []
        self.writes = []
        self.frame_acts = []
        self.line_acts = []
        self.levels = [lambda sample: 16.0] * 4
        self.noise = [0.0, 0.5, 0.5, 0.5]
        self.pulses = []
        self.laser_pulses = []
        self.sync_offset = laser.rise / math.pi * math.acos(1 - 2 * CROSS_LEVEL / laser.amplitude)
        self.dwell_written = 16

    def set(self, address, data):
        self.setup.append((address, data & 0xFFFF))

    def write(self, cycle, address, data):
        self.writes.append((cycle, address, data & 0xFFFF))

    def frame_sync(self, cycle):
        self.frame_acts.append(cycle)

    def line_sync(self, cycle):
        self.line_acts.append(cycle)

    def common_setup(self, period_init=None, offset_sensitive=False):
        self.set(model.REG_CROSS_LEVEL, CROSS_LEVEL)
        if period_init is not None:
            word = round(period_init * (1 << 24))
            self.set(model.REG_PERIOD_INIT_LO, word & 0xFFFF)
            self.set(model.REG_PERIOD_INIT_HI, word >> 16)
        for index, detector in enumerate(self.detectors):
            self.set(model.REG_DELAY1 + index, detector.delay)
            for k, value in enumerate(thresholds(detector, self.taps, offset_sensitive)):
                self.set(model.REG_THRESHOLD1 + 3 * index + k, value)

    def geometry(self, pixels, dwell, turnaround, repeats):
        self.set(model.REG_PIXELS, pixels)
        self.set(model.REG_DWELL, dwell)
        self.set(model.REG_TURNAROUND, turnaround)
        self.set(model.REG_REPEATS, repeats)
        self.dwell_written = dwell

    def baselines(self, values, track=False):
        for channel, value in enumerate(values):
            self.set(model.REG_BASELINE0 + channel, value | (0x100 if track else 0))

    def fire(self, time, channel0, photons):
        self.laser_pulses.append((time, channel0, tuple(photons)))
        laser = self.laser
        if channel0:
            self.pulses.append((0, time, laser.amplitude, laser.rise, laser.fall))
        for index, detector in enumerate(self.detectors):
            count = photons[index]
            if count == 0:
                continue
            start = time + self.sync_offset + detector.delay / 64 - WINDOW_END
            amplitude = count * detector.gain * (1 + 0.03 * gauss(self.rng))
            self.pulses.append((index + 1, start, amplitude, detector.rise, detector.fall))

    def pulse_train(self, first, last, channel0, photons):
        # Pulses keep the nominal lattice so that the seed pulse and the train agree.
        index = 0
        while True:
            nominal = first + index * self.laser.period
            if nominal > last:
                break
            time = nominal + self.laser.jitter * gauss(self.rng)
            on = channel0(time) if callable(channel0) else channel0
            self.fire(time, on, photons(time))
            index += 1

    def event_cycle(self, time):
        return math.floor(time + self.sync_offset)

    def render(self, length):
        signal = [[0.0] * length for _ in range(4)]
        for channel, start, amplitude, rise, fall in self.pulses:
            for sample in range(max(0, math.floor(start) + 1), min(length, math.ceil(start + rise + fall) + 1)):
                signal[channel][sample] += amplitude * pulse(sample - start, rise, fall)
        line_words = {cycle - 2 for cycle in self.line_acts}
        frame_words = {cycle - 2 for cycle in self.frame_acts}
        line_high = {word + k for word in line_words for k in range(SYNC_WIDTH)}
        frame_high = {word + k for word in frame_words for k in range(SYNC_WIDTH)}
        words = []
        for sample in range(length):
            word = 0
            for channel in range(4):
                value = self.levels[channel](sample) + signal[channel][sample]
                if sample >= QUIET_START:
                    value += self.noise[channel] * gauss(self.noise_rng)
                code = min(255, max(0, math.floor(value + 0.5)))
                word |= code << (8 * channel)
            word |= (sample in line_high) << 32
            word |= (sample in frame_high) << 33
            words.append(word)
        return words


def planned_lines(bench, pixels, dwell, turnaround):
    return [(cycle + 1 + turnaround, cycle + turnaround + pixels * dwell) for cycle in bench.line_acts]


def inside(cycle, windows, slack=3):
    return any(first - slack <= cycle <= end + slack for first, end in windows)


def seed_and_train(bench, seed_time, gap_periods, stop, channel0, photons):
    bench.fire(seed_time, True, (0, 0, 0))
    bench.pulse_train(seed_time + gap_periods * bench.laser.period, stop, channel0, photons)


def stream_end(last_group_end, pixels):
    return last_group_end + max(READOUT_START_MAX + 12 + 12 * pixels, 300) + 300


# CASES

def case_workload(taps, seed=101, pixels=64):
    laser = Laser(period=3.125, period_ps=31250)
    bench = Bench("workload", seed, laser, taps=taps)
    bench.common_setup(period_init=3.125)
    bench.baselines([16, 16, 16, 16])
    dwell, turnaround, repeats = 16, 20, 4
    bench.geometry(pixels, dwell, turnaround, repeats)

    # two groups of four lines, 36 cycles apart
    bench.frame_sync(300)
    for index in range(8):
        bench.line_sync(320 + (turnaround + pixels * dwell + 36) * index)
    windows = planned_lines(bench, pixels, dwell, turnaround)
    last_end = windows[-1][1]

    # Every pulse near a pixel carries photons, so a missed pulse always lowers a count.
    def photons(time):
        if inside(bench.event_cycle(time), windows):
            weights = [0, 0.5, 0.3, 0.1, 0.1]
        else:
            weights = [0.5, 0.3, 0.1, 0.05, 0.05]
        return [weighted(bench.rng, weights) for _ in range(3)]

    seed_and_train(bench, 100.37, 16, last_end + 150, True, photons)
    return bench, stream_end(last_end, pixels)


def case_pll20(taps):
    laser = Laser(period=5.0, period_ps=50000, fall=2.0)
    detectors = [replace(DETECTORS[0], delay=128), replace(DETECTORS[1], delay=480), replace(DETECTORS[2], delay=784)]
    bench = Bench("pll20", 202, laser, detectors, taps=taps)
    bench.common_setup(period_init=5.0)
    bench.baselines([16, 16, 16, 16])
    bench.set(model.REG_KP, 0x50)
    bench.set(model.REG_KI, 0x20)

    # LOCK_COUNT = 255 keeps the lock for 259 periods (1295 cycles) after the
    # last crossing, long enough to read it after the stream.
    bench.set(model.REG_LOCK_COUNT, 255)
    pixels, dwell, turnaround, repeats = 16, 24, 12, 2
    bench.geometry(pixels, dwell, turnaround, repeats)

    # Channel 0 is dark for 440 periods. The lock falls near 3895, the second
    # group ends at 4916 with the lock down, and the lock is back near 6080.
    bench.frame_sync(1600)
    for cycle in (1620, 2040, 4100, 4520, 6300, 6720):
        bench.line_sync(cycle)
    windows = planned_lines(bench, pixels, dwell, turnaround)
    last_end = windows[-1][1]
    dark = (2600, 4800)

    def channel0(time):
        return not dark[0] <= time < dark[1]

    def photons(time):
        return [weighted(bench.rng, [0.4, 0.3, 0.2, 0.05, 0.05]) for _ in range(3)]

    seed_and_train(bench, 90.6, 10, stream_end(last_end, pixels), channel0, photons)
    return bench, stream_end(last_end, pixels)


def case_early_sync(taps):
    laser = Laser(period=3.125, period_ps=31250)
    detectors = [replace(DETECTORS[0], delay=64), replace(DETECTORS[1], delay=192), replace(DETECTORS[2], delay=416)]
    bench = Bench("early_sync", 303, laser, detectors, taps=taps)
    bench.common_setup(period_init=3.125)
    bench.baselines([16, 16, 16, 16])
    pixels, dwell, turnaround, repeats = 64, 10, 8, 2
    bench.geometry(pixels, dwell, turnaround, repeats)
    short_pixels = 8

    # frame A: the line_sync at 2000 cuts repeat 1 of the first group 600 cycles in
    bench.frame_sync(300)
    for cycle in (320, 1400, 2000, 3080):
        bench.line_sync(cycle)

    # Frame B has 8 pixels. Its first group ends at 4306, while the 780-byte
    # record of frame A (group end 4112) cannot be done before 4892, so it
    # overruns. The second ends at 5536, after the latest plausible readout
    # end of 4992.
    bench.write(2500, model.REG_PIXELS, short_pixels)
    bench.write(2600, model.REG_REPEATS, 1)
    bench.frame_sync(4150)
    bench.line_sync(4170)
    bench.line_sync(5400)
    last_end = 5400 + turnaround + short_pixels * 16

    def photons(time):
        return [weighted(bench.rng, [0.3, 0.35, 0.2, 0.1, 0.05]) for _ in range(3)]

    seed_and_train(bench, 97.81, 16, last_end + 150, True, photons)
    return bench, stream_end(last_end, short_pixels)


def case_repeats_change(taps):
    laser = Laser(period=3.125, period_ps=31250)
    # Detector 1 waits 15 samples, so five or six of its events are queued at once.
    detectors = [replace(DETECTORS[0], delay=960), replace(DETECTORS[1], delay=0), replace(DETECTORS[2], delay=800)]
    bench = Bench("repeats_change", 404, laser, detectors, taps=taps)

    # PERIOD_INIT is 0.005 samples short, so the period word moves from group to group.
    bench.common_setup(period_init=3.12)
    bench.baselines([16, 16, 16, 16])
    bench.set(model.REG_KI, 0x30)
    pixels, dwell, turnaround, repeats = 32, 16, 10, 4
    bench.geometry(pixels, dwell, turnaround, repeats)
    line_length = turnaround + pixels * dwell

    # Frame A starts together with its first line. The first group and the
    # start of the second run back to back, each line_sync one cycle after
    # the last pixel of the line before.
    bench.frame_sync(300)
    starts = [300]
    for _ in range(3):
        starts.append(starts[-1] + line_length + 1)
    starts += [2500, 2500 + line_length + 1, 3600, 4200]
    starts += [4900, 5500, 6100]
    for cycle in starts:
        bench.line_sync(cycle)

    # REPEATS = 2 lands between 700 and 1050, inside the first group and far from both frame_syncs
    bench.write(600, model.REG_REPEATS, 2)

    # frame B cuts the third group inside a line
    bench.frame_sync(6400)
    for cycle in (6500, 7100, 7700, 8300):
        bench.line_sync(cycle)
    last_end = 8300 + line_length

    def photons(time):
        return [weighted(bench.rng, [0.3, 0.35, 0.2, 0.1, 0.05]) for _ in range(3)]

    seed_and_train(bench, 102.55, 16, last_end + 150, True, photons)
    return bench, stream_end(last_end, pixels)


def case_deadtime(taps):
    laser = Laser(period=3.125, period_ps=31250)
    detectors = [replace(DETECTORS[0], delay=48), replace(DETECTORS[1], delay=352), replace(DETECTORS[2], delay=896)]
    bench = Bench("deadtime", 505, laser, detectors, taps=taps)
    bench.common_setup(period_init=3.125)
    bench.baselines([16, 16, 16, 16])
    pixels, dwell, turnaround, repeats = 4, 780, 30, 2
    bench.geometry(pixels, dwell, turnaround, repeats)

    # continuous correction
    knees = [128, 320, 512]
    slopes = [24, 64, 128, 200]
    offsets = []
    offset = 0
    previous_knee = 0
    for knee, slope in zip(knees, slopes):
        offset += ((knee - previous_knee) * slope) >> 8
        offsets.append(offset)
        previous_knee = knee
    for index in range(3):
        bench.set(model.REG_DT_KNEE1 + index, knees[index])
        bench.set(model.REG_DT_OFFSET1 + index, offsets[index])
    for index in range(4):
        bench.set(model.REG_DT_SLOPE0 + index, slopes[index])

    # frame A: each detector's four pixels fall in the four segments
    bench.frame_sync(300)
    bench.line_sync(320)
    bench.line_sync(3520)
    frame_a = planned_lines(bench, pixels, dwell, turnaround)

    # A continuous correction cannot fill 20 bits in 16 repeats of a short
    # dwell, so frame B jumps by 65535 above the third knee. The writes land
    # between 7000 and 9150, after frame A's last pixel (6670) and before
    # frame B starts (9800).
    bench.write(6900, model.REG_DT_KNEE1 + 2, 600)
    bench.write(6950, model.REG_DT_OFFSET1 + 2, 0xFFFF)
    bench.write(7000, model.REG_REPEATS, 16)
    bench.write(7050, model.REG_PIXELS, 2)
    bench.write(7100, model.REG_DWELL, 820)
    bench.frame_sync(9800)
    for index in range(16):
        bench.line_sync(9820 + 1700 * index)
    frame_b = planned_lines(bench, 2, 820, turnaround)[2:]
    last_end = frame_b[-1][1]

    # Pixel 0 of frame B has two or more photons on every pulse, so its
    # multi-photon field passes 4095. Detector 3 stays below the third knee.
    rates = [[0.3, 0.9, 1.8, 3.5], [3.5, 1.8, 0.9, 0.3], [0.9, 3.5, 0.3, 1.8]]

    def photons(time):
        cycle = bench.event_cycle(time)
        for first, end in frame_a:
            if first <= cycle <= end:
                pixel = (cycle - first) // dwell
                return [min(poisson(bench.rng, rates[d][pixel]), 4) for d in range(3)]
        for first, end in frame_b:
            if first <= cycle <= end:
                if (cycle - first) // 820 == 0:
                    return [bench.rng.choice([2, 3, 4]), bench.rng.choice([2, 3, 4]), 2]
                return [min(poisson(bench.rng, 0.5), 4) for _ in range(3)]
        return [min(poisson(bench.rng, 0.5), 4) for _ in range(3)]

    seed_and_train(bench, 95.12, 16, last_end + 150, True, photons)
    return bench, stream_end(last_end, 2)


def case_baseline_track(taps):
    laser = Laser(period=4.0012, period_ps=40000, fall=1.4)
    detectors = [replace(DETECTORS[0], delay=96), replace(DETECTORS[1], delay=256), replace(DETECTORS[2], delay=700)]
    bench = Bench("baseline_track", 606, laser, detectors, taps=taps)

    # PERIOD_INIT stays at its reset value of 4.0 samples, 300 ppm off the laser
    bench.common_setup(offset_sensitive=True)
    bench.baselines([20, 30, 12, 40], track=True)
    bench.set(model.REG_KI, 0x40)
    pixels, dwell, turnaround, repeats = 32, 16, 4, 2
    bench.geometry(pixels, dwell, turnaround, repeats)

    # The tracking levels are written while no sample lies below them (channel
    # 0 sits exactly at its VALUE), so the trackers start from VALUE at the
    # drop, whatever cycle the writes land in (by 1900).
    for channel, level in enumerate((23, 36, 36, 36)):
        bench.write(100 + 50 * channel, model.REG_TRACK_LEVEL0 + channel, level)
    drop = 2300
    bases = [20.0, 22.0, 18.0]

    def detector_level(base, swing, period):
        def level(sample):
            if sample < drop:
                return 48.0
            time = sample - drop
            return base + 6.0 * time / 8000 + swing * math.sin(2 * math.pi * time / period)
        return level

    bench.levels = [lambda sample: 20.0,
                    detector_level(bases[0], 1.5, 3000),
                    detector_level(bases[1], 2.0, 4100),
                    detector_level(bases[2], 1.0, 2600)]
    bench.noise = [0.0, 0.3, 0.3, 0.3]

    # the first lines run while the trackers still converge
    bench.frame_sync(drop + 250)
    for index in range(12):
        bench.line_sync(drop + 270 + 600 * index)
    windows = planned_lines(bench, pixels, dwell, turnaround)
    last_end = windows[-1][1]

    def photons(time):
        return [weighted(bench.rng, [0.4, 0.3, 0.2, 0.05, 0.05]) for _ in range(3)]

    seed_and_train(bench, drop + 60.3, 12, last_end + 150, True, photons)
    return bench, stream_end(last_end, pixels)


def case_run_restart(taps):
    laser = Laser(period=3.125, period_ps=31250)
    detectors = [replace(DETECTORS[0], delay=40), replace(DETECTORS[1], delay=250), replace(DETECTORS[2], delay=660)]
    bench = Bench("run_restart", 707, laser, detectors, taps=taps)
    bench.common_setup(period_init=3.125)
    bench.baselines([16, 16, 16, 16])
    pixels, dwell, turnaround, repeats = 32, 16, 10, 2
    bench.geometry(pixels, dwell, turnaround, repeats)

    bench.frame_sync(300)
    for cycle in (320, 900, 1500, 2100):
        bench.line_sync(cycle)

    # RUN = 0 lands between 2250 and 2600, inside repeat 1 of the second
    # group. PERIOD_INIT_HI lands while RUN is low and RUN = 1 lands by 3520.
    # Channel 0 stays dark from 2200 to 3700, so the PLL seeds on a known
    # pulse. The line_syncs at 2800 (RUN low) and 3600 (no frame_sync yet)
    # must be ignored.
    bench.write(2150, model.REG_CONTROL, 0)
    bench.write(2620, model.REG_PERIOD_INIT_HI, 0x0321)
    bench.write(2900, model.REG_CONTROL, 1)
    bench.line_sync(2800)
    bench.line_sync(3600)
    bench.frame_sync(3950)
    bench.line_sync(3970)
    bench.line_sync(4550)
    last_end = 4550 + turnaround + pixels * dwell
    dark = (2200, 3700)

    def photons(time):
        return [weighted(bench.rng, [0.3, 0.35, 0.2, 0.1, 0.05]) for _ in range(3)]

    seed_and_train(bench, 99.4, 16, dark[0], True, photons)
    seed_and_train(bench, dark[1] + 0.7, 16, last_end + 150, True, photons)
    return bench, stream_end(last_end, pixels)


BUILDERS = {
    "workload": case_workload,
    "pll20": case_pll20,
    "early_sync": case_early_sync,
    "repeats_change": case_repeats_change,
    "deadtime": case_deadtime,
    "baseline_track": case_baseline_track,
    "run_restart": case_run_restart,
}


# CASES OF STANWOOD-PCD 2K

def case_workload_2k(taps):
    # an odd line, so the last word of each bank holds one pixel
    return case_workload(taps, seed=111, pixels=97)


def case_full_line(taps):
    laser = Laser(period=3.125, period_ps=31250)
    detectors = [replace(DETECTORS[0], delay=56), replace(DETECTORS[1], delay=280), replace(DETECTORS[2], delay=610)]
    bench = Bench("full_line", 808, laser, detectors, taps=taps)
    bench.common_setup(period_init=3.125)
    bench.baselines([16, 16, 16, 16])
    pixels, dwell, turnaround, repeats = 2048, 16, 20, 1
    bench.geometry(pixels, dwell, turnaround, repeats)
    line_length = turnaround + pixels * dwell

    # Frame A has PIXELS = 2048 as written. PIXELS = 0x0FFF lands by 3450,
    # inside line A, so frame B runs over the limit. The 24,588-byte record
    # of A is sent by 57,800, well before B ends at 66,008.
    bench.frame_sync(300)
    bench.line_sync(320)
    bench.write(3000, model.REG_PIXELS, 0x0FFF)
    bench.frame_sync(33200)
    bench.line_sync(33220)

    # Frame C has PIXELS = 0. Its line_sync at pixel 1100 acts inside the
    # line only if 0 stands for 2048, so it is early, and the restarted line
    # is still running when the stream ends.
    bench.write(40000, model.REG_PIXELS, 0)
    bench.frame_sync(66100)
    bench.line_sync(66120)
    bench.line_sync(66120 + turnaround + 1100 * dwell + 5)
    last_end = 33220 + line_length
    length = stream_end(last_end, pixels)
    windows = planned_lines(bench, pixels, dwell, turnaround)

    def photons(time):
        if inside(bench.event_cycle(time), windows):
            return [weighted(bench.rng, [0, 0.45, 0.3, 0.15, 0.1]) for _ in range(3)]
        return [weighted(bench.rng, [0.4, 0.3, 0.2, 0.05, 0.05]) for _ in range(3)]

    seed_and_train(bench, 101.13, 16, length - 500, True, photons)
    return bench, length


def case_halves(taps):
    laser = Laser(period=3.125, period_ps=31250)
    detectors = [replace(DETECTORS[0], delay=20), replace(DETECTORS[1], delay=330), replace(DETECTORS[2], delay=700)]
    bench = Bench("halves", 909, laser, detectors, taps=taps)
    bench.common_setup(period_init=3.125)
    bench.baselines([16, 16, 16, 16])
    pixels, dwell, turnaround, repeats = 37, 16, 10, 4
    bench.geometry(pixels, dwell, turnaround, repeats)
    line_length = turnaround + pixels * dwell

    # frame A: four repeats of 37 pixels back to back, each line_sync one
    # cycle after the last pixel of the line before
    bench.frame_sync(300)
    starts = [320]
    for _ in range(3):
        starts.append(starts[-1] + line_length + 1)
    for cycle in starts:
        bench.line_sync(cycle)

    # frame B: one pixel, the lower half alone, three repeats
    bench.write(1000, model.REG_PIXELS, 1)
    bench.write(1100, model.REG_REPEATS, 3)
    bench.frame_sync(3400)
    for cycle in (3420, 3500, 3580):
        bench.line_sync(cycle)

    # Frame C: two pixels of one word, sixteen repeats. The writes land
    # between 3500 and 4750, after frame B has taken its geometry.
    bench.write(3400, model.REG_PIXELS, 2)
    bench.write(3450, model.REG_REPEATS, 16)
    bench.write(3500, model.REG_DWELL, 40)
    bench.frame_sync(5000)
    for index in range(16):
        bench.line_sync(5020 + 150 * index)
    windows = planned_lines(bench, pixels, dwell, turnaround)[:4]
    windows += [(cycle + 1 + turnaround, cycle + turnaround + dwell) for cycle in (3420, 3500, 3580)]
    windows += [(cycle + 1 + turnaround, cycle + turnaround + 80) for cycle in range(5020, 5020 + 150 * 16, 150)]
    last_end = windows[-1][1]

    # Every pulse near a pixel carries photons, so every half of every word is counted.
    def photons(time):
        if inside(bench.event_cycle(time), windows):
            return [weighted(bench.rng, [0, 0.5, 0.3, 0.1, 0.1]) for _ in range(3)]
        return [weighted(bench.rng, [0.5, 0.3, 0.1, 0.05, 0.05]) for _ in range(3)]

    seed_and_train(bench, 98.44, 16, last_end + 150, True, photons)
    return bench, stream_end(last_end, 2)


def case_early_sync_2k(taps):
    laser = Laser(period=3.125, period_ps=31250)
    detectors = [replace(DETECTORS[0], delay=72), replace(DETECTORS[1], delay=200), replace(DETECTORS[2], delay=450)]
    bench = Bench("early_sync", 313, laser, detectors, taps=taps)
    bench.common_setup(period_init=3.125)
    bench.baselines([16, 16, 16, 16])
    pixels, dwell, turnaround, repeats = 151, 16, 8, 2
    bench.geometry(pixels, dwell, turnaround, repeats)
    short_pixels = 8

    # frame A: the line_sync at 3600 cuts repeat 1 of the first group 800 cycles in
    bench.frame_sync(300)
    for cycle in (320, 2800, 3600, 6100):
        bench.line_sync(cycle)

    # Frame B has 8 pixels. Its first group ends at 8756, while the
    # 1824-byte record of frame A (group end 8524) cannot be done before
    # 10348, so it overruns. The second ends at 11136, after the latest
    # plausible readout end of 10448.
    bench.write(4000, model.REG_PIXELS, short_pixels)
    bench.write(4100, model.REG_REPEATS, 1)
    bench.frame_sync(8600)
    bench.line_sync(8620)
    bench.line_sync(11000)
    last_end = 11000 + turnaround + short_pixels * dwell

    def photons(time):
        return [weighted(bench.rng, [0.3, 0.35, 0.2, 0.1, 0.05]) for _ in range(3)]

    seed_and_train(bench, 99.02, 16, last_end + 150, True, photons)
    return bench, stream_end(last_end, short_pixels)


BUILDERS_2K = {
    "workload": case_workload_2k,
    "full_line": case_full_line,
    "halves": case_halves,
    "early_sync": case_early_sync_2k,
}


# CHECKS

class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


def sent_groups(result):
    return [group for group in result.groups if group.state == "sent"]


def expected(result):
    data = [byte for record in result.records for byte in record]
    active = sum(sum(line.events) for group in sent_groups(result) for line in group.lines)
    return data, active


def check_common(bench, stream, result):
    for word in stream[:QUIET_START]:
        require(word == stream[0], "the first words must be quiet")
    require(not (stream[0] >> 32), "syncs must start low")
    channel0_pulses = sum(1 for pulse_record in bench.laser_pulses if pulse_record[1])
    require(len(result.crossings) == channel0_pulses,
            f"{len(result.crossings)} crossings for {channel0_pulses} channel-0 pulses")
    require(result.registers.sticky & (1 << model.STATUS_QUEUE_OVERFLOW) == 0, "queue overflow")
    groups = sent_groups(result)
    if groups:
        last = groups[-1]
        require(last.end + READOUT_START_MAX + 12 + 12 * last.geometry[0] + MARGIN <= len(stream),
                "readout still busy near the end of the stream")

    # overrun decisions are far from the readout's plausible busy time
    previous = None
    for group in result.groups:
        if group.state not in ("sent", "overrun"):
            continue
        if previous is not None:
            bytes_needed = 12 + 12 * previous.geometry[0]
            if group.state == "overrun":
                require(previous.end + bytes_needed - group.end >= MARGIN, f"overrun at {group.end} is marginal")
            else:
                require(group.end - (previous.end + READOUT_START_MAX + bytes_needed) >= MARGIN,
                        f"group end {group.end} is close to the readout end")
        if group.state == "sent":
            previous = group

    # lock is steady around every group end and at the end of the stream
    changes = [cycle for cycle, _ in result.lock_log[1:]]
    for group in result.groups:
        if group.end is not None:
            require(all(abs(cycle - group.end) > 60 for cycle in changes), f"lock changes near group end {group.end}")
    require(all(cycle < len(stream) - 300 for cycle in changes), "lock changes near the end of the stream")

    # every counted strobe fired inside the stream
    for group in sent_groups(result):
        require(group.lines[-1].end + 60 < len(stream), "last line too close to the end")


def class_margin(result):
    margin = None
    for cycle, detector, phase, score, photon_class, tag, limits in result.strobes:
        if tag is None or tag[0].group.state != "sent":
            continue
        distance = min(abs(score - limit) for limit in limits)
        margin = distance if margin is None else min(margin, distance)
    return margin


def check_workload(bench, result, report):
    first_line = min(line.first for line in result.lines)
    lock_cycle = next(cycle for cycle, value in result.lock_log if value)
    require(lock_cycle < first_line - 100, "no lock before the first line")
    per_pixel = sorted({count for line in result.lines for count in line.events})
    require(set(per_pixel) <= {5, 6}, f"pulses per pixel {per_pixel}")
    margin = class_margin(result)
    require(margin >= 8, f"class margin {margin}")

    # each counted strobe belongs to a pulse with photons
    times = sorted(bench.laser_pulses)
    for cycle, detector, phase, score, photon_class, tag, limits in result.strobes:
        if tag is None:
            continue
        strobe_time = cycle - 1 + phase / 64 - bench.detectors[detector].delay / 64 - bench.sync_offset
        nearest = min(times, key=lambda item: abs(item[0] - strobe_time))
        require(abs(nearest[0] - strobe_time) < 1.2, "strobe far from any pulse")
        require(nearest[2][detector] >= 1 and photon_class >= 1, "counted pulse without photons")
    report.update(lock_cycle=lock_cycle, first_line=first_line, pulses_per_pixel=per_pixel, class_margin=margin)


def check_pll20(bench, result, report):
    falls = [cycle for cycle, value in result.lock_log[1:] if not value]
    rises = [cycle for cycle, value in result.lock_log[1:] if value]
    require(len(rises) == 2 and len(falls) == 1 and rises[0] < falls[0] < rises[1], f"lock log {result.lock_log}")
    locks = [group.lock for group in sent_groups(result)]
    require(locks == [1, 0, 1], f"header locks {locks}")
    zeros = sum(1 for strobe in result.strobes if strobe[5] is not None and strobe[4] == 0)
    require(zeros > 0, "no zero-photon pulse counted")
    report.update(lock_log=result.lock_log[1:], header_locks=locks, class_margin=class_margin(result))


def check_early_sync(bench, result, report):
    states = [group.state for group in result.groups]
    require(states == ["dropped-early", "sent", "overrun", "sent"], f"groups {states}")
    numbers = [group.number for group in result.groups if group.number is not None]
    require(numbers == [0, 0, 1], f"line numbers {numbers}")
    report.update(groups=states, class_margin=class_margin(result))


def check_repeats_change(bench, result, report):
    shapes = [(group.state, len(group.lines)) for group in result.groups]
    expected_shapes = [("sent", 4), ("sent", 4), ("dropped-frame", 3), ("sent", 2), ("sent", 2)]
    require(shapes == expected_shapes, f"groups {shapes}")
    periods = {group.header[0] for group in sent_groups(result)}
    require(len(periods) == 4, "the period word should move between groups")
    report.update(groups=shapes, class_margin=class_margin(result))


def check_deadtime(bench, result, report):
    segments = set()
    frame_a = [group for group in sent_groups(result) if group.geometry[0] == 4]
    for line in frame_a[0].lines:
        for detector in range(3):
            for photons, multi in line.counts[detector]:
                segments.add(sum(photons >= knee for knee in (128, 320, 512)))
    require(segments == {0, 1, 2, 3}, f"segments {segments}")
    record = result.records[-1]
    words = [int.from_bytes(bytes(record[12 + 4 * k:16 + 4 * k]), "big") for k in range(6)]
    photon_saturated = [word & 0xFFFFF == 0xFFFFF for word in words]
    multi_saturated = [word >> 20 == 4095 for word in words]
    require(photon_saturated[:2] == [True, True] and not photon_saturated[2], f"photon saturation {photon_saturated}")
    require(all(multi_saturated[:3]), f"multi saturation {multi_saturated}")
    report.update(segments=sorted(segments), photon_saturated=photon_saturated, multi_saturated=multi_saturated,
                  class_margin=class_margin(result))


def check_run_restart(bench, result, report):
    states = [group.state for group in result.groups]
    require(states == ["sent", "dropped-run", "sent"], f"groups {states}")
    require(result.status & 0x0E == 0, "RUN must drop the group without an error")
    report.update(groups=states, lock_log=result.lock_log[1:], class_margin=class_margin(result))


def check_baseline_track(bench, result, report, taps, coefficients, stream):
    # the same stream with fixed baselines must give other records
    fixed = [(address, data & 0xFF) if model.REG_BASELINE0 <= address < model.REG_BASELINE0 + 4 else (address, data)
             for address, data in bench.setup + [(model.REG_CONTROL, 1)]]
    other = model.Model(taps, coefficients, fixed, stream, bench.writes).run()
    changed = sum(1 for a, b in zip(result.strobes, other.strobes) if a[5] is not None and a[4] != b[4])
    require(changed > 0, "tracking does not change any class")

    # a tracker that steps by 1/32 instead of 1/64 must also be caught
    original = model.tracker_step
    model.tracker_step = lambda accumulator, code: (accumulator + (model.signed((code << 8) - accumulator, 18) >> 5)) & 0xFFFF
    try:
        faster = model.Model(taps, coefficients, bench.setup + [(model.REG_CONTROL, 1)], stream, bench.writes).run()
    finally:
        model.tracker_step = original
    step_changed = sum(1 for a, b in zip(result.strobes, faster.strobes) if a[5] is not None and a[4] != b[4])
    require(step_changed > 0, "the tracker step does not change any class")
    report.update(classes_changed_without_tracking=changed, classes_changed_by_step=step_changed,
                  class_margin=class_margin(result))


def check_full_line(bench, result, report):
    states = [group.state for group in result.groups]
    require(states == ["sent", "sent", "dropped-early", "open"], f"groups {states}")
    require([len(record) for record in result.records] == [24588, 24588],
            f"record lengths {[len(record) for record in result.records]}")
    require(all(record[4:6] == [0x08, 0x00] for record in result.records), "header pixel count is not 2048")
    require(result.status & (1 << model.STATUS_LINE_EARLY), "the line_sync at pixel 1100 of frame C is not early")

    # every pixel counts on every detector, so a lost half or a wrong address changes a word
    empty = sum(1 for record in result.records for k in range(12, len(record), 4) if not any(record[k:k + 4]))
    require(empty == 0, f"{empty} empty pixel words")
    report.update(groups=states, class_margin=class_margin(result))


def check_halves(bench, result, report):
    shapes = [(group.state, group.geometry[0], len(group.lines)) for group in result.groups]
    require(shapes == [("sent", 37, 4), ("sent", 1, 3), ("sent", 2, 16)], f"groups {shapes}")
    empty = sum(1 for record in result.records for k in range(12, len(record), 4) if not any(record[k:k + 4]))
    require(empty == 0, f"{empty} empty pixel words")
    margin = class_margin(result)
    require(margin >= 8, f"class margin {margin}")
    report.update(groups=shapes, class_margin=margin)


CHECKS = {
    "standard": {name: globals()["check_" + name] for name in BUILDERS if name != "baseline_track"},
    "2k": {"workload": check_workload, "full_line": check_full_line, "halves": check_halves,
           "early_sync": check_early_sync},
}
SUITES = {
    "standard": (model.STANDARD, BUILDERS, CASES),
    "2k": (model.CHIP_2K, BUILDERS_2K, CASES_2K),
}


# OUTPUT

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def build(name, taps, chip=model.STANDARD):
    _, builders, _ = SUITES[chip.name]
    bench, length = builders[name](taps)
    require([cycle for cycle, _, _ in bench.writes] == sorted(cycle for cycle, _, _ in bench.writes),
            f"{name}: writes out of order")
    stream = bench.render(length)
    coefficients = coefficient_words(bench.detectors, taps)
    setup = bench.setup + [(model.REG_CONTROL, 1)]
    results = []
    for latencies in VARIANTS:
        result = model.Model(taps, coefficients, setup, stream, bench.writes, latencies, chip).run()
        result.latencies = latencies
        results.append(result)
    nominal = results[0]
    data, active = expected(nominal)
    for result in results[1:]:
        require(expected(result) == (data, active) and result.status == nominal.status
                and result.final_lock == nominal.final_lock,
                f"{name}: output depends on a free latency ({result.latencies})")

    report = {"cycles": length, "records": len(nominal.records), "bytes": len(data), "active_pulses": active}
    try:
        for result in results:
            check_common(bench, stream, result)
        if name == "baseline_track" and chip is model.STANDARD:
            check_baseline_track(bench, nominal, report, taps, coefficients, stream)
        else:
            CHECKS[chip.name][name](bench, nominal, report)
    except CaseError as error:
        raise CaseError(f"{name}: {error}") from None

    meta = [len(setup), length, len(data), len(nominal.records), bench.dwell_written,
            bench.laser.period_ps, active, len(bench.writes), nominal.final_lock, nominal.status, taps]
    writes = [(cycle << 24) | (address << 16) | value for cycle, address, value in bench.writes] or [0]
    files = {
        "meta.hex": hex_lines(meta, 8),
        "setup.hex": hex_lines([(address << 16) | value for address, value in setup], 6),
        "coef.hex": hex_lines(coefficients, 16),
        "stream.hex": hex_lines(stream, 10),
        "writes.hex": hex_lines(writes, 14),
        "expect.hex": hex_lines(data, 2),
    }
    report["status"] = nominal.status
    report["lock"] = nominal.final_lock
    return files, report


def generate(target, names, taps, chip=model.STANDARD, verbose=True):
    total = 0
    for name in names:
        files, report = build(name, taps, chip)
        folder = target / name
        folder.mkdir(parents=True, exist_ok=True)
        for filename, text in files.items():
            (folder / filename).write_text(text)
        total += report["cycles"]
        if verbose:
            print(f"{chip.name} {name}:")
            for key, value in report.items():
                print(f"  {key}: {value}")
    if verbose:
        print(f"total stream cycles: {total}")


def compare(target, scratch, names):
    differences = []
    for name in names:
        for path in sorted((scratch / name).iterdir()):
            committed = target / name / path.name
            if not committed.exists() or committed.read_bytes() != path.read_bytes():
                differences.append(str(committed))
        if (target / name).exists():
            extra = {path.name for path in (target / name).iterdir()} - {path.name for path in (scratch / name).iterdir()}
            differences += [str(target / name / filename) for filename in sorted(extra)]
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases of tests/cases and tests/cases2k.")
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    parser.add_argument("--chip", choices=sorted(SUITES), action="append",
                        help="standard (tests/cases) or 2k (tests/cases2k); both when not given")
    parser.add_argument("--out", type=Path, help="folder for the cases of a single chip")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    taps = model.read_taps(PACKAGE)
    chips = arguments.chip or ["standard", "2k"]
    if arguments.out and len(chips) != 1:
        parser.error("--out needs a single --chip")

    # the names given, within each chip that has them
    plan = []
    for chip_name in chips:
        chip, builders, folder = SUITES[chip_name]
        names = [name for name in arguments.cases if name in builders] if arguments.cases else list(builders)
        plan.append((chip, names, arguments.out or folder))
    unknown = [name for name in arguments.cases if not any(name in names for _, names, _ in plan)]
    if unknown:
        parser.error(f"no case {', '.join(unknown)} for {', '.join(chips)}")

    if not arguments.check:
        for chip, names, folder in plan:
            generate(folder, names, taps, chip)
        return 0

    differences = []
    for chip, names, folder in plan:
        with tempfile.TemporaryDirectory() as scratch:
            scratch = Path(scratch)
            generate(scratch, names, taps, chip, verbose=False)
            differences += compare(folder, scratch, names)
    if differences:
        print("cases differ from the generator:")
        for path in differences:
            print(f"  {path}")
        return 1
    print("cases match the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
