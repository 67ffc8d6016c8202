#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from dataclasses import dataclass, field
from itertools import zip_longest

TEST_MODE_PORT = "test_mode"
PERIOD_NS = 40.0
CLOCK_RISE_NS = 0.0
CLOCK_FALL_NS = 20.0
INPUT_NS = 5.0
STROBE_NS = 30.0
RESET_VECTORS = 3
WRAP = 64
MAX_REPORTED = 12

TABLE = "scan_40ns"
PATTERN = "stanwood_scan"
BURST = "stanwood_burst"
LOAD_UNLOAD = "load_unload"
CAPTURE = {"clock": "capture_clock", "reset": "capture_reset"}
TEST_SETUP = "test_setup"

EXPECT_WFC = str.maketrans("01X", "LHX")
DEFAULT_DESIGN_JSON = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "design125.json")


class FormatError(Exception):
    pass


class StilError(Exception):
    pass


# PATTERN FILE
@dataclass
class Chain:
    index: int
    scan_in: str
    scan_out: str
    length: int
    cells: list = field(default_factory=list)


@dataclass
class Pattern:
    index: int
    kind: str
    si: list
    pi: str
    po: str
    so: list


@dataclass
class PatternFile:
    path: str
    design: str = ""
    netlist: str = ""
    shift: int = 0
    clock: str = ""
    reset: str = ""
    scan_enable: str = ""
    inputs: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    chains: list = field(default_factory=list)
    shift_pi: str = ""
    chaintest_si: list = field(default_factory=list)
    chaintest_so: list = field(default_factory=list)
    patterns: list = field(default_factory=list)
    timing: tuple = None
    vectors: list = field(default_factory=list)


class Records:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as source:
                lines = source.read().splitlines()
        except OSError as error:
            raise FormatError(f"{path}: {error.strerror}")
        self.records = [(number, line.split()) for number, line in enumerate(lines, 1)
                        if line.strip() and not line.startswith("#")]
        self.index = 0
        self.line = 0

    def peek(self):
        return self.records[self.index][1][0] if self.index < len(self.records) else None

    def take(self, keyword, count=None):
        if self.index >= len(self.records):
            raise FormatError(f"{self.path}: file ends where '{keyword}' is expected")
        self.line, fields = self.records[self.index]
        if fields[0] != keyword:
            self.fail(f"expected '{keyword}', found '{fields[0]}'")
        if count is not None and len(fields) - 1 != count:
            self.fail(f"'{keyword}' has {len(fields) - 1} fields, expected {count}")
        self.index += 1
        return fields[1:]

    def fail(self, message):
        raise FormatError(f"{self.path}:{self.line}: {message}")

    def number(self, text, what):
        if not text.isdigit():
            self.fail(f"{what} '{text}' is not a number")
        return int(text)

    def string(self, text, length, alphabet, what):
        if len(text) != length:
            self.fail(f"{what} has {len(text)} characters, expected {length}")
        extra = set(text) - set(alphabet)
        if extra:
            self.fail(f"{what} holds '{''.join(sorted(extra))}', only '{alphabet}' allowed")
        return text

    def ports(self, keyword):
        fields = self.take(keyword)
        if not fields:
            self.fail(f"'{keyword}' has no count")
        count = self.number(fields[0], f"{keyword} count")
        names = fields[1:]
        if len(names) != count:
            self.fail(f"'{keyword}' lists {len(names)} ports, its count says {count}")
        for name in names:
            if re.search(r"[\"'\s]", name):
                self.fail(f"port name {name} cannot be quoted in STIL")
        if len(set(names)) != len(names):
            self.fail(f"'{keyword}' lists a port twice")
        return names

    def per_chain(self, keyword, chains, length, alphabet):
        strings = []
        for chain in range(chains):
            fields = self.take(keyword, 2)
            if fields[0] != str(chain):
                self.fail(f"'{keyword}' for chain {fields[0]}, expected chain {chain}")
            strings.append(self.string(fields[1], length, alphabet, f"{keyword} {chain}"))
        return strings


def read_patterns(path):
    records = Records(path)
    result = PatternFile(path)

    # header
    if records.take("STANWOOD-PATTERNS", 1) != ["1"]:
        records.fail("only version 1 of the pattern format is known")
    result.design = records.take("design", 1)[0]
    if records.peek() == "timing":
        return read_vector_section(records, result)
    result.netlist = records.take("netlist", 1)[0]
    result.shift = records.number(records.take("shift", 1)[0], "shift")
    result.clock = records.take("clock", 1)[0]
    result.reset = records.take("reset", 1)[0]
    result.scan_enable = records.take("scan_enable", 1)[0]
    result.inputs = records.ports("inputs")
    result.outputs = records.ports("outputs")
    both = set(result.inputs) & set(result.outputs)
    if both:
        records.fail(f"ports both input and output: {' '.join(sorted(both))}")
    for port in (result.clock, result.reset, result.scan_enable, TEST_MODE_PORT):
        if port not in result.inputs:
            records.fail(f"{port} is not among the inputs")

    # chains
    while records.peek() == "chain":
        fields = records.take("chain", 4)
        index = len(result.chains)
        if fields[0] != str(index):
            records.fail(f"chain {fields[0]} where chain {index} is expected")
        length = records.number(fields[3], "chain length")
        chain = Chain(index, fields[1], fields[2], length)
        if chain.scan_in not in result.inputs or chain.scan_in in (result.clock, result.reset, result.scan_enable):
            records.fail(f"scan input {chain.scan_in} is not a data input")
        if chain.scan_out not in result.outputs:
            records.fail(f"scan output {chain.scan_out} is not an output")
        if not 1 <= length <= result.shift:
            records.fail(f"chain {index} length {length} is outside 1 to {result.shift}")
        result.chains.append(chain)
    if not result.chains:
        records.fail("no chains")
    if len({chain.scan_in for chain in result.chains}) != len(result.chains) or \
            len({chain.scan_out for chain in result.chains}) != len(result.chains):
        records.fail("two chains share a scan port")
    if result.shift != max(chain.length for chain in result.chains):
        records.fail(f"shift {result.shift} differs from the longest chain")
    for chain in result.chains:
        fields = records.take("cells")
        if not fields or fields[0] != str(chain.index):
            records.fail(f"'cells' for chain {chain.index} expected")
        chain.cells = fields[1:]
        if len(chain.cells) != chain.length:
            records.fail(f"chain {chain.index} lists {len(chain.cells)} cells, its length is {chain.length}")
        for cell in chain.cells:
            if '"' in cell:
                records.fail(f"cell name {cell} cannot be quoted in STIL")

    # shift values
    result.shift_pi = records.string(records.take("shift_pi", 1)[0], len(result.inputs), "01", "shift_pi")
    for port in (result.scan_enable, result.reset, TEST_MODE_PORT):
        if result.shift_pi[result.inputs.index(port)] != "1":
            records.fail(f"shift_pi drives {port} 0")

    # chain test
    vectors = records.number(records.take("chaintest", 1)[0], "chaintest")
    if vectors < 2:
        records.fail("the chain test needs at least 2 vectors")
    result.chaintest_si = records.per_chain("ct_si", len(result.chains), vectors, "01")
    result.chaintest_so = records.per_chain("ct_so", len(result.chains), vectors, "01X")

    # patterns
    scan_enable = result.inputs.index(result.scan_enable)
    while records.peek() == "pattern":
        fields = records.take("pattern", 2)
        index = len(result.patterns)
        if fields[0] != str(index):
            records.fail(f"pattern {fields[0]} where pattern {index} is expected")
        if fields[1] not in CAPTURE:
            records.fail(f"pattern type '{fields[1]}' is neither clock nor reset")
        si = records.per_chain("si", len(result.chains), result.shift + 1, "01")
        pi = records.string(records.take("pi", 1)[0], len(result.inputs), "01", "pi")
        if pi[scan_enable] != "0":
            records.fail(f"pi of pattern {index} drives {result.scan_enable} 1")
        po = records.string(records.take("po", 1)[0], len(result.outputs), "01X", "po")
        so = records.per_chain("so", len(result.chains), result.shift + 1, "01X")
        result.patterns.append(Pattern(index, fields[1], si, pi, po, so))
    if not result.patterns:
        records.fail("no patterns")
    records.take("end", 0)
    if records.peek() is not None:
        records.line = records.records[records.index][0]
        records.fail("records after 'end'")
    return result


