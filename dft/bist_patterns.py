#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass

# TESTER TIMING
# One vector is one adc_clk period of the 125 MHz grade. The clock pulses in every vector, the other
# inputs change 2 ns after its rising edge, inside the ADC's 1.0 to 4.5 ns window, and the outputs
# are strobed at 7 ns.
PERIOD_NS = 8
CLOCK_RISE_NS = 0
CLOCK_FALL_NS = 4
INPUT_NS = 2
STROBE_NS = 7

# SPI on the vector grid: spi_sck is low for 4 vectors and high for 4 (64 ns, 15.625 MHz). The
# 20 MHz limit's 50 ns period does not fall on the 8 ns grid, and 56 ns would leave a 24 ns high
# time, shorter than the 25 ns that the SPI constraints assume. spi_mosi changes with the falling
# edge, 32 ns clear of each rising edge. spi_cs_n falls 32 ns before the first rising edge and
# rises 64 ns after the last, and stays high for 8 vectors (64 ns) between frames.
SCK_LOW = 4
SCK_HIGH = 4
SCK_PERIOD = SCK_LOW + SCK_HIGH
CS_LAG = 8
CS_GAP = 8

# spi_miso changes on the falling edge of spi_sck and is valid 15 ns later. It is strobed 2 vectors
# ahead of the rising edge, 21 ns after the fall and 11 ns before the master's own sampling edge.
MISO_STROBE_AHEAD = 2

# RESET
RESET_VECTORS = 4
FIRST_FRAME_VECTORS = 13        # 104 ns, the first frame may start 100 ns after rst_n rises

# REGISTERS
ID = 0x00
MBIST_CONTROL = 0x50
MBIST_INJECT = 0x51
MBIST_STATUS = 0x52
MBIST_FAIL_ADDR = 0x53
MBIST_FAIL_INFO = 0x54
MBIST_REASON = 0x55
KEY = 0x4D
START = 0x01
INJECT = 0x02
BUSY = 1 << 9
DONE = 1 << 10
STATUS_INJECT = 1 << 14

# MEMORY TEST TIMING
# A register write takes effect within 60 ns of the 24th rising edge, and a read samples the
# register at the 8th.
LINE_WORDS = 1024
LINE_MACROS = range(6)
FIRST_ACCESS = 3
LINE_COMPARE_DELAY = 3
STOP_CYCLES = 6
ELEMENT_OFFSET = {1: 1, 2: 3, 3: 5, 4: 7, 5: 9}
WRITE_EFFECT_CYCLES = 8
MARGIN_CYCLES = 64

# CHIPS
# The 2K's line memories run element 6, the masked-write check, between the two backgrounds, so
# its test is longer and its background 1 starts later. Its full test also reads BUSY 64 cycles
# before the end, since a DONE read alone would pass a test without element 6. Its injected fail is
# made in element 6, where the record also gives the step and both halves.
MASKED_ELEMENT = 6
MASKED_STEP_CYCLES = 8
FAIL_INFO_LOWER = 1 << 10
FAIL_INFO_UPPER = 1 << 11


@dataclass(frozen=True)
class Chip:
    name: str
    title: str                     # after the pattern's name in the file's comment
    id_value: int
    test_cycles: int
    background_cycles: tuple       # line memories' first edge of each background, from the start
    inject_macro: int
    inject_address: int
    inject_element: int
    inject_background: int
    busy_read: bool                # read BUSY shortly before the end of the full test


CHIPS = {
    "stanwood125": Chip("stanwood125", "", 0x5350, 22533, (FIRST_ACCESS, FIRST_ACCESS + 11 * LINE_WORDS),
                        3, 0x15A, 4, 1, False),                # detector 2, bank 1; r1, w0, descending
    "stanwood2k": Chip("stanwood2k", " of Stanwood-PCD 2K", 0x534B, 30725,
                       (FIRST_ACCESS, FIRST_ACCESS + 19 * LINE_WORDS),
                       3, 0x15A, MASKED_ELEMENT, 0, True),     # step 0 of element 6
}

INPUTS = (["adc_clk", "frame_sync", "line_sync", "rst_n", "scan_en", "spi_cs_n", "spi_mosi", "spi_sck", "test_mode"]
          + [f"adc_d{channel}[{bit}]" for channel in range(4) for bit in range(8)])
