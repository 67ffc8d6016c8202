import sys
import types
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import stanwood_model as model  # noqa: E402

MODEL_SOURCE = Path(model.__file__).read_text()
PERIOD_3125 = 0x03200000  # 3.125 samples, Q8.24


def test_reached():
    assert model.reached(10, 10)
    assert not model.reached(11, 10)
    assert model.reached(250, 5)        # 11 samples behind across the wrap
    assert not model.reached(5, 250)    # 11 samples ahead across the wrap


def test_crossing_fraction():
    # 64 * (50 - 20) / (80 - 20) = 32
    assert model.crossing_fraction(20, 80, 50) == 32
    assert model.crossing_time(100, 32) == 64 * 99 + 32
    # 64 * 53 / 100 = 33.92
    assert model.crossing_fraction(-3, 97, 50) == 33
    # exactly on the later sample reads 63
    assert model.crossing_fraction(10, 50, 50) == 63
    # time base wraps at 256 samples
    assert model.crossing_time(256, 5) == 64 * 255 + 5
    assert model.crossing_time(257, 5) == 5


def test_wrap():
    # h = 100, Wq = 200 for 3.125 samples
    assert model.wrap_error(150, PERIOD_3125) == (-50, True)
    assert model.wrap_error(-130, PERIOD_3125) == (70, True)
    assert model.wrap_error(100, PERIOD_3125) == (100, True)
    assert model.wrap_error(-101, PERIOD_3125) == (99, True)
    # wrapped once only, so still outside half a period
    assert model.wrap_error(350, PERIOD_3125) == (150, False)


def test_pairing():
    # 300 and 500 are both 100 away, the older one wins
    history = [100, 300, 500, 700]
    event = model.nearest_event(400, history)
    assert event == 300
    assert model.signed(400 - event, 14) == 100
    # distances are taken modulo 2^14
    assert model.nearest_event(5, [16300, 20]) == 20
    assert model.nearest_event(5, [16380, 30]) == 16380


def test_tracker():
    # {30, 8'h00} towards code 20: (5120 - 7680) >>> 6 = -40
    assert model.tracker_step(30 * 256, 20) == 7640
    # (6400 - 5120) >>> 6 = 20
    assert model.tracker_step(20 * 256, 25) == 5140
    # -20 >>> 6 = -1, so the tracker creeps down one LSB
    assert model.tracker_step(5140, 20) == 5139


def test_deadtime_segments():
    knees = [128, 320, 512]
    slopes = [24, 64, 128, 200]
    offsets = [12, 60, 156]
    assert model.deadtime(100, knees, slopes, offsets) == 100 + 9            # 2400 >> 8
    assert model.deadtime(200, knees, slopes, offsets) == 200 + 12 + 18      # 72 * 64 >> 8
    assert model.deadtime(400, knees, slopes, offsets) == 400 + 60 + 40      # 80 * 128 >> 8
    assert model.deadtime(700, knees, slopes, offsets) == 700 + 156 + 146    # 188 * 200 >> 8
    assert model.deadtime(127, knees, slopes, offsets) == 138
    assert model.deadtime(128, knees, slopes, offsets) == 140


def test_deadtime_identity():
    assert model.deadtime(1234, [0xFFFF] * 3, [0] * 4, [0] * 3) == 1234
    assert model.deadtime(65535, [0xFFFF] * 3, [0] * 4, [0] * 3) == 65535


def test_saturating_add():
    word = (4000 << 20) | 1048000
    assert model.line_word(word, 1000, 200, False) == (4095 << 20) | 0xFFFFF
    assert model.line_word(word, 100, 50, False) == (4050 << 20) | 1048100
    # repeat 0 overwrites and limits the multi-photon count
    assert model.line_word(0xFFFFFFFF, 5, 5000, True) == (4095 << 20) | 5


def test_header():
    # c = 300: 64 * c = 19200 = 2816 modulo 2^14, and P is 150 ahead
    prediction = (2816 + 150) << 18
    data = model.header_bytes(1, 258, 64, PERIOD_3125, prediction, 300)
    assert data == [0xA5, 0x01, 0x01, 0x02, 0x00, 0x40, 0x03, 0x20, 0x00, 0x00, 0x00, 0x96]
    # c = 511: 64 * c = 32704, 10 - 32704 = 74 modulo 2^14
    data = model.header_bytes(0, 0, 1024, PERIOD_3125, 10 << 18, 511)
    assert data[1] == 0 and data[4:6] == [0x04, 0x00] and data[10:] == [0x00, 0x4A]


def test_geometry_limits():
    assert model.limit_geometry(0, 10, 7, 0) == (1024, 16, 7, 1)
    assert model.limit_geometry(1500, 16, 0, 31) == (1024, 16, 0, 16)
    assert model.limit_geometry(8, 400, 3, 4) == (8, 400, 3, 4)


def quiet_word(level=16):
    return level | (level << 8) | (level << 16) | (level << 24)