# A vector file holds functional vectors at its own timing: period, clock rise and fall, input
# change and strobe, in ns. Each v line gives a repeat count, the inputs (P on the clock for a
# pulse) and the expected outputs.
def read_vector_section(records, result):
    fields = records.take("timing", 5)
    for text in fields:
        if not re.fullmatch(r"\d+(\.\d+)?", text):
            records.fail(f"timing value '{text}' is not a time in ns")
    period, rise, fall, change, strobe = (float(text) for text in fields)
    if not (rise < fall < period and change < period and strobe < period) or change in (rise, fall) \
            or strobe == change:
        records.fail("timing: edges out of order, outside the period or coinciding")
    result.timing = (period, rise, fall, change, strobe)
    result.clock = records.take("clock", 1)[0]
    result.inputs = records.ports("inputs")
    result.outputs = records.ports("outputs")
    if set(result.inputs) & set(result.outputs):
        records.fail("a port is both input and output")
    if result.clock not in result.inputs:
        records.fail(f"{result.clock} is not among the inputs")
    clock = result.inputs.index(result.clock)
    total = records.number(records.take("vectors", 1)[0], "vectors")

    label = None
    while records.peek() in ("label", "v"):
        if records.peek() == "label":
            if label is not None:
                records.fail("two labels without a vector between them")
            label = records.take("label", 1)[0]
            continue
        count, driven, expected = records.take("v", 3)
        count = records.number(count, "repeat count")
        if count == 0:
            records.fail("a repeat count of 0")
        records.string(driven, len(result.inputs), "01P", "v inputs")
        if driven[clock] not in "0P" or "P" in driven[:clock] + driven[clock + 1:]:
            records.fail(f"only the clock {result.clock} takes 0 or P")
        records.string(expected, len(result.outputs), "01X", "v outputs")
        result.vectors.append((label, count, driven, expected))
        label = None
    if not result.vectors:
        records.fail("no vectors")
    if label is not None:
        records.fail("a label without vectors")
    if sum(count for _, count, _, _ in result.vectors) != total:
        records.fail(f"vectors {total} differs from the {sum(v[1] for v in result.vectors)} vectors listed")
    records.take("end", 0)
    if records.peek() is not None:
        records.line = records.records[records.index][0]
        records.fail("records after 'end'")
    return result


def load_section_vectors(patterns, si, so):
    inputs = {name: index for index, name in enumerate(patterns.inputs)}
    outputs = {name: index for index, name in enumerate(patterns.outputs)}
    clock = inputs[patterns.clock]
    scan_in = [inputs[chain.scan_in] for chain in patterns.chains]
    scan_out = [outputs[chain.scan_out] for chain in patterns.chains]
    driven = list(patterns.shift_pi)
    expected = ["X"] * len(patterns.outputs)
    unloads = zip(*so) if so else [("X",) * len(scan_out)] * len(si[0])
    for step, (loaded, unloaded) in enumerate(zip(zip(*si), unloads)):
        driven[clock] = "P" if step else "0"
        for position, value in zip(scan_in, loaded):
            driven[position] = value
        for position, value in zip(scan_out, unloaded):
            expected[position] = value
        yield step, "".join(driven) + "|" + "".join(expected)


def pattern_vectors(patterns):
    if patterns.timing:
        section, step = "start", 0
        for label, count, driven, expected in patterns.vectors:
            if label:
                section, step = label, 0
            for _ in range(count):
                yield (section, step), driven + "|" + expected
                step += 1
        return

    inputs = {name: index for index, name in enumerate(patterns.inputs)}
    clock = inputs[patterns.clock]
    reset = inputs[patterns.reset]
    quiet = "X" * len(patterns.outputs)

    # chain test
    for step, vector in load_section_vectors(patterns, patterns.chaintest_si, patterns.chaintest_so):
        yield ("chain test", step), vector

    # patterns
    previous = None
    for pattern in patterns.patterns:
        where = f"pattern {pattern.index} load/unload"
        for step, vector in load_section_vectors(patterns, pattern.si, previous):
            yield (where, step), vector
        driven = list(pattern.pi)
        driven[clock] = "0"
        yield (f"pattern {pattern.index} capture setup", 0), "".join(driven) + "|" + pattern.po
        if pattern.kind == "clock":
            driven[clock] = "P"
        else:
            driven[reset] = "0"
        yield (f"pattern {pattern.index} {pattern.kind} capture", 0), "".join(driven) + "|" + quiet
        previous = pattern.so

    # final unload
    zeros = ["0" * (patterns.shift + 1)] * len(patterns.chains)
    for step, vector in load_section_vectors(patterns, zeros, previous):
        yield ("final unload", step), vector


# WRITER
def quote(name):
    return f'"{name}"'


def vector_data(data, indent):
    if len(data) > 4 and data == data[0] * len(data):
        return f"\\r{len(data)} {data[0]}"
    if len(data) <= WRAP:
        return data
    chunks = [data[start:start + WRAP] for start in range(0, len(data), WRAP)]
    return "\n" + "\n".join(indent + chunk for chunk in chunks)


def assignment(name, data, indent):
    return f"{indent}{quote(name)}={vector_data(data, indent + '  ')};"


def group_expression(names, indent):
    rows = [[]]
    for term in (quote(name) for name in names):
        if rows[-1] and sum(len(item) + 3 for item in rows[-1]) + len(term) > 88:
            rows.append([])
        rows[-1].append(term)
    return "'" + (" +\n" + indent).join(" + ".join(row) for row in rows) + "'"


def signal_groups(patterns):
    clock = patterns.clock
    scan_in = [chain.scan_in for chain in patterns.chains]
    scan_out = [chain.scan_out for chain in patterns.chains]
    groups = {
        "_pi": list(patterns.inputs),
        "_po": list(patterns.outputs),
        "_si": scan_in,
        "_so": scan_out,
        "_pi_data": [name for name in patterns.inputs if name != clock],
        "_pi_rest": [name for name in patterns.inputs if name != clock and name not in scan_in],
        "_po_rest": [name for name in patterns.outputs if name not in scan_out],
    }
    return {name: members for name, members in groups.items() if members}


def values_of(patterns, members, values):
    position = {name: index for index, name in enumerate(patterns.inputs)}
    return "".join(values[position[name]] for name in members)


