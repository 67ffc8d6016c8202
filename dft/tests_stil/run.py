#!/usr/bin/env python3
import os
import random
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
STIL = os.path.join(ROOT, "dft", "stil.py")
OUT = os.path.join("build", "stil-test")
SMALL = os.path.join("dft", "tests_stil", "small_patterns.txt")
VECTORS = os.path.join("dft", "tests_stil", "small_vectors.txt")


def run(*arguments):
    result = subprocess.run([sys.executable, STIL, *arguments], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def replace_once(text, old, new, after=""):
    start = text.index(after) if after else 0
    position = text.index(old, start)
    return text[:position] + new + text[position + len(old):]


# BROKEN STIL FILES
def flip_scan_in(text):
    return replace_once(text, '"adc_d3[1]"=11010;', '"adc_d3[1]"=11110;', after='"pattern 1": Call')


def flip_expected(text):
    return replace_once(text, '"_po"=XXXHLXHXLHHXL;', '"_po"=XXXHLXHXLHLXL;')


def late_clock_in_one_vector(text):
    table = ('  WaveformTable "scan_40ns_late" {\n'
             "    Period '40ns';\n"
             "    Waveforms {\n"
             "      \"adc_clk\" { 0 { '0ns' D; } }\n"
             "      \"adc_clk\" { P { '0ns' U; '25ns' D; } }\n"
             "      \"_pi_data\" { 01 { '5ns' D/U; } }\n"
             "      \"_po\" { LHX { '0ns' X; '30ns' L/H/X; } }\n"
             "    }\n"
             "  }\n")
    procedure = ('  "capture_clock_late" {\n'
                 '    W "scan_40ns";\n'
                 '    V { "adc_clk"=0; "_pi_data"=\\r40 #; "_po"=\\r13 #; }\n'
                 '    W "scan_40ns_late";\n'
                 '    V { "adc_clk"=P; "_po"=\\r13 X; }\n'
                 '  }\n')
    text = replace_once(text, "Timing {\n", "Timing {\n" + table)
    text = replace_once(text, "Procedures {\n", "Procedures {\n" + procedure)
    return replace_once(text, 'Call "capture_clock" {', 'Call "capture_clock_late" {', after='"pattern 2": Call')


def late_strobe(text):
    return replace_once(text, "'30ns' L/H/X;", "'35ns' L/H/X;")


def longer_chain(text):
    return replace_once(text, "ScanLength 4;", "ScanLength 5;")


def short_scan_data(text):
    return replace_once(text, '"adc_d3[1]"=01100;', '"adc_d3[1]"=0110;', after='"pattern 0": Call')


def extra_capture(text):
    capture = text[text.index('  Call "capture_clock" {'):]
    capture = capture[:capture.index("  }\n") + 4]
    return replace_once(text, capture, capture + capture)


def unknown_statement(text):
    return replace_once(text, '  Ann {* final unload *}\n', '  Stop;\n  Ann {* final unload *}\n')


def no_pattern_exec(text):
    start = text.index("PatternExec {")
    return text[:start] + text[text.index("}\n", start) + 2:]


def flip_pattern_file(text):
    return replace_once(text, "po XXX10X1X011X0", "po XXX10X1X001X0")


STIL_CASES = [
    ("scan-in bit flipped", flip_scan_in, "adc_d3[1] STIL 1 patterns 0"),
    ("expected output flipped", flip_expected, "spi_miso STIL 0 patterns 1"),
    ("one vector's clock falls at 25 ns", late_clock_in_one_vector, "D at 25 ns"),
    ("strobe moved to 35 ns", late_strobe, "expected a strobe at 30 ns"),
    ("chain 0 ScanLength 4 to 5", longer_chain, "ScanLength 5"),
    ("scan-in data one bit short", short_scan_data, "unequal lengths"),
    ("a capture repeated", extra_capture, "differ"),
    ("unknown statement", unknown_statement, "unsupported statement 'Stop'"),
    ("PatternExec removed", no_pattern_exec, "missing block(s): PatternExec"),
]


# BROKEN VECTOR STIL FILES
def flip_vector_expected(text):
    return replace_once(text, '"_po"=XLHLLLLLLLLLL;', '"_po"=XLLLLLLLLLLLL;')


def flip_vector_input(text):
    return replace_once(text, "P0010011000000000000000000000000000000000", "P0010001000000000000000000000000000000000")


def longer_loop(text):
    return replace_once(text, "Loop 6 {", "Loop 7 {")


def vector_strobe_moved(text):
    return replace_once(text, "'7ns' L/H/X;", "'6ns' L/H/X;")


def vector_clock_late(text):
    return replace_once(text, "P { '0ns' U; '4ns' D; }", "P { '0ns' U; '5ns' D; }")


def label_changed(text):
    return replace_once(text, "Ann {* frame *}", "Ann {* frames *}")


VECTOR_CASES = [
    ("vector: expected output flipped", flip_vector_expected, "spi_miso STIL 0 patterns 1"),
    ("vector: spi_mosi input flipped", flip_vector_input, "spi_mosi STIL 0 patterns 1"),
    ("vector: Loop 6 to 7", longer_loop, "vector counts differ"),
    ("vector: strobe moved to 6 ns", vector_strobe_moved, "expected a strobe at 7 ns"),
    ("vector: clock falls at 5 ns", vector_clock_late, "D at 4 ns"),
    ("vector: annotation changed", label_changed, "annotations differ"),
]


# LARGE FILE
def write_large(path, patterns, seed=1):
    generator = random.Random(seed)
    inputs = (["adc_clk"] + [f"adc_d{channel}[{bit}]" for channel in range(4) for bit in range(7, -1, -1)]
              + ["spi_sck", "spi_cs_n", "spi_mosi", "line_sync", "frame_sync", "rst_n", "test_mode", "scan_en"])
    outputs = ([f"host_data[{bit}]" for bit in range(7, -1, -1)]
               + ["host_valid", "host_clk", "spi_miso", "status_lock", "status_irq"])
    lengths = [1028, 1028, 1027, 1027]
    shift = max(lengths)
    chaintest = shift + 9

    def bits(count, alphabet="01"):
        return "".join(generator.choices(alphabet, k=count))

    shift_pi = ["0"] * len(inputs)
    for port in ("rst_n", "test_mode", "scan_en"):
        shift_pi[inputs.index(port)] = "1"
    lines = ["STANWOOD-PATTERNS 1", "design stanwood", "netlist build/layout/5_final.v", f"shift {shift}",
             "clock adc_clk", "reset rst_n", "scan_enable scan_en",
             f"inputs {len(inputs)} " + " ".join(inputs), f"outputs {len(outputs)} " + " ".join(outputs)]
    lines += [f"chain {chain} adc_d3[{chain}] host_data[{chain}] {length}" for chain, length in enumerate(lengths)]
    lines += [f"cells {chain} " + " ".join(f"u_core.u_part{chain}.bits[{cell}]$_DFF_PN0_" for cell in range(length))
              for chain, length in enumerate(lengths)]
    lines += ["shift_pi " + "".join(shift_pi), f"chaintest {chaintest}"]
    lines += [f"ct_si {chain} {bits(chaintest)}" for chain in range(4)]
    lines += [f"ct_so {chain} {bits(chaintest, '01X')}" for chain in range(4)]
    for index in range(patterns):
        lines.append(f"pattern {index} {'reset' if index % 7 == 3 else 'clock'}")
        lines += [f"si {chain} {bits(shift + 1)}" for chain in range(4)]
        pi = list(bits(len(inputs)))
        pi[inputs.index("scan_en")] = "0"
        lines += ["pi " + "".join(pi), "po " + bits(len(outputs), "01X")]
        lines += [f"so {chain} {bits(shift + 1, '01X')}" for chain in range(4)]
    lines.append("end")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    os.chdir(ROOT)
    os.makedirs(OUT, exist_ok=True)
    failures = 0

    def report(name, expected, status, output, fragment=None):
        nonlocal failures
        found = fragment is None or fragment in output
        good = (status == 0) == (expected == "pass") and found
        failures += not good
        errors = [line for line in output.splitlines() if line.startswith("ERROR")]
        shown = errors[0] if errors else output.strip().splitlines()[-1] if output.strip() else "(no output)"
        print(f"{'ok  ' if good else 'FAIL'} {name:<38} expect {expected:<4} got {'pass' if status == 0 else 'fail'}")
        print(f"     {shown[:200]}")

    # good file
    good = os.path.join(OUT, "small.stil")
    status, output = run("write", "--patterns", SMALL, "--out", good)
    report("write small", "pass", status, output)
    status, output = run("check", "--patterns", SMALL, "--stil", good)
    report("check small", "pass", status, output, "STIL CHECK PASS")
    with open(good) as source:
        text = source.read()

    # broken STIL
    for number, (name, edit, fragment) in enumerate(STIL_CASES, 1):
        broken = os.path.join(OUT, f"broken_{number}.stil")
        with open(broken, "w") as out:
            out.write(edit(text))
        status, output = run("check", "--patterns", SMALL, "--stil", broken)
        report(name, "fail", status, output, fragment)

    # broken inputs
    with open(SMALL) as source:
        changed = flip_pattern_file(source.read())
    os.makedirs(os.path.join(OUT, "changed"), exist_ok=True)
    changed_path = os.path.join(OUT, "changed", os.path.basename(SMALL))
    with open(changed_path, "w") as out:
        out.write(changed)
    status, output = run("check", "--patterns", changed_path, "--stil", good)
    report("pattern file po bit flipped", "fail", status, output, "host_clk STIL 1 patterns 0")
    status, output = run("check", "--patterns", SMALL, "--stil", os.path.join(OUT, "absent.stil"))
    report("STIL file missing", "fail", status, output, "No such file")

    # vector file
    good_vectors = os.path.join(OUT, "small_vectors.stil")
    status, output = run("write", "--patterns", VECTORS, "--out", good_vectors)
    report("write small vectors", "pass", status, output)
    status, output = run("check", "--patterns", VECTORS, "--stil", good_vectors)
    report("check small vectors", "pass", status, output, "STIL CHECK PASS")
    with open(good_vectors) as source:
        text = source.read()
    for number, (name, edit, fragment) in enumerate(VECTOR_CASES, 1):
        broken = os.path.join(OUT, f"broken_vectors_{number}.stil")
        with open(broken, "w") as out:
            out.write(edit(text))
        status, output = run("check", "--patterns", VECTORS, "--stil", broken)
        report(name, "fail", status, output, fragment)

    # size
    large = os.path.join(OUT, "large_patterns.txt")
    large_stil = os.path.join(OUT, "large.stil")
    write_large(large, 500)
    started = time.monotonic()
    status, output = run("write", "--patterns", large, "--out", large_stil)
    written = time.monotonic()
    report(f"write 4 x 1028, 500 patterns ({written - started:.1f} s)", "pass", status, output)
    status, output = run("check", "--patterns", large, "--stil", large_stil)
    report(f"check 4 x 1028, 500 patterns ({time.monotonic() - written:.1f} s)", "pass", status, output,
           "STIL CHECK PASS")

    print(f"stil tests: {'PASS' if failures == 0 else f'FAIL ({failures} cases)'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