OUTPUTS = (["host_clk", "host_valid", "spi_miso", "status_irq", "status_lock"]
           + [f"host_data[{bit}]" for bit in range(8)])
QUIET_OUTPUTS = ["host_valid", "status_irq", "status_lock"] + [f"host_data[{bit}]" for bit in range(8)]


class Pattern:
    def __init__(self, name):
        self.name = name
        self.pins = {name: "0" for name in INPUTS}
        self.pins["adc_clk"] = "P"
        self.pins["spi_cs_n"] = "1"
        self.quiet = False
        self.records = []
        self.vectors = 0
        self.label = None
        self.write_edge = None

    def mark(self, label):
        self.label = label

    def vector(self, count=1, miso="X", **changes):
        self.pins.update(changes)
        if count <= 0:
            return
        expected = {name: "X" for name in OUTPUTS}
        if self.quiet:
            expected.update({name: "0" for name in QUIET_OUTPUTS})
        if self.pins["spi_cs_n"] == "0":
            expected["spi_miso"] = miso
        driven = "".join(self.pins[name] for name in INPUTS)
        observed = "".join(expected[name] for name in OUTPUTS)
        if self.label is None and self.records and self.records[-1][2:] == [driven, observed]:
            self.records[-1][1] += count
        else:
            self.records.append([self.label, count, driven, observed])
        self.label = None
        self.vectors += count

    # SPI FRAMES
    def frame(self, bits, expected):
        self.vector(spi_cs_n="0", spi_sck="0", spi_mosi=bits[0], count=0)
        for bit, miso in zip(bits, expected):
            self.vector(count=SCK_LOW - MISO_STROBE_AHEAD, spi_sck="0", spi_mosi=bit)
            self.vector(miso=miso)
            self.vector(count=MISO_STROBE_AHEAD - 1)
            self.vector(count=SCK_HIGH, spi_sck="1")
        self.vector(count=CS_LAG - SCK_HIGH, spi_sck="0", spi_mosi="0")
        self.vector(count=CS_GAP, spi_cs_n="1")

    def write(self, address, data, name):
        self.mark(f"write_{name}_{data:04x}")
        bits = f"1{address:07b}{data:016b}"
        self.write_edge = self.vectors + 23 * SCK_PERIOD + SCK_LOW
        self.frame(bits, "0" * len(bits))

    def read(self, address, data, name):
        self.mark(f"read_{name}_{data:04x}")
        bits = f"0{address:07b}" + "0" * 24
        self.frame(bits, "0" * 16 + f"{data:016b}")

    # RESET
    # The simulator resets an asynchronously reset flop only at an edge of its reset, and spi_cs_n
    # high holds the SPI's shift logic in reset from the start. So rst_n falls a second time with an
    # empty frame open, which gives every reset an edge, and the chip is then released again.
    def reset(self):
        self.mark("reset")
        self.vector(count=RESET_VECTORS, rst_n="0")
        self.vector(count=FIRST_FRAME_VECTORS, rst_n="1")
        self.mark("reset_with_frame_open")
        self.vector(count=SCK_LOW, spi_cs_n="0")
        self.vector(count=RESET_VECTORS, rst_n="0")
        self.vector(count=RESET_VECTORS, spi_cs_n="1")
        self.mark("release")
        self.vector(rst_n="1")
        self.quiet = True
        self.vector(count=FIRST_FRAME_VECTORS - 1)

    # Puts the 8th rising edge of the next read the given number of cycles after the 24th rising
    # edge of the last write.
    def wait_after_write(self, cycles, name):
        count = self.write_edge + cycles - (7 * SCK_PERIOD + SCK_LOW) - self.vectors
        assert count > 0, f"{name}: the next read cannot sample {cycles} cycles after the write"
        self.mark(name)
        self.vector(count=count)

    def lines(self):
        out = []
        for label, count, driven, observed in self.records:
            if label:
                out.append(f"label {label}")
            out.append(f"v {count} {driven} {observed}")
        return out


def injected_read_edge(chip):
    if chip.inject_element == MASKED_ELEMENT:
        return FIRST_ACCESS + 11 * LINE_WORDS + 1 + MASKED_STEP_CYCLES * chip.inject_address
    descending = chip.inject_element in (3, 4)
    order = LINE_WORDS - 1 - chip.inject_address if descending else chip.inject_address
    return (chip.background_cycles[chip.inject_background] + ELEMENT_OFFSET[chip.inject_element] * LINE_WORDS
            + 2 * order)