def write_stil(patterns, grade, out_path):
    if patterns.timing:
        write_vector_stil(patterns, grade, out_path)
        return
    groups = signal_groups(patterns)
    scan_in = {chain.scan_in for chain in patterns.chains}
    scan_out = {chain.scan_out for chain in patterns.chains}
    chains = len(patterns.chains)
    hashes = "#" * chains
    vectors = len(patterns.chaintest_si[0])
    lines = ["STIL 1.0;", ""]

    # header
    lines += ["Header {",
              f'  Title "{patterns.design} {grade} grade, scan test";',
              f"  Source {quote(patterns.path)};",
              f"  Ann {{* netlist {patterns.netlist} *}}",
              f"  Ann {{* {chains} chains, shift {patterns.shift}, chain test {vectors} vectors, "
              f"{len(patterns.patterns)} patterns *}}",
              "}", ""]

    # signals
    lines.append("Signals {")
    for name in patterns.inputs:
        lines.append(f"  {quote(name)} In" + (" { ScanIn; }" if name in scan_in else ";"))
    for name in patterns.outputs:
        lines.append(f"  {quote(name)} Out" + (" { ScanOut; }" if name in scan_out else ";"))
    lines += ["}", "", "SignalGroups {"]
    for name, members in groups.items():
        lines.append(f"  {quote(name)} = {group_expression(members, '    ')};")
    lines += ["}", ""]

    # timing
    lines += ["Timing {",
              f"  WaveformTable {quote(TABLE)} {{",
              f"    Period '{PERIOD_NS:g}ns';",
              "    Waveforms {",
              f"      {quote(patterns.clock)} {{ 0 {{ '{CLOCK_RISE_NS:g}ns' D; }} }}",
              f"      {quote(patterns.clock)} {{ P {{ '{CLOCK_RISE_NS:g}ns' U; '{CLOCK_FALL_NS:g}ns' D; }} }}",
              f"      {quote('_pi_data')} {{ 01 {{ '{INPUT_NS:g}ns' D/U; }} }}",
              f"      {quote('_po')} {{ LHX {{ '0ns' X; '{STROBE_NS:g}ns' L/H/X; }} }}",
              "    }", "  }", "}", ""]

    # scan structures
    lines.append("ScanStructures {")
    for chain in patterns.chains:
        lines += [f"  ScanChain {quote('chain' + str(chain.index))} {{",
                  f"    ScanLength {chain.length};",
                  "    ScanCells"]
        lines += [f"      {quote(cell)}" for cell in chain.cells]
        lines[-1] += ";"
        lines += [f"    ScanIn {quote(chain.scan_in)};",
                  f"    ScanOut {quote(chain.scan_out)};",
                  f"    ScanEnable {quote(patterns.scan_enable)};",
                  f"    ScanMasterClock {quote(patterns.clock)};",
                  "  }"]
    lines += ["}", ""]

    # burst
    lines += [f"PatternBurst {quote(BURST)} {{", f"  PatList {{ {quote(PATTERN)}; }}", "}", "",
              "PatternExec {", f"  PatternBurst {quote(BURST)};", "}", ""]

    # procedures
    # Every procedure sets all signals in its first vector, so none depends on the state a caller leaves.
    quiet = "X" * len(patterns.outputs)
    rest = [f'{quote(patterns.clock)}=0;']
    if "_pi_rest" in groups:
        rest.append(f'{quote("_pi_rest")}={vector_data(values_of(patterns, groups["_pi_rest"], patterns.shift_pi), "")};')
    if "_po_rest" in groups:
        rest.append(f'{quote("_po_rest")}={vector_data("X" * len(groups["_po_rest"]), "")};')
    data_inputs = len(groups["_pi_data"])
    lines += ["Procedures {",
              f"  {quote(LOAD_UNLOAD)} {{",
              f"    W {quote(TABLE)};",
              f"    V {{ {' '.join(rest)} \"_si\"={hashes}; \"_so\"={hashes}; }}",
              f"    Shift {{ V {{ {quote(patterns.clock)}=P; \"_si\"={hashes}; \"_so\"={hashes}; }} }}",
              "  }"]
    for kind, name in CAPTURE.items():
        capture = f"{quote(patterns.clock)}=P;" if kind == "clock" else f"{quote(patterns.reset)}=0;"
        lines += [f"  {quote(name)} {{",
                  f"    W {quote(TABLE)};",
                  f"    V {{ {quote(patterns.clock)}=0; \"_pi_data\"={vector_data('#' * data_inputs, '')}; "
                  f"\"_po\"={vector_data('#' * len(quiet), '')}; }}",
                  f"    V {{ {capture} \"_po\"={vector_data(quiet, '')}; }}",
                  "  }"]
    lines += ["}", ""]

    # test setup
    setup = list(patterns.shift_pi)
    setup[patterns.inputs.index(patterns.reset)] = "0"
    lines += ["MacroDefs {",
              f"  {quote(TEST_SETUP)} {{",
              f"    Ann {{* {TEST_MODE_PORT} and {patterns.scan_enable} high, {patterns.reset} low for "
              f"{RESET_VECTORS} vectors, clock quiet *}}",
              f"    W {quote(TABLE)};",
              f"    V {{ {quote(patterns.clock)}=0; \"_pi_data\"="
              f"{vector_data(values_of(patterns, groups['_pi_data'], setup), '')}; \"_po\"={vector_data(quiet, '')}; }}"]
    lines += [f"    V {{ {quote(patterns.reset)}=0; }}"] * (RESET_VECTORS - 1)
    lines += [f"    V {{ {quote(patterns.reset)}=1; }}", "  }", "}", ""]

    # pattern block
    def load_call(label, si, so):
        call = [f"  {quote(label)}: Call {quote(LOAD_UNLOAD)} {{"]
        for chain, data in zip(patterns.chains, si):
            call.append(assignment(chain.scan_in, data, "    "))
        for chain, data in zip(patterns.chains, so):
            call.append(assignment(chain.scan_out, data.translate(EXPECT_WFC), "    "))
        return call + ["  }"]

    lines += [f"Pattern {quote(PATTERN)} {{",
              f"  W {quote(TABLE)};",
              f"  {quote(TEST_SETUP)}: Macro {quote(TEST_SETUP)};",
              "  Ann {* chain test *}"]
    lines += load_call("chain test", patterns.chaintest_si, patterns.chaintest_so)
    unknown = ["X" * (patterns.shift + 1)] * chains
    previous = unknown
    for pattern in patterns.patterns:
        lines.append(f"  Ann {{* pattern {pattern.index} {pattern.kind} *}}")
        lines += load_call(f"pattern {pattern.index}", pattern.si, previous)
        lines += [f"  Call {quote(CAPTURE[pattern.kind])} {{",
                  assignment("_pi_data", values_of(patterns, groups["_pi_data"], pattern.pi), "    "),
                  assignment("_po", pattern.po.translate(EXPECT_WFC), "    "),
                  "  }"]
        previous = pattern.so
    lines.append("  Ann {* final unload *}")
    lines += load_call("final unload", ["0" * (patterns.shift + 1)] * chains, previous)
    lines += ["}", ""]

    with open(out_path, "w") as out:
        out.write("\n".join(lines))