def test_line_timing():
    # frame_sync edge at word 10 and line_sync edge at word 20 act in cycles 12 and 22
    stream = [quiet_word() for _ in range(200)]
    for index in range(10, 14):
        stream[index] |= 1 << 33
    for index in range(20, 24):
        stream[index] |= 1 << 32
    setup = [(model.REG_PIXELS, 3), (model.REG_DWELL, 16), (model.REG_TURNAROUND, 5), (model.REG_CONTROL, 1)]
    result = model.Model(6, [0] * 192, setup, stream).run()
    line = result.lines[0]
    assert (line.sync, line.first, line.end) == (22, 28, 75)
    assert len(result.records) == 1 and len(result.records[0]) == 12 + 12 * 3
    assert result.records[0][:6] == [0xA5, 0, 0, 0, 0, 3]


def test_strobe_without_delay():
    # pulses every 4 samples from cycle 100; an event with no delay fires in the next cycle
    stream = [quiet_word() for _ in range(300)]
    for start in range(100, 280, 4):
        stream[start] = quiet_word() & ~0xFF | 116
    setup = [(model.REG_CONTROL, 1)]
    result = model.Model(6, [0] * 192, setup, stream).run()
    events = {cycle for cycle, _, _ in result.events}
    strobes = [cycle for cycle, detector, *_ in result.strobes if detector == 0]
    assert events and all(cycle - 1 in events for cycle in strobes)


def test_line_ahead_of_frame():
    # a line_sync edge sampled one edge before the frame_sync edge acts with the frame, after it
    stream = [quiet_word() for _ in range(200)]
    for index in range(10, 14):
        stream[index] |= 1 << 33
    for index in range(9, 13):
        stream[index] |= 1 << 32
    setup = [(model.REG_PIXELS, 3), (model.REG_DWELL, 16), (model.REG_CONTROL, 1)]
    result = model.Model(6, [0] * 192, setup, stream).run()
    assert [line.sync for line in result.lines] == [12]
    assert len(result.records) == 1
    assert not result.status & (1 << model.STATUS_LINE_EARLY)


def test_queue_keeps_event_when_head_fires():
    # period 2.0 and DELAY3 15.0: the ninth event comes in the cycle in which the head fires
    stream = [quiet_word() for _ in range(400)]
    for start in range(100, 380, 2):
        stream[start] = quiet_word() & ~0xFF | 116
    setup = [(model.REG_PERIOD_INIT_HI, 0x0200), (model.REG_DELAY1 + 2, 15 * 64), (model.REG_CONTROL, 1)]
    result = model.Model(6, [0] * 192, setup, stream).run()
    assert len(result.events) > 100
    assert not result.status & (1 << model.STATUS_QUEUE_OVERFLOW)


def test_loop_filter_limited_error():
    # period 24 samples, KP = KI = 64: a crossing 9.375 samples late gives e = 600, which the loop
    # filter takes as 511, so the next prediction moves by 511 * 64 * 2^10 (127.75 in Q8.6)
    stream = [quiet_word() for _ in range(200)]
    stream[60] = quiet_word() & ~0xFF | 116    # seed, q = 30
    stream[93] = quiet_word() & ~0xFF | 72     # q = 54
    setup = [(model.REG_PERIOD_INIT_HI, 0x1800), (model.REG_KP, 64), (model.REG_KI, 64), (model.REG_CONTROL, 1)]
    result = model.Model(6, [0] * 192, setup, stream).run()
    seed = model.crossing_time(60, 30)
    assert result.crossings[1] == (93, seed + 24 * 64 + 600)
    assert result.phase_error == 511
    later = [issued for cycle, issued, _ in result.events if cycle >= 93 + model.UPDATE_CYCLE]
    assert (later[0] - seed - 48 * 64) % (1 << 14) == 127


# STANWOOD-PCD 2K
# Each check takes a model module, so that it also runs on a broken copy below.
def check_2k_registers(m):
    registers = m.Registers(m.CHIP_2K)
    assert registers.read(m.REG_ID) == 0x534B and registers.read(m.REG_PIXELS) == 0x0800
    assert registers.geometry()[0] == 2048
    for written, kept, pixels in ((0x0FFF, 0x0FFF, 2048), (0xF801, 0x0801, 2048), (0, 0, 2048),
                                  (0x0800, 0x0800, 2048), (0x07FF, 0x07FF, 2047), (1, 1, 1)):
        registers.write(0, m.REG_PIXELS, written)
        assert registers.read(m.REG_PIXELS) == kept and registers.geometry()[0] == pixels
    standard = m.Registers()
    assert standard.read(m.REG_ID) == 0x5350 and standard.read(m.REG_PIXELS) == 0x0400
    standard.write(0, m.REG_PIXELS, 0x0FFF)
    assert standard.read(m.REG_PIXELS) == 0x07FF and standard.geometry()[0] == 1024
    standard.write(0, m.REG_PIXELS, 0x0800)
    assert standard.geometry()[0] == 1024


