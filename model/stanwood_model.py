import bisect
import re
from collections import deque
from dataclasses import dataclass
from pathlib import Path

# REGISTER ADDRESSES
REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_BASELINE0 = 0x04
REG_TRACK_LEVEL0 = 0x08
REG_CROSS_LEVEL = 0x0C
REG_PERIOD_INIT_LO = 0x10
REG_PERIOD_INIT_HI = 0x11
REG_KP = 0x12
REG_KI = 0x13
REG_LOCK_WINDOW = 0x14
REG_LOCK_COUNT = 0x15
REG_DELAY1 = 0x19
REG_THRESHOLD1 = 0x28
REG_PIXELS = 0x38
REG_DWELL = 0x39
REG_TURNAROUND = 0x3A
REG_REPEATS = 0x3B
REG_DT_KNEE1 = 0x40
REG_DT_SLOPE0 = 0x43
REG_DT_OFFSET1 = 0x47
REG_PIXELS_SHADOW = 0x3C

STATUS_LOCK = 0
STATUS_OVERRUN = 1
STATUS_LINE_EARLY = 2
STATUS_QUEUE_OVERFLOW = 3
STATUS_READOUT_BUSY = 4
STATUS_ACQ_BANK = 5

HEADER_MARKER = 0xA5
QUEUE_DEPTH = 8
DETECTORS = 3

# Writable fields and reset values of the registers the datapath uses.
REGISTER_FIELDS = {
    REG_CONTROL: (0x0003, 0x0000),
    REG_CROSS_LEVEL: (0x01FF, 0x0040),
    REG_PERIOD_INIT_LO: (0xFFFF, 0x0000),
    REG_PERIOD_INIT_HI: (0xFFFF, 0x0400),
    REG_KP: (0x00FF, 0x0040),
    REG_KI: (0x00FF, 0x0010),
    REG_LOCK_WINDOW: (0x00FF, 0x0010),
    REG_LOCK_COUNT: (0x00FF, 0x0008),
    REG_PIXELS: (0x07FF, 0x0400),
    REG_DWELL: (0xFFFF, 0x0010),
    REG_TURNAROUND: (0xFFFF, 0x0000),
    REG_REPEATS: (0x001F, 0x0001),
}
for _channel in range(4):
    REGISTER_FIELDS[REG_BASELINE0 + _channel] = (0x01FF, 0x0000)
    REGISTER_FIELDS[REG_TRACK_LEVEL0 + _channel] = (0x00FF, 0x0000)
for _detector in range(DETECTORS):
    REGISTER_FIELDS[REG_DELAY1 + _detector] = (0x03FF, 0x0000)
for _index in range(9):
    REGISTER_FIELDS[REG_THRESHOLD1 + _index] = (0xFFFF, 0x7FFF)
for _index in range(3):
    REGISTER_FIELDS[REG_DT_KNEE1 + _index] = (0xFFFF, 0xFFFF)
    REGISTER_FIELDS[REG_DT_OFFSET1 + _index] = (0xFFFF, 0x0000)
for _index in range(4):
    REGISTER_FIELDS[REG_DT_SLOPE0 + _index] = (0x00FF, 0x0000)


@dataclass(frozen=True)
class Chip:
    name: str
    identity: int
    line_pixels: int      # PIXELS of 0 or above this act as this, and its reset value
    pixels_mask: int
    pixels_per_word: int  # pixels in one line memory word, 32 bits each


STANDARD = Chip("standard", 0x5350, 1024, 0x07FF, 1)
CHIP_2K = Chip("2k", 0x534B, 2048, 0x0FFF, 2)
CHIPS = {chip.name: chip for chip in (STANDARD, CHIP_2K)}


def read_taps(package_path):
    text = Path(package_path).read_text()
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"no TAPS in {package_path}")
    return int(match.group(1))


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def reached(time_integer, cycle):
    return signed(time_integer - cycle, 8) <= 0