# A run of equal vectors becomes one V in a Loop. Every V sets all signals.
def write_vector_stil(patterns, grade, out_path):
    period, rise, fall, change, strobe = patterns.timing
    name = os.path.splitext(os.path.basename(patterns.path))[0]
    table = f"func_{period:g}ns"
    groups = signal_groups(patterns)
    total = sum(count for _, count, _, _ in patterns.vectors)
    lines = ["STIL 1.0;", "",
             "Header {",
             f'  Title "{patterns.design} {grade} grade, {name}";',
             f"  Source {quote(patterns.path)};",
             f"  Ann {{* {total} vectors of {period:g} ns *}}",
             "}", "", "Signals {"]
    lines += [f"  {quote(signal)} In;" for signal in patterns.inputs]
    lines += [f"  {quote(signal)} Out;" for signal in patterns.outputs]
    lines += ["}", "", "SignalGroups {"]
    for group in ("_pi", "_po", "_pi_data"):
        lines.append(f"  {quote(group)} = {group_expression(groups[group], '    ')};")
    lines += ["}", "",
              "Timing {",
              f"  WaveformTable {quote(table)} {{",
              f"    Period '{period:g}ns';",
              "    Waveforms {",
              f"      {quote(patterns.clock)} {{ 0 {{ '{rise:g}ns' D; }} }}",
              f"      {quote(patterns.clock)} {{ P {{ '{rise:g}ns' U; '{fall:g}ns' D; }} }}",
              f"      {quote('_pi_data')} {{ 01 {{ '{change:g}ns' D/U; }} }}",
              f"      {quote('_po')} {{ LHX {{ '0ns' X; '{strobe:g}ns' L/H/X; }} }}",
              "    }", "  }", "}", "",
              f"PatternBurst {quote(name + '_burst')} {{", f"  PatList {{ {quote(name)}; }}", "}", "",
              "PatternExec {", f"  PatternBurst {quote(name + '_burst')};", "}", "",
              f"Pattern {quote(name)} {{",
              f"  W {quote(table)};"]
    for label, count, driven, expected in patterns.vectors:
        if label:
            lines.append(f"  Ann {{* {label} *}}")
        vector = f'V {{ "_pi"={vector_data(driven, "")}; "_po"={vector_data(expected.translate(EXPECT_WFC), "")}; }}'
        lines.append(f"  Loop {count} {{ {vector} }}" if count > 1 else f"  {vector}")
    lines += ["}", ""]
    with open(out_path, "w") as out:
        out.write("\n".join(lines))


# STIL READER
@dataclass
class Statement:
    kind: str
    line: int
    label: str = None
    name: str = None
    assigns: list = None
    body: list = None
    text: str = None
    compiled: list = None
    count: int = None


@dataclass
class Stil:
    path: str
    header: dict = field(default_factory=dict)
    signals: dict = field(default_factory=dict)
    groups: dict = field(default_factory=dict)
    tables: dict = field(default_factory=dict)
    chains: list = field(default_factory=list)
    bursts: dict = field(default_factory=dict)
    exec_burst: str = None
    procedures: dict = field(default_factory=dict)
    macros: dict = field(default_factory=dict)
    patterns: dict = field(default_factory=dict)
    blocks: list = field(default_factory=list)


class Scanner:
    SKIP = re.compile(r"(?:\s+|//[^\n]*|/\*.*?\*/)+", re.S)
    TOKEN = re.compile(r"\"[^\"\n]*\"|'[^']*'|\{\*.*?\*\}|[A-Za-z0-9_.]+|[{};=:/]", re.S)
    IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")
    WFC_WORD = re.compile(r"[A-Za-z0-9#]+")

    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.pos = 0
        self.start = 0
        self.line_pos = 0
        self.line_number = 1

    def skip(self):
        match = self.SKIP.match(self.text, self.pos)
        if match:
            self.pos = match.end()

    def at_end(self):
        self.skip()
        return self.pos >= len(self.text)

    def next(self):
        self.skip()
        self.start = self.pos
        if self.pos >= len(self.text):
            self.fail("unexpected end of file")
        match = self.TOKEN.match(self.text, self.pos)
        if not match:
            self.fail(f"cannot read {self.text[self.pos:self.pos + 24]!r}")
        self.pos = match.end()
        return match.group()

    def peek(self):
        position, start = self.pos, self.start
        token = None if self.at_end() else self.next()
        self.pos, self.start = position, start
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            self.fail(f"expected '{wanted}', found '{token}'")

    def name(self):
        token = self.next()
        if token.startswith('"'):
            return token[1:-1]
        if self.IDENTIFIER.fullmatch(token):
            return token
        self.fail(f"expected a name, found '{token}'")

    def integer(self):
        token = self.next()
        if not token.isdigit():
            self.fail(f"expected an integer, found '{token}'")
        return int(token)

    def time(self):
        token = self.next()
        match = re.fullmatch(r"'(\d+(?:\.\d+)?)ns'", token)
        if not match:
            self.fail(f"unsupported time expression {token}")
        return float(match.group(1))

    def annotation(self):
        token = self.next()
        if not token.startswith("{*"):
            self.fail(f"expected an annotation, found '{token}'")
        return token[2:-2].strip()

    def data(self):
        self.skip()
        self.start = self.pos
        end = self.text.find(";", self.pos)
        if end < 0:
            self.fail("vector data without ';'")
        words = self.text[self.pos:end].split()
        self.pos = end + 1
        values = []
        index = 0
        while index < len(words):
            word = words[index]
            if word.startswith("\\r"):
                if not word[2:].isdigit() or index + 1 >= len(words):
                    self.fail(f"bad repeat '{word}' in vector data")
                repeated = words[index + 1]
                if not self.WFC_WORD.fullmatch(repeated):
                    self.fail(f"bad vector data '{repeated}'")
                values.append(repeated * int(word[2:]))
                index += 2
            else:
                if not self.WFC_WORD.fullmatch(word):
                    self.fail(f"bad vector data '{word}'")
                values.append(word)
                index += 1
        if not values:
            self.fail("empty vector data")
        return "".join(values)

    def line(self):
        if self.start < self.line_pos:
            self.line_pos, self.line_number = 0, 1
        self.line_number += self.text.count("\n", self.line_pos, self.start)
        self.line_pos = self.start
        return self.line_number

    def fail(self, message):
        raise StilError(f"{self.path}:{self.line()}: {message}")


def parse_header(scanner, stil):
    scanner.expect("{")
    while (token := scanner.next()) != "}":
        if token in ("Title", "Date", "Source"):
            text = scanner.next()
            if not text.startswith('"'):
                scanner.fail(f"{token} needs a quoted string")
            stil.header[token] = text[1:-1]
            scanner.expect(";")
        elif token == "Ann":
            scanner.annotation()
        elif token == "History":
            scanner.expect("{")
            while (inner := scanner.next()) != "}":
                if inner != "Ann":
                    scanner.fail(f"unsupported History statement '{inner}'")
                scanner.annotation()
        else:
            scanner.fail(f"unsupported Header statement '{token}'")


def parse_signals(scanner, stil):
    scanner.expect("{")
    while scanner.peek() != "}":
        name = scanner.name()
        if name in stil.signals:
            scanner.fail(f"signal {name} declared twice")
        direction = scanner.next()
        if direction not in ("In", "Out"):
            scanner.fail(f"signal {name}: unsupported type '{direction}'")
        attributes = set()
        token = scanner.next()
        if token == "{":
            while (attribute := scanner.next()) != "}":
                if attribute not in ("ScanIn", "ScanOut"):
                    scanner.fail(f"signal {name}: unsupported attribute '{attribute}'")
                attributes.add(attribute)
                if scanner.peek() != ";":
                    scanner.integer()
                scanner.expect(";")
        elif token != ";":
            scanner.fail(f"signal {name}: expected ';' or '{{', found '{token}'")
        stil.signals[name] = (direction, attributes)
    scanner.next()


def resolve(scanner, stil, name):
    if name in stil.signals:
        return [name]
    if name in stil.groups:
        return stil.groups[name]
    scanner.fail(f"{name} is neither a signal nor a group")