def check_2k_limits(m):
    assert m.limit_geometry(0, 10, 7, 0, 2048) == (2048, 16, 7, 1)
    assert m.limit_geometry(2049, 16, 0, 4, 2048)[0] == 2048
    assert m.limit_geometry(2048, 16, 0, 4, 2048)[0] == 2048
    assert m.limit_geometry(2047, 16, 0, 4, 2048)[0] == 2047
    assert m.limit_geometry(1025, 16, 0, 4, 2048)[0] == 1025
    assert m.limit_geometry(1025, 16, 0, 4)[0] == 1024


def check_2k_words(m):
    chip = m.CHIP_2K
    assert [m.memory_address(pixel, chip) for pixel in (0, 1, 2, 2047)] == [0, 0, 1, 1023]
    word = m.write_pixel(0, 4, 0x11111111, chip)
    word = m.write_pixel(word, 5, 0x22222222, chip)
    assert m.memory_address(5, chip) == 2 and word == 0x22222222_11111111
    word = m.write_pixel(word, 4, 0x33333333, chip)
    assert (m.read_pixel(word, 4, chip), m.read_pixel(word, 5, chip)) == (0x33333333, 0x22222222)
    assert m.memory_address(5, m.STANDARD) == 5 and m.write_pixel(7, 5, 9, m.STANDARD) == 9


def synthetic_run(m, chip, pixels, repeats, length, line_edges, laser=True):
    # class 3 at every strobe on every detector, with thresholds at -32768
    stream = [quiet_word() for _ in range(length)]
    for index in range(10, 14):
        stream[index] |= 1 << 33
    for edge in line_edges:
        for index in range(edge, edge + 4):
            stream[index] |= 1 << 32
    if laser:
        for start in range(60, length - 20, 4):
            stream[start] = quiet_word() & ~0xFF | 116
    setup = [(m.REG_PIXELS, pixels), (m.REG_REPEATS, repeats)]
    setup += [(m.REG_THRESHOLD1 + index, 0x8000) for index in range(9)]
    return m.Model(6, [0] * 192, setup + [(m.REG_CONTROL, 1)], stream, chip=chip).run()


def check_2k_full_record(m):
    # PIXELS 0 stands for 2048: the line ends at 22 + 2048 * 16
    result = synthetic_run(m, m.CHIP_2K, 0, 1, 32900, [20], laser=False)
    assert result.lines[0].end == 22 + 2048 * 16
    assert [len(record) for record in result.records] == [24588]
    assert result.records[0][4:6] == [0x08, 0x00]


def check_2k_repeats(m):
    # Three repeats of five pixels add to both halves of words 0 and 1 and to the lower half of word
    # 2. The two-pixel word is internal, so the record is the standard chip's.
    edges = [20, 140, 260]
    words = synthetic_run(m, m.CHIP_2K, 5, 3, 500, edges)
    standard = synthetic_run(m, m.STANDARD, 5, 3, 500, edges)
    assert len(words.records) == 1 and words.records == standard.records
    record = words.records[0]
    pixel_words = [int.from_bytes(bytes(record[k:k + 4]), "big") for k in range(12, len(record), 4)]
    assert len(pixel_words) == 15 and all(word & 0xFFFFF >= 9 for word in pixel_words)


MUTANTS = {
    "11-bit PIXELS in the 2K": ('CHIP_2K = Chip("2k", 0x534B, 2048, 0x0FFF, 2)', 'CHIP_2K = Chip("2k", 0x534B, 2048, 0x07FF, 2)'),
    "limit at twice the line": ("pixels = line_pixels if pixels == 0 or pixels > line_pixels else pixels",
                                "pixels = line_pixels if pixels == 0 or pixels > 2 * line_pixels else pixels"),
    "odd pixel in the lower half": ("return 0xFFFFFFFF << (32 * (pixel % chip.pixels_per_word))",
                                    "return 0xFFFFFFFF << (32 * ((pixel + 1) % chip.pixels_per_word))"),
    "2K limited to 1024 pixels": ('CHIP_2K = Chip("2k", 0x534B, 2048,', 'CHIP_2K = Chip("2k", 0x534B, 1024,'),
    "a write clears the other half": ("return (memory_word & ~mask) | (shifted & mask)", "return shifted & mask"),
}

CHECKS_2K = {
    check_2k_registers: "11-bit PIXELS in the 2K",
    check_2k_limits: "limit at twice the line",
    check_2k_words: "odd pixel in the lower half",
    check_2k_full_record: "2K limited to 1024 pixels",
    check_2k_repeats: "a write clears the other half",
}


def broken_copy(name):
    old, new = MUTANTS[name]
    assert MODEL_SOURCE.count(old) == 1, f"mutant {name} does not apply"
    module = types.ModuleType(f"stanwood_model_broken_{len(name)}")
    module.__dict__["__name__"] = module.__name__
    sys.modules[module.__name__] = module
    exec(compile(MODEL_SOURCE.replace(old, new), f"<{name}>", "exec"), module.__dict__)
    return module


def test_2k_reference():
    for check in CHECKS_2K:
        check(model)


def test_2k_checks_fail_on_broken_copies():
    for check, name in CHECKS_2K.items():
        try:
            check(broken_copy(name))
        except AssertionError:
            continue
        raise AssertionError(f"{check.__name__} passes on broken copy '{name}'")


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__} {error}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