def tracker_step(accumulator, code):
    difference = signed((code << 8) - accumulator, 18)
    return (accumulator + (difference >> 6)) & 0xFFFF


def crossing_fraction(previous, current, level):
    fraction = (64 * (level - previous)) // (current - previous)
    return min(fraction, 63)


def crossing_time(sample, fraction):
    return (64 * (sample - 1) + fraction) & 0x3FFF


def nearest_event(crossing, history):
    best = None
    for event in history:
        distance = abs(signed(crossing - event, 14))
        if best is None or distance < best[0]:
            best = (distance, event)
    return best[1]


def wrap_error(error, period_word):
    half = (period_word >> 19) & 0x1FFF
    period = (period_word >> 18) & 0x3FFF
    if error > half:
        error -= period
    elif error < -half:
        error += period
    return error, -half <= error <= half


def limit_error(error):
    return max(-512, min(511, error))


def deadtime(count, knees, slopes, offsets):
    knee_list = [0] + list(knees)
    offset_list = [0] + list(offsets)
    if count < knees[0]:
        segment = 0
    elif count < knees[1]:
        segment = 1
    elif count < knees[2]:
        segment = 2
    else:
        segment = 3
    excess = max(0, count - knee_list[segment])
    return count + offset_list[segment] + ((excess * slopes[segment]) >> 8)


def line_word(word, corrected, multi, first):
    if first:
        photons = corrected
        multi_field = min(multi, 4095)
    else:
        photons = min((word & 0xFFFFF) + corrected, (1 << 20) - 1)
        multi_field = min((word >> 20) + multi, 4095)
    return (multi_field << 20) | photons


def limit_geometry(pixels, dwell, turnaround, repeats, line_pixels=1024):
    pixels = line_pixels if pixels == 0 or pixels > line_pixels else pixels
    dwell = max(dwell, 16)
    repeats = min(max(repeats, 1), 16)
    return pixels, dwell, turnaround, repeats


def header_bytes(lock, line_number, pixels, period_word, prediction, cycle):
    offset = ((prediction >> 18) - 64 * cycle) & 0x3FFF
    return [
        HEADER_MARKER,
        lock & 1,
        (line_number >> 8) & 0xFF, line_number & 0xFF,
        (pixels >> 8) & 0xFF, pixels & 0xFF,
        (period_word >> 24) & 0xFF, (period_word >> 16) & 0xFF,
        (period_word >> 8) & 0xFF, period_word & 0xFF,
        (offset >> 8) & 0xFF, offset & 0xFF,
    ]