def parse_signal_groups(scanner, stil):
    scanner.expect("{")
    while scanner.peek() != "}":
        name = scanner.name()
        if name in stil.groups or name in stil.signals:
            scanner.fail(f"group {name} defined twice or named as a signal")
        scanner.expect("=")
        expression = scanner.next()
        if not expression.startswith("'"):
            scanner.fail(f"group {name}: expected a quoted signal expression")
        terms = re.findall(r"\"[^\"]*\"|[^\s\"+]+|\+", expression[1:-1])
        if not terms or len(terms) % 2 == 0 or any(term != "+" for term in terms[1::2]):
            scanner.fail(f"group {name}: only sums of signal names are supported")
        members = []
        for term in terms[0::2]:
            members += resolve(scanner, stil, term.strip('"'))
        if len(set(members)) != len(members):
            scanner.fail(f"group {name} holds a signal twice")
        stil.groups[name] = members
        scanner.expect(";")
    scanner.next()


def parse_timing(scanner, stil):
    scanner.expect("{")
    while (token := scanner.next()) != "}":
        if token != "WaveformTable":
            scanner.fail(f"unsupported Timing statement '{token}'")
        name = scanner.name()
        if name in stil.tables:
            scanner.fail(f"WaveformTable {name} defined twice")
        table = {"period": None, "waveforms": {}, "line": scanner.line()}
        scanner.expect("{")
        while (entry := scanner.next()) != "}":
            if entry == "Period":
                table["period"] = scanner.time()
                scanner.expect(";")
            elif entry == "Waveforms":
                parse_waveforms(scanner, stil, table["waveforms"])
            else:
                scanner.fail(f"unsupported WaveformTable statement '{entry}'")
        if table["period"] is None:
            scanner.fail(f"WaveformTable {name} has no Period")
        stil.tables[name] = table


def parse_waveforms(scanner, stil, waveforms):
    scanner.expect("{")
    while scanner.peek() != "}":
        signals = resolve(scanner, stil, scanner.name())
        scanner.expect("{")
        while scanner.peek() != "}":
            characters = scanner.next()
            if not re.fullmatch(r"[A-Za-z0-9]+", characters) or len(set(characters)) != len(characters):
                scanner.fail(f"bad waveform characters '{characters}'")
            scanner.expect("{")
            events = [[] for _ in characters]
            while scanner.peek() != "}":
                at = scanner.time()
                choices = [scanner.next()]
                while (token := scanner.next()) == "/":
                    choices.append(scanner.next())
                if token != ";":
                    scanner.fail(f"expected ';' after events, found '{token}'")
                if len(choices) == 1:
                    choices *= len(characters)
                if len(choices) != len(characters):
                    scanner.fail(f"{len(choices)} events for {len(characters)} waveform characters")
                for index, event in enumerate(choices):
                    if event not in ("D", "U", "L", "H", "X"):
                        scanner.fail(f"unsupported event '{event}'")
                    events[index].append((at, event))
            scanner.next()
            for character, wave in zip(characters, events):
                for signal in signals:
                    if character in waveforms.setdefault(signal, {}):
                        scanner.fail(f"waveform {character} of {signal} defined twice")
                    waveforms[signal][character] = tuple(wave)
        scanner.next()
    scanner.next()


def parse_scan_structures(scanner, stil):
    scanner.expect("{")
    while (token := scanner.next()) != "}":
        if token != "ScanChain":
            scanner.fail(f"unsupported ScanStructures statement '{token}'")
        chain = {"name": scanner.name(), "line": scanner.line()}
        scanner.expect("{")
        while (entry := scanner.next()) != "}":
            if entry in chain:
                scanner.fail(f"{entry} given twice in chain {chain['name']}")
            if entry == "ScanLength":
                chain[entry] = scanner.integer()
                scanner.expect(";")
            elif entry in ("ScanIn", "ScanOut", "ScanEnable", "ScanMasterClock"):
                chain[entry] = scanner.name()
                scanner.expect(";")
            elif entry == "ScanCells":
                cells = []
                while scanner.peek() != ";":
                    cells.append(scanner.name())
                scanner.next()
                chain[entry] = cells
            else:
                scanner.fail(f"unsupported ScanChain statement '{entry}'")
        stil.chains.append(chain)


def parse_pattern_burst(scanner, stil):
    name = scanner.name()
    scanner.expect("{")
    scanner.expect("PatList")
    scanner.expect("{")
    members = []
    while scanner.peek() != "}":
        members.append(scanner.name())
        scanner.expect(";")
    scanner.next()
    scanner.expect("}")
    stil.bursts[name] = members


def parse_pattern_exec(scanner, stil):
    scanner.expect("{")
    scanner.expect("PatternBurst")
    stil.exec_burst = scanner.name()
    scanner.expect(";")
    scanner.expect("}")


def parse_assigns(scanner, stil):
    scanner.expect("{")
    assigns = []
    while scanner.peek() != "}":
        name = scanner.name()
        signals = resolve(scanner, stil, name)
        scanner.expect("=")
        assigns.append((name, signals, scanner.data(), scanner.line()))
    scanner.next()
    return assigns


def parse_body(scanner, stil, vectors_only=False):
    scanner.expect("{")
    body = []
    while (token := scanner.next()) != "}":
        label = None
        if scanner.peek() == ":" and (token.startswith('"') or Scanner.IDENTIFIER.fullmatch(token)):
            label = token.strip('"')
            scanner.next()
            token = scanner.next()
        statement = Statement(token, scanner.line(), label)
        if token == "V":
            statement.assigns = parse_assigns(scanner, stil)
        elif vectors_only:
            scanner.fail(f"only V statements are supported in a Shift, found '{token}'")
        elif token == "W":
            statement.name = scanner.name()
            scanner.expect(";")
        elif token == "Shift":
            statement.body = parse_body(scanner, stil, vectors_only=True)
        elif token == "Loop":
            statement.count = scanner.integer()
            statement.body = parse_body(scanner, stil)
        elif token in ("Call", "Macro"):
            statement.name = scanner.name()
            if scanner.peek() == "{":
                statement.assigns = parse_assigns(scanner, stil)
            else:
                scanner.expect(";")
                statement.assigns = []
        elif token == "Ann":
            if label:
                scanner.fail("a label on an annotation")
            statement.text = scanner.annotation()
        else:
            scanner.fail(f"unsupported statement '{token}'")
        body.append(statement)
    return body


def parse_named_bodies(scanner, stil, into):
    scanner.expect("{")
    while scanner.peek() != "}":
        name = scanner.name()
        if name in into:
            scanner.fail(f"{name} defined twice")
        into[name] = parse_body(scanner, stil)
    scanner.next()


def parse_pattern(scanner, stil):
    name = scanner.name()
    if name in stil.patterns:
        scanner.fail(f"Pattern {name} defined twice")
    stil.patterns[name] = parse_body(scanner, stil)


BLOCKS = {
    "Header": parse_header,
    "Signals": parse_signals,
    "SignalGroups": parse_signal_groups,
    "Timing": parse_timing,
    "ScanStructures": parse_scan_structures,
    "PatternBurst": parse_pattern_burst,
    "PatternExec": parse_pattern_exec,
    "Procedures": lambda scanner, stil: parse_named_bodies(scanner, stil, stil.procedures),
    "MacroDefs": lambda scanner, stil: parse_named_bodies(scanner, stil, stil.macros),
    "Pattern": parse_pattern,
}


VECTOR_BLOCKS = ("Header", "Signals", "SignalGroups", "Timing", "PatternBurst", "PatternExec", "Pattern")