def injected_fail_info(chip):
    info = chip.inject_background << 7 | chip.inject_element << 4 | chip.inject_macro
    if chip.name == "stanwood2k":
        info |= FAIL_INFO_LOWER | FAIL_INFO_UPPER
    return info


def full_test(chip):
    pattern = Pattern("mbist_full")
    pattern.reset()
    pattern.read(ID, chip.id_value, "ID")
    pattern.write(MBIST_CONTROL, KEY << 8 | START, "MBIST_CONTROL")
    done = chip.test_cycles + WRITE_EFFECT_CYCLES + MARGIN_CYCLES
    if chip.busy_read:
        pattern.wait_after_write(chip.test_cycles - MARGIN_CYCLES, "wait_before_end")
        pattern.read(MBIST_STATUS, BUSY, "MBIST_STATUS")
        # The read's frame goes on for 208 cycles after it samples, so DONE is read later.
        done += 4 * MARGIN_CYCLES
    pattern.wait_after_write(done, "wait_for_test")
    pattern.read(MBIST_STATUS, DONE, "MBIST_STATUS")
    pattern.read(MBIST_FAIL_ADDR, 0, "MBIST_FAIL_ADDR")
    pattern.read(MBIST_FAIL_INFO, 0, "MBIST_FAIL_INFO")
    pattern.read(MBIST_REASON, 0, "MBIST_REASON")
    return pattern


def injected_fail(chip):
    assert chip.inject_macro in LINE_MACROS
    pattern = Pattern("mbist_inject")
    pattern.reset()
    pattern.read(ID, chip.id_value, "ID")
    inject = 0x4000 | chip.inject_macro << 10 | chip.inject_address
    pattern.write(MBIST_INJECT, inject, "MBIST_INJECT")
    pattern.read(MBIST_INJECT, inject & 0x3FFF, "MBIST_INJECT")
    command = KEY << 8 | chip.inject_background << 7 | chip.inject_element << 4 | INJECT | START
    pattern.write(MBIST_CONTROL, command, "MBIST_CONTROL")
    stop = injected_read_edge(chip) + LINE_COMPARE_DELAY + STOP_CYCLES
    pattern.wait_after_write(stop + WRITE_EFFECT_CYCLES + MARGIN_CYCLES, "wait_for_stop")
    pattern.read(MBIST_STATUS, STATUS_INJECT | DONE | 1 << chip.inject_macro, "MBIST_STATUS")
    pattern.read(MBIST_FAIL_ADDR, chip.inject_address, "MBIST_FAIL_ADDR")
    pattern.read(MBIST_FAIL_INFO, injected_fail_info(chip), "MBIST_FAIL_INFO")
    pattern.read(MBIST_REASON, 0, "MBIST_REASON")
    return pattern


def write(pattern, chip, path):
    lines = ["STANWOOD-PATTERNS 1",
             f"# {pattern.name}{chip.title}, written by dft/bist_patterns.py",
             "design stanwood",
             f"timing {PERIOD_NS} {CLOCK_RISE_NS} {CLOCK_FALL_NS} {INPUT_NS} {STROBE_NS}",
             "clock adc_clk",
             f"inputs {len(INPUTS)} " + " ".join(INPUTS),
             f"outputs {len(OUTPUTS)} " + " ".join(OUTPUTS),
             f"vectors {pattern.vectors}"]
    lines += pattern.lines()
    lines.append("end")
    with open(path + ".new", "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description="Write the memory test's tester patterns in the pattern format.")
    parser.add_argument("--out", required=True, help="folder for mbist_full.txt and mbist_inject.txt")
    parser.add_argument("--chip", choices=sorted(CHIPS), default="stanwood125")
    arguments = parser.parse_args()
    chip = CHIPS[arguments.chip]
    os.makedirs(arguments.out, exist_ok=True)
    for pattern in (full_test(chip), injected_fail(chip)):
        path = os.path.join(arguments.out, f"{pattern.name}.txt")
        write(pattern, chip, path)
        print(f"bist patterns: wrote {path}: {pattern.vectors} vectors, "
              f"{pattern.vectors * PERIOD_NS / 1000.0:.1f} us at {PERIOD_NS} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