def word_bytes(word):
    return [(word >> 24) & 0xFF, (word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF]


# LINE MEMORY WORDS
def memory_address(pixel, chip):
    return pixel // chip.pixels_per_word


def pixel_mask(pixel, chip):
    return 0xFFFFFFFF << (32 * (pixel % chip.pixels_per_word))


def write_pixel(memory_word, pixel, pixel_word, chip):
    """A pixel's write: the bit mask lets its own half through and keeps the other."""
    mask = pixel_mask(pixel, chip)
    shifted = (pixel_word & 0xFFFFFFFF) << (32 * (pixel % chip.pixels_per_word))
    return (memory_word & ~mask) | (shifted & mask)


def read_pixel(memory_word, pixel, chip):
    return (memory_word >> (32 * (pixel % chip.pixels_per_word))) & 0xFFFFFFFF


# Internal latencies that the interface leaves free. The defaults are the
# nominal choice; the case generator reruns with others to prove that the
# expected output does not depend on them.
@dataclass
class Latencies:
    acquire: int = 9          # first crossing sample to seeded prediction, 2 to 9
    timeout_clears_count: bool = True  # a timeout while unlocked counts as a fall
    write: int = 130          # stream cycle to register write in the core
    readout: int = 40         # group end to first record byte
    close: int = 30           # pixel end to dead-time correction


# PHASE DETECTOR TIMING, cycles after the crossing sample
HISTORY_CYCLE = 4
WRAP_CYCLE = 6
GAIN_CYCLE = 7
UPDATE_CYCLE = 9


class Registers:
    def __init__(self, chip=STANDARD):
        self.chip = chip
        self.fields = dict(REGISTER_FIELDS)
        self.fields[REG_PIXELS] = (chip.pixels_mask, chip.line_pixels)
        self.values = {address: reset for address, (_, reset) in self.fields.items()}
        self.log = {address: [(-1, value)] for address, value in self.values.items()}
        self.sticky = 0

    def write(self, cycle, address, data):
        if address == REG_STATUS:
            self.sticky &= ~(data & 0x000E)
            return
        if address not in self.fields:
            return
        mask = self.fields[address][0]
        self.values[address] = data & mask
        self.log[address].append((cycle, data & mask))

    def read(self, address):
        if address == REG_ID:
            return self.chip.identity
        return self.values.get(address, 0)

    def geometry(self):
        values = (self.values[address] for address in (REG_PIXELS, REG_DWELL, REG_TURNAROUND, REG_REPEATS))
        return limit_geometry(*values, self.chip.line_pixels)

    def at(self, address, cycle):
        changes = self.log[address]
        index = bisect.bisect_right([change[0] for change in changes], cycle) - 1
        return changes[max(index, 0)][1]

    def __getitem__(self, address):
        return self.values[address]


class Line:
    def __init__(self, group, repeat, sync_cycle, geometry):
        pixels, dwell, turnaround, _ = geometry
        self.group = group
        self.repeat = repeat
        self.sync = sync_cycle
        self.pixels = pixels
        self.dwell = dwell
        self.first = sync_cycle + 1 + turnaround
        self.end = sync_cycle + turnaround + pixels * dwell
        self.counts = [[[0, 0] for _ in range(pixels)] for _ in range(DETECTORS)]
        self.events = [0] * pixels


class Group:
    def __init__(self, geometry):
        self.geometry = geometry
        self.lines = []
        self.state = "open"
        self.number = None
        self.header = None
        self.lock = None
        self.end = None


class Model:
    def __init__(self, taps, coefficients, setup, stream, writes=(), latencies=None, chip=STANDARD):
        self.taps = taps
        self.coefficients = coefficients
        self.setup = list(setup)
        self.stream = list(stream)
        self.writes = list(writes)
        self.latencies = latencies or Latencies()
        self.chip = chip

    def coefficient_bytes(self, detector, phase):
        word = self.coefficients[64 * detector + phase]
        return [signed(word >> (8 * index), 8) for index in range(self.taps)]

    def run(self):
        latencies = self.latencies
        if not 2 <= latencies.acquire <= 9:
            raise ValueError("the seed must follow the crossing by 2 to 9 cycles")
        registers = Registers(self.chip)
        for address, data in self.setup:
            registers.write(-1, address, data)
        if registers[REG_CONTROL] != 1:
            raise ValueError("setup must end with RUN = 1 and ACQ_RESET = 0")

        # mid-stream writes, one SPI frame after the other
        arrivals = {}
        previous = None
        for cycle, address, data in self.writes:
            if 0x20 <= address <= 0x25 or (address == REG_CONTROL and data & 2):
                raise ValueError(f"mid-stream write 0x{data:04x} to 0x{address:02x} is not modelled")
            start = cycle if previous is None else max(cycle, previous)
            previous = start + latencies.write
            arrivals.setdefault(previous, []).append((address, data))

        # synchronizer edges
        frame_acts = set()
        line_acts = set()
        previous_word = 0
        for index, word in enumerate(self.stream):
            if (word >> 32) & 1 and not (previous_word >> 32) & 1:
                line_acts.add(index + 2)
            if (word >> 33) & 1 and not (previous_word >> 33) & 1:
                frame_acts.add(index + 2)
            previous_word = word
        # a line edge sampled one edge ahead of a frame edge acts with the frame, after it
        line_acts = {cycle + 1 if cycle + 1 in frame_acts else cycle for cycle in line_acts}

        # capture state
        codes = [[(word >> (8 * channel)) & 0xFF for word in self.stream] for channel in range(4)]
        trackers = [(registers[REG_BASELINE0 + channel] & 0xFF) << 8 for channel in range(4)]
        samples = [[0] * len(self.stream) for _ in range(4)]
        first_baseline = [self._baseline(registers, channel, trackers[channel]) for channel in range(4)]
        pre_stream = [codes[channel][0] - first_baseline[channel] for channel in range(4)]

        # PLL state
        period_word = (registers[REG_PERIOD_INIT_HI] << 16) | registers[REG_PERIOD_INIT_LO]
        prediction = 0
        mode = "idle"
        seed = None
        advance = False
        event_cycles = []
        history_start = 0
        period_words = {}
        running_before = 0
        pending_pair = {}
        pending_update = {}
        pending_lock = {}
        lock = 0
        lock_count = 0
        events_since = 0
        self.lock_log = [(0, 0)]
        self.crossings = []
        self.events = []
        self.phase_error = 0

        # strobe queues
        queues = [deque() for _ in range(DETECTORS)]
        self.strobes = []

        # line timing
        geometry = registers.geometry()
        frame_started = False
        line_number = 0
        repeat = 0
        line = None
        group = None
        bank = 0
        busy_until = None
        self.groups = []
        self.lines = []

        for cycle in range(len(self.stream)):
            for address, data in arrivals.get(cycle, []):
                registers.write(cycle, address, data)
            running = registers[REG_CONTROL] & 1

            # RUN low holds the PLL and drops the line group in progress
            if not running:
                mode = "idle"
                advance = False
                history_start = len(self.events)
                pending_pair.clear()
                pending_update.clear()
                pending_lock.clear()
                lock = 0
                lock_count = 0
                events_since = 0
                if group is not None:
                    self._drop(group, "run")
                    group = None
                line = None
                repeat = 0
                frame_started = False

            # PLL registers for this cycle
            if cycle > 0:
                update_prediction, update_period = pending_update.pop(cycle, (0, 0))
                step = period_word if advance else 0
                prediction = (prediction + step + update_prediction) & 0xFFFFFFFF
                period_word = (period_word + update_period) & 0xFFFFFFFF
            if not running:
                period_word = (registers[REG_PERIOD_INIT_HI] << 16) | registers[REG_PERIOD_INIT_LO]
            advance = False
            if mode == "wait" and cycle == seed[0]:
                prediction = ((seed[1] << 18) + period_word) & 0xFFFFFFFF
                mode = "acquire"

            period_words[cycle] = period_word
            period_words.pop(cycle - 16, None)

            # lock updates
            lock_limit = max(registers[REG_LOCK_COUNT], 1)
            for in_window in pending_lock.pop(cycle, []):
                events_since = 0
                if in_window:
                    lock_count += 1
                    if lock_count >= lock_limit:
                        lock = 1
                else:
                    lock = 0
                    lock_count = 0
            if events_since >= registers[REG_LOCK_COUNT] + 4 and (lock or latencies.timeout_clears_count):
                lock = 0
                lock_count = 0
                events_since = 0
            if lock != self.lock_log[-1][1]:
                self.lock_log.append((cycle, lock))

            # synchronized frame and line starts
            if cycle in frame_acts and running:
                geometry = registers.geometry()
                line_number = 0
                if group is not None:
                    self._drop(group, "frame")
                    group = None
                line = None
                repeat = 0
                frame_started = True
            if cycle in line_acts and running and frame_started:
                if line is not None and cycle <= line.end:
                    self._drop(group, "early")
                    registers.sticky |= 1 << STATUS_LINE_EARLY
                    group = None
                    repeat = 0
                if group is None:
                    group = Group(geometry)
                    self.groups.append(group)
                line = Line(group, repeat, cycle, geometry)
                group.lines.append(line)
                self.lines.append(line)

            # pixel of this cycle
            tag = None
            if line is not None and line.first <= cycle <= line.end:
                tag = (line, (cycle - line.first) // line.dwell)
                if cycle == line.first and line.repeat == 0:
                    line.group.header = (period_word, prediction, cycle)

            # capture
            for channel in range(4):
                code = codes[channel][cycle]
                value = registers[REG_BASELINE0 + channel]
                if not (value >> 8) & 1:
                    trackers[channel] = (value & 0xFF) << 8
                    baseline = value & 0xFF
                else:
                    baseline = trackers[channel] >> 8
                    if code < registers[REG_TRACK_LEVEL0 + channel]:
                        trackers[channel] = tracker_step(trackers[channel], code)
                samples[channel][cycle] = code - baseline

            # crossing on channel 0 at the previous sample, with this cycle's level
            sample = cycle - 1
            level = signed(registers[REG_CROSS_LEVEL], 9)
            previous_sample = samples[0][sample - 1] if sample > 0 else pre_stream[0]
            current_sample = samples[0][sample] if sample >= 0 else pre_stream[0]
            if running and running_before and previous_sample < level <= current_sample:
                fraction = crossing_fraction(previous_sample, current_sample, level)
                crossing = crossing_time(sample, fraction)
                self.crossings.append((sample, crossing))
                if mode == "idle":
                    mode = "wait"
                    seed = (sample + latencies.acquire, crossing)
                else:
                    pending_pair.setdefault(sample + GAIN_CYCLE, []).append((sample, crossing))
            running_before = running

            # events
            issued = None
            if mode == "acquire":
                if reached(prediction >> 24, cycle):
                    advance = True
                else:
                    mode = "run"
            elif mode == "run" and reached(prediction >> 24, cycle):
                issued = (prediction >> 18) & 0x3FFF
                advance = True
                events_since += 1
                self.events.append((cycle, issued, tag))
                event_cycles.append(cycle)
                if tag is not None:
                    tag[0].events[tag[1]] += 1

            # phase detector
            for sample, crossing in pending_pair.pop(cycle, []):
                visible = bisect.bisect_right(event_cycles, sample + HISTORY_CYCLE)
                history = [event[1] for event in self.events[max(history_start, visible - 4):visible]]
                if not history:
                    continue
                error = signed(crossing - nearest_event(crossing, history), 14)
                error, paired = wrap_error(error, period_words[sample + WRAP_CYCLE])
                if not paired:
                    continue
                limited = limit_error(error)
                self.phase_error = limited
                gain_p = registers[REG_KP]
                gain_i = registers[REG_KI]
                update = pending_update.get(sample + UPDATE_CYCLE, (0, 0))
                pending_update[sample + UPDATE_CYCLE] = (update[0] + limited * gain_p * 1024, update[1] + limited * gain_i * 4)
                in_window = abs(error) <= registers[REG_LOCK_WINDOW]
                pending_lock.setdefault(sample + UPDATE_CYCLE, []).append(in_window)

            # strobes
            for detector in range(DETECTORS):
                queue = queues[detector]
                if queue and reached(queue[0][0] >> 6, cycle - 1):
                    strobe, strobe_tag = queue.popleft()
                    self._strobe(registers, samples[detector + 1], pre_stream[detector + 1], detector, cycle, strobe, strobe_tag)
                full = len(queue) >= QUEUE_DEPTH
                if issued is not None:
                    if full:
                        registers.sticky |= 1 << STATUS_QUEUE_OVERFLOW
                    else:
                        delay = registers[REG_DELAY1 + detector]
                        queue.append(((issued + delay) & 0x3FFF, tag))

            # line and group end
            if line is not None and cycle == line.end:
                repeats = line.group.geometry[3]
                if line.repeat == repeats - 1:
                    group.end = cycle
                    group.lock = lock
                    group.number = line_number
                    if busy_until is not None and cycle < busy_until:
                        group.state = "overrun"
                        registers.sticky |= 1 << STATUS_OVERRUN
                    else:
                        group.state = "sent"
                        busy_until = cycle + latencies.readout + 12 + 12 * group.geometry[0]
                        bank ^= 1
                    line_number += 1
                    group = None
                    repeat = 0
                else:
                    repeat += 1

        last = len(self.stream) - 1
        self.registers = registers
        self.geometry = geometry
        self.final_lock = lock
        self.busy_until = busy_until
        readout_busy = int(busy_until is not None and last < busy_until)
        self.status = (lock << STATUS_LOCK) | registers.sticky | (readout_busy << STATUS_READOUT_BUSY) | (bank << STATUS_ACQ_BANK)
        self.records = [self._record(registers, group) for group in self.groups if group.state == "sent"]
        return self

    @staticmethod
    def _baseline(registers, channel, tracker):
        value = registers[REG_BASELINE0 + channel]
        return tracker >> 8 if (value >> 8) & 1 else value & 0xFF

    @staticmethod
    def _drop(group, reason):
        group.state = "dropped-" + reason

    def _strobe(self, registers, samples, pre_stream, detector, cycle, strobe, tag):
        phase = strobe & 63
        taps = self.coefficient_bytes(detector, phase)
        total = 0
        for index, coefficient in enumerate(taps):
            position = cycle - self.taps + index
            total += coefficient * (samples[position] if position >= 0 else pre_stream)
        total = signed(total, 20)
        score = signed(total >> 4, 16)
        thresholds = [signed(registers[REG_THRESHOLD1 + 3 * detector + k], 16) for k in range(3)]
        if score >= thresholds[2]:
            photon_class = 3
        elif score >= thresholds[1]:
            photon_class = 2
        elif score >= thresholds[0]:
            photon_class = 1
        else:
            photon_class = 0
        self.strobes.append((cycle, detector, phase, score, photon_class, tag, thresholds))
        if tag is None:
            return
        line, pixel = tag
        counts = line.counts[detector][pixel]
        counts[0] += photon_class
        counts[1] += photon_class >= 2

    def _record(self, registers, group):
        pixels, dwell, _, _ = group.geometry
        chip = self.chip
        period_word, prediction, first_cycle = group.header
        data = header_bytes(group.lock, group.number, pixels, period_word, prediction, first_cycle)

        # Each repeat reads a pixel's half, adds and writes that half alone, pixel after pixel.
        banks = [[0] * -(-pixels // chip.pixels_per_word) for _ in range(DETECTORS)]
        for repeat, line in enumerate(group.lines):
            for pixel in range(pixels):
                close = line.first + (pixel + 1) * dwell - 1 + self.latencies.close
                knees = [registers.at(REG_DT_KNEE1 + k, close) for k in range(3)]
                slopes = [registers.at(REG_DT_SLOPE0 + k, close) for k in range(4)]
                offsets = [registers.at(REG_DT_OFFSET1 + k, close) for k in range(3)]
                address = memory_address(pixel, chip)
                for detector in range(DETECTORS):
                    photons, multi = line.counts[detector][pixel]
                    corrected = deadtime(min(photons, 65535), knees, slopes, offsets)
                    bank = banks[detector]
                    word = line_word(read_pixel(bank[address], pixel, chip), corrected, min(multi, 65535), repeat == 0)
                    bank[address] = write_pixel(bank[address], pixel, word, chip)

        for pixel in range(pixels):
            for detector in range(DETECTORS):
                data += word_bytes(read_pixel(banks[detector][memory_address(pixel, chip)], pixel, chip))
        return data