def parse_stil(path, required=tuple(BLOCKS)):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise StilError(f"{path}: {error.strerror}")
    scanner = Scanner(path, text)
    scanner.expect("STIL")
    if scanner.next() != "1.0":
        scanner.fail("only STIL 1.0 is supported")
    scanner.expect(";")
    stil = Stil(path)
    while not scanner.at_end():
        block = scanner.next()
        if block not in BLOCKS:
            scanner.fail(f"unsupported block '{block}'")
        if block in stil.blocks:
            scanner.fail(f"second {block} block")
        stil.blocks.append(block)
        BLOCKS[block](scanner, stil)
    missing = [block for block in required if block not in stil.blocks]
    if missing:
        raise StilError(f"{path}: missing block(s): {', '.join(missing)}")
    return stil


# EXPANSION
class Expander:
    def __init__(self, stil):
        self.stil = stil
        self.names = list(stil.signals)
        self.index = {name: position for position, name in enumerate(self.names)}

    def fail(self, where, message):
        raise StilError(f"{self.stil.path}:{where}: {message}")

    def compile(self, statement):
        fixed, drawn = [], []
        for name, signals, data, line in statement.assigns:
            if len(data) != len(signals):
                self.fail(line, f"{name} has {len(data)} values for {len(signals)} signals")
            for signal, character in zip(signals, data):
                if character == "#":
                    drawn.append(self.index[signal])
                else:
                    fixed.append((self.index[signal], character))
        positions = [position for position, _ in fixed] + drawn
        if len(set(positions)) != len(positions):
            self.fail(statement.line, "a signal is given two values in one vector")
        statement.compiled = (fixed, drawn)

    def parameters(self, statement):
        parameters = {}
        for name, signals, data, line in statement.assigns:
            if len(data) % len(signals):
                self.fail(line, f"{name}: {len(data)} values do not fill {len(signals)} signals")
            for offset, signal in enumerate(signals):
                if self.index[signal] in parameters:
                    self.fail(line, f"data for {signal} given twice")
                parameters[self.index[signal]] = [data[offset::len(signals)], 0, signal]
        return parameters

    def vectors(self, pattern_name, plain=False):
        state = [None] * len(self.names)
        context = {"table": None, "state": state, "parameters": None}
        for statement in self.stil.patterns[pattern_name]:
            if plain:
                if statement.kind not in ("W", "V", "Loop", "Ann"):
                    self.fail(statement.line, f"{statement.kind} in a vector pattern is outside the supported subset")
            elif statement.kind in ("V", "Shift", "Loop"):
                self.fail(statement.line, "vectors in the Pattern block itself are outside the supported subset")
            if statement.kind == "Macro" and statement.name != TEST_SETUP:
                self.fail(statement.line, f"Macro {statement.name}: only {TEST_SETUP} is supported")
            tag = (statement.kind, statement.label, statement.name, statement.line)
            yield from self.run([statement], context, tag)

    def run(self, body, context, tag):
        for statement in body:
            kind = statement.kind
            if kind == "W":
                if statement.name not in self.stil.tables:
                    self.fail(statement.line, f"no WaveformTable {statement.name}")
                context["table"] = statement.name
            elif kind == "V":
                yield tag, self.vector(statement, context)
            elif kind == "Shift":
                yield from self.shift(statement, context, tag)
            elif kind == "Loop":
                for _ in range(statement.count):
                    yield from self.run(statement.body, context, tag)
            elif kind in ("Call", "Macro"):
                definitions = self.stil.procedures if kind == "Call" else self.stil.macros
                if statement.name not in definitions:
                    self.fail(statement.line, f"{kind} of undefined {statement.name}")
                parameters = self.parameters(statement)
                if kind == "Call":
                    inner = {"table": None, "state": [None] * len(self.names), "parameters": parameters}
                else:
                    inner = {"table": context["table"], "state": context["state"], "parameters": parameters}
                yield from self.run(definitions[statement.name], inner, tag)
                for data, used, signal in parameters.values():
                    if used != len(data):
                        self.fail(statement.line, f"{kind} {statement.name}: {len(data) - used} of "
                                                  f"{len(data)} values for {signal} left unused")
                context["state"][:] = inner["state"]
                if kind == "Macro":
                    context["table"] = inner["table"]

    def vector(self, statement, context):
        if statement.compiled is None:
            self.compile(statement)
        fixed, drawn = statement.compiled
        state = context["state"]
        for position, character in fixed:
            state[position] = character
        if drawn:
            parameters = context["parameters"] or {}
            for position in drawn:
                entry = parameters.get(position)
                if entry is None:
                    self.fail(statement.line, f"'#' for {self.names[position]} without data")
                if entry[1] >= len(entry[0]):
                    self.fail(statement.line, f"data for {self.names[position]} used up")
                state[position] = entry[0][entry[1]]
                entry[1] += 1
        if context["table"] is None:
            self.fail(statement.line, "vector before any W statement")
        if None in state:
            missing = [self.names[position] for position, value in enumerate(state) if value is None]
            self.fail(statement.line, f"no value for {', '.join(missing[:4])}"
                                      + (f" and {len(missing) - 4} more" if len(missing) > 4 else ""))
        return context["table"], "".join(state)

    def shift(self, statement, context, tag):
        consumed = {}
        for inner in statement.body:
            if inner.compiled is None:
                self.compile(inner)
            for position in inner.compiled[1]:
                consumed[position] = consumed.get(position, 0) + 1
        if not consumed:
            self.fail(statement.line, "Shift without '#' data")
        parameters = context["parameters"] or {}
        counts = set()
        for position, per_pass in consumed.items():
            if position not in parameters:
                self.fail(statement.line, f"Shift uses {self.names[position]} without data")
            data, used, _ = parameters[position]
            left = len(data) - used
            if left % per_pass:
                self.fail(statement.line, f"{left} values left for {self.names[position]} do not fill the Shift")
            counts.add(left // per_pass)
        if len(counts) != 1:
            self.fail(statement.line, f"scan data of unequal lengths in one Shift: {sorted(counts)} passes")
        passes = counts.pop()
        if len(statement.body) > 1 or max(consumed.values()) > 1:
            for _ in range(passes):
                for inner in statement.body:
                    yield tag, self.vector(inner, context)
            return

        if passes == 0:
            return

        # one vector per pass, the common case
        inner = statement.body[0]
        yield tag, self.vector(inner, context)
        fixed, drawn = inner.compiled
        state = context["state"]
        table = context["table"]
        columns = zip(*(parameters[position][0][parameters[position][1]:] for position in drawn))
        for column in columns:
            for position, character in fixed:
                state[position] = character
            for position, character in zip(drawn, column):
                state[position] = character
            yield tag, (table, "".join(state))
        for position in drawn:
            parameters[position][1] = len(parameters[position][0])


# CHECK
class Timing:
    def __init__(self, stil, patterns):
        self.stil = stil
        self.names = list(stil.signals)
        position = {name: index for index, name in enumerate(self.names)}
        self.order = [position[name] for name in patterns.inputs + patterns.outputs]
        self.inputs = len(patterns.inputs)
        self.clock = patterns.inputs.index(patterns.clock)
        self.period, self.rise, self.fall, self.change, self.strobe = \
            patterns.timing or (PERIOD_NS, CLOCK_RISE_NS, CLOCK_FALL_NS, INPUT_NS, STROBE_NS)
        self.cache = {}

    def canonical(self, table_name, state):
        key = (table_name, state)
        if key not in self.cache:
            self.cache[key] = self.evaluate(table_name, state)
        return self.cache[key]

    def evaluate(self, table_name, state):
        table = self.stil.tables[table_name]
        problems = []
        if table["period"] != self.period:
            problems.append(f"period of {table_name} is {table['period']:g} ns, expected {self.period:g} ns")
        symbols = []
        for slot, position in enumerate(self.order):
            name = self.names[position]
            character = state[position]
            wave = table["waveforms"].get(name, {}).get(character)
            if wave is None:
                problems.append(f"{name}: waveform '{character}' is not defined in {table_name}")
                symbols.append("?")
                continue
            shown = ", ".join(f"{event} at {at:g} ns" for at, event in wave) or "no events"
            if slot == self.clock:
                pulse = ((self.rise, "U"), (self.fall, "D"))
                quiet = ((self.rise, "D"),)
                symbol = "P" if any(event == "U" for _, event in wave) else "0"
                if wave not in (pulse, quiet) or any(event in "LHX" for _, event in wave):
                    problems.append(f"{name}: waveform '{character}' of {table_name} is {shown}, expected "
                                    f"U at {self.rise:g} ns, D at {self.fall:g} ns or D at {self.rise:g} ns")
            elif slot < self.inputs:
                drives = [event for _, event in wave if event in "DU"]
                symbol = {"D": "0", "U": "1"}.get(drives[-1] if drives else None, "?")
                if wave not in (((self.change, "D"),), ((self.change, "U"),)):
                    problems.append(f"{name}: waveform '{character}' of {table_name} is {shown}, "
                                    f"expected D or U at {self.change:g} ns")
            else:
                strobes = [(at, event) for at, event in wave if event in "LH"]
                if any(event in "DU" for _, event in wave):
                    problems.append(f"{name}: waveform '{character}' of {table_name} drives an output")
                if not strobes:
                    symbol = "X"
                else:
                    symbol = {"L": "0", "H": "1"}[strobes[-1][1]]
                    if len(strobes) != 1 or strobes[0][0] != self.strobe:
                        problems.append(f"{name}: waveform '{character}' of {table_name} is {shown}, "
                                        f"expected a strobe at {self.strobe:g} ns")
            symbols.append(symbol)
        flat = "".join(symbols[:self.inputs]) + "|" + "".join(symbols[self.inputs:])
        return flat, tuple(problems)


def stil_place(tag, step):
    kind, label, name, line = tag
    where = f'"{label}": ' if label else ""
    return f"STIL {where}{kind}{f' {name}' if name else ''} at line {line}, vector {step}"


def differences(patterns, got, wanted):
    names = patterns.inputs + ["|"] + patterns.outputs
    return ", ".join(f"{name} STIL {have} patterns {want}"
                     for name, have, want in zip(names, got, wanted) if have != want)


def check_structure(stil, patterns, errors):
    inputs, outputs = set(patterns.inputs), set(patterns.outputs)
    scan_in = {chain.scan_in for chain in patterns.chains}
    scan_out = {chain.scan_out for chain in patterns.chains}

    # header
    title = stil.header.get("Title", "")
    if patterns.design not in title or "grade" not in title:
        errors.append(f"Header Title '{title}' does not name the design {patterns.design} and its grade")
    source = stil.header.get("Source", "")
    if os.path.basename(source) != os.path.basename(patterns.path):
        errors.append(f"Header Source '{source}' is not the pattern file {patterns.path}")

    # signals
    for name in sorted(set(stil.signals) - inputs - outputs):
        errors.append(f"Signals: {name} is not a port of the pattern file")
    for name in patterns.inputs + patterns.outputs:
        if name not in stil.signals:
            errors.append(f"Signals: port {name} is missing")
            continue
        direction, attributes = stil.signals[name]
        wanted = "In" if name in inputs else "Out"
        if direction != wanted:
            errors.append(f"Signals: {name} is {direction}, expected {wanted}")
        marks = ({"ScanIn"} if name in scan_in else set()) | ({"ScanOut"} if name in scan_out else set())
        if attributes != marks:
            errors.append(f"Signals: {name} carries {sorted(attributes) or 'no scan attribute'}, "
                          f"expected {sorted(marks) or 'none'}")

    # groups
    wanted_groups = {"_pi": patterns.inputs, "_po": patterns.outputs}
    if patterns.chains:
        wanted_groups.update({"_si": [chain.scan_in for chain in patterns.chains],
                              "_so": [chain.scan_out for chain in patterns.chains]})
    for name, members in wanted_groups.items():
        if stil.groups.get(name) != members:
            errors.append(f"SignalGroups: {name} is not {' + '.join(members[:4])}"
                          + (" ..." if len(members) > 4 else ""))

    # scan structures
    if len(stil.chains) != len(patterns.chains):
        errors.append(f"ScanStructures has {len(stil.chains)} chains, the pattern file {len(patterns.chains)}")
    for chain, scan in zip(patterns.chains, stil.chains):
        label = f"ScanChain {scan['name']} (line {scan['line']})"
        for key in ("ScanLength", "ScanIn", "ScanOut", "ScanCells"):
            if key not in scan:
                errors.append(f"{label} has no {key}")
        if scan.get("ScanLength") != chain.length:
            errors.append(f"{label}: ScanLength {scan.get('ScanLength')}, chain {chain.index} of the "
                          f"pattern file has {chain.length} cells")
        if scan.get("ScanIn") != chain.scan_in or scan.get("ScanOut") != chain.scan_out:
            errors.append(f"{label}: ScanIn {scan.get('ScanIn')} ScanOut {scan.get('ScanOut')}, expected "
                          f"{chain.scan_in} {chain.scan_out}")
        cells = scan.get("ScanCells", [])
        if len(cells) != scan.get("ScanLength"):
            errors.append(f"{label}: {len(cells)} ScanCells for ScanLength {scan.get('ScanLength')}")
        if cells != chain.cells:
            first = next(index for index, (have, want) in enumerate(zip_longest(cells, chain.cells)) if have != want)
            errors.append(f"{label}: ScanCells differ from the cells of chain {chain.index} in the pattern file "
                          f"from cell {first} ({cells[first] if first < len(cells) else 'none'})")
        if scan.get("ScanEnable", patterns.scan_enable) != patterns.scan_enable:
            errors.append(f"{label}: ScanEnable {scan['ScanEnable']}, expected {patterns.scan_enable}")
        if scan.get("ScanMasterClock", patterns.clock) != patterns.clock:
            errors.append(f"{label}: ScanMasterClock {scan['ScanMasterClock']}, expected {patterns.clock}")

    if any(name not in stil.signals for name in patterns.inputs + patterns.outputs):
        return None

    # burst
    if stil.exec_burst not in stil.bursts:
        errors.append(f"PatternExec names burst {stil.exec_burst}, which is not defined")
        return None
    members = stil.bursts[stil.exec_burst]
    if len(members) != 1 or members[0] not in stil.patterns:
        errors.append(f"PatternBurst {stil.exec_burst} must list exactly one defined Pattern, lists {members}")
        return None
    pattern_name = members[0]

    # labels and annotations
    body = stil.patterns[pattern_name]
    labels = [statement.label for statement in body if statement.label]
    if len(set(labels)) != len(labels):
        errors.append("Pattern block: a label is used twice")
    numbered = [label for label in labels if label.startswith("pattern ")]
    wanted = [f"pattern {pattern.index}" for pattern in patterns.patterns]
    if numbered != wanted:
        errors.append(f"Pattern block: labels {numbered[:3]}... do not count the {len(wanted)} patterns in order")
    notes = [tuple(statement.text.split()[1:]) for statement in body
             if statement.kind == "Ann" and statement.text.startswith("pattern ")]
    wanted_notes = [(str(pattern.index), pattern.kind) for pattern in patterns.patterns]
    if notes != wanted_notes:
        first = next((f"{have} for {want}" for have, want in zip_longest(notes, wanted_notes) if have != want), "")
        errors.append(f"Pattern block: annotations of index and type differ from the pattern file ({first})")
    return pattern_name


def check_setup(vectors, patterns, errors):
    inputs = patterns.inputs
    test_mode = inputs.index(TEST_MODE_PORT)
    scan_enable = inputs.index(patterns.scan_enable)
    reset = inputs.index(patterns.reset)
    clock = inputs.index(patterns.clock)
    levels = ""
    for step, (flat, _) in enumerate(vectors):
        driven, expected = flat.split("|")
        if driven[clock] != "0" or driven[test_mode] != "1" or driven[scan_enable] != "1":
            errors.append(f"{TEST_SETUP} vector {step}: needs the clock quiet, {TEST_MODE_PORT} 1 and "
                          f"{patterns.scan_enable} 1")
        if set(expected) != {"X"}:
            errors.append(f"{TEST_SETUP} vector {step}: compares an output")
        levels += driven[reset]
    if not re.fullmatch(r"0+1+", levels):
        errors.append(f"{TEST_SETUP}: {patterns.reset} runs {levels or 'nothing'}, expected low then high")


def check_labels(stil, pattern_name, patterns, errors):
    notes = [statement.text for statement in stil.patterns[pattern_name] if statement.kind == "Ann"]
    labels = [label for label, _, _, _ in patterns.vectors if label]
    if notes != labels:
        first = next((f"'{have}' for '{want}'" for have, want in zip_longest(notes, labels) if have != want), "")
        errors.append(f"Pattern block: annotations differ from the pattern file's labels ({first})")


def check(patterns_path, stil_path):
    patterns = read_patterns(patterns_path)
    plain = patterns.timing is not None
    stil = parse_stil(stil_path, VECTOR_BLOCKS if plain else tuple(BLOCKS))
    errors = []
    pattern_name = check_structure(stil, patterns, errors)
    if pattern_name is None:
        return errors or ["no Pattern block to expand"], {}

    expander = Expander(stil)
    timing = Timing(stil, patterns)
    produced = expander.vectors(pattern_name, plain)

    # test setup
    setup = []
    first = next(produced, None)
    if plain:
        check_labels(stil, pattern_name, patterns, errors)
    while not plain and first is not None and first[0][0] == "Macro":
        tag, (table, state) = first
        setup.append(timing.canonical(table, state))
        first = next(produced, None)
    if not setup and not plain:
        errors.append(f"Pattern block does not begin with Macro {TEST_SETUP}")
    if not plain:
        check_setup(setup, patterns, errors)
    for _, problems in setup:
        for problem in problems:
            errors.append(f"{TEST_SETUP}: {problem}")

    # vector stream
    def remaining():
        if first is not None:
            yield first
        yield from produced

    stil_stream = remaining()
    file_stream = pattern_vectors(patterns)
    count = 0
    mismatches = 0
    timing_faults = 0
    seen_problems = set()
    steps = {}
    after = "" if plain else f" after {TEST_SETUP}"
    for got, wanted in zip_longest(stil_stream, file_stream):
        if got is None or wanted is None:
            if got is None:
                extra = 1 + sum(1 for _ in file_stream)
                errors.append(f"vector counts differ: STIL {count}{after}, pattern file {count + extra}; "
                              f"the STIL ends before {wanted[0][0]} vector {wanted[0][1]}")
            else:
                extra = 1 + sum(1 for _ in stil_stream)
                errors.append(f"vector counts differ: STIL {count + extra}{after}, pattern file {count}; "
                              f"the STIL goes on at {stil_place(got[0], steps.get(got[0], 0))}")
            break
        tag, (table, state) = got
        step = steps.get(tag, 0)
        steps[tag] = step + 1
        flat, problems = timing.canonical(table, state)
        (section, section_step), vector = wanted
        if problems:
            timing_faults += 1
            for problem in problems:
                if problem not in seen_problems:
                    seen_problems.add(problem)
                    errors.append(f"timing, vector {count} ({section} vector {section_step}, "
                                  f"{stil_place(tag, step)}): {problem}")
        if flat != vector:
            mismatches += 1
            if mismatches <= MAX_REPORTED:
                errors.append(f"vector {count} ({section} vector {section_step}, {stil_place(tag, step)}): "
                              f"{differences(patterns, flat, vector)}")
        count += 1
    if mismatches > MAX_REPORTED:
        errors.append(f"{mismatches - MAX_REPORTED} more vectors differ")
    if timing_faults:
        errors.append(f"{timing_faults} vectors off the {'vector' if plain else 'scan'} timing")
    summary = {"setup": len(setup), "vectors": count, "mismatches": mismatches,
               "tables": len(stil.tables), "chains": len(stil.chains),
               "timing": (timing.period, timing.rise, timing.fall, timing.change, timing.strobe)}
    return errors, summary


# COMMAND LINE
def grade_of(design_json, design, clock):
    try:
        with open(design_json) as source:
            config = json.load(source)
    except (OSError, ValueError) as error:
        raise FormatError(f"{design_json}: {error}")
    if config.get("top") != design:
        raise FormatError(f"{design_json} describes {config.get('top')}, the patterns are for {design}")
    periods = [entry.get("period_ns") for entry in config.get("clocks", []) if entry.get("port") == clock]
    if len(periods) != 1 or not periods[0]:
        raise FormatError(f"{design_json} gives no single period for {clock}")
    return f"{1000.0 / periods[0]:g} MHz"


def main():
    parser = argparse.ArgumentParser(description="Write the scan patterns as STIL, or check a STIL file against them.")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--patterns", required=True)
    write.add_argument("--out", required=True)
    write.add_argument("--grade", help="grade named in the title, such as '125 MHz'; by default from the design JSON")
    write.add_argument("--design-json", default=DEFAULT_DESIGN_JSON)
    verify = commands.add_parser("check")
    verify.add_argument("--patterns", required=True)
    verify.add_argument("--stil", required=True)
    arguments = parser.parse_args()

    if arguments.command == "write":
        try:
            patterns = read_patterns(arguments.patterns)
            grade = arguments.grade or grade_of(arguments.design_json, patterns.design, patterns.clock)
            write_stil(patterns, grade, arguments.out)
        except (FormatError, OSError) as error:
            print(f"ERROR {error}")
            print("stil: no STIL written")
            return 1
        if patterns.timing:
            print(f"stil: wrote {arguments.out}: {sum(v[1] for v in patterns.vectors)} vectors of "
                  f"{patterns.timing[0]:g} ns")
        else:
            print(f"stil: wrote {arguments.out}: {len(patterns.chains)} chains, shift {patterns.shift}, "
                  f"{len(patterns.patterns)} patterns")
        return 0

    try:
        errors, summary = check(arguments.patterns, arguments.stil)
    except (FormatError, StilError) as error:
        print(f"ERROR {error}")
        print("STIL CHECK FAIL")
        return 1

    for error in errors:
        print(f"ERROR {error}")
    if errors:
        print(f"STIL CHECK FAIL ({len(errors)} error{'s' if len(errors) > 1 else ''})")
        return 1
    print(f"stil check: {arguments.stil} against {arguments.patterns}")
    period, rise, fall, change, strobe = summary["timing"]
    if summary["chains"]:
        print(f"  {summary['chains']} chains, {summary['tables']} waveform table(s), {TEST_SETUP} {summary['setup']} vectors")
    else:
        print(f"  functional vectors, {summary['tables']} waveform table(s)")
    print(f"  {summary['vectors']} vectors equal, each with period {period:g} ns, clock {rise:g}/"
          f"{fall:g} ns, inputs at {change:g} ns, strobe at {strobe:g} ns")
    print("STIL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
