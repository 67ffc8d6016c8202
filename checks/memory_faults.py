#!/usr/bin/env python3
"""Memory test on the chip with faulty macro models, each run against the reference model."""

import argparse
import re
import shlex
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import mbist_model as model  # noqa: E402

Fault = model.Fault


@dataclass(frozen=True)
class NetFault:
    macro: int
    bit: int           # the A_BM pin whose net is held
    value: int


@dataclass(frozen=True)
class Case:
    name: str
    faults: tuple
    injection: model.Injection = None
    net: NetFault = None


# CASES OF THE STANDARD CHIP
# Two or more of every kind, over both shapes, several macros, addresses and bits. The twin cases
# put one fault in two line memories, so both fail at the same edge and the lower macro is recorded,
# or in a line and a coefficient memory, whose earlier compare is recorded. The injected cases stop
# at the first fail, injected or real, and an injection that names no read changes nothing.
# Coupling inside a word between bits of opposite parity is found by the checkerboard alone, and
# between bits of equal parity by neither background (the escape case, no fail expected).
STANDARD_CASES = (
    Case("fault_free", ()),
    Case("stuck0_line", (Fault("stuck", 0, 0, 0, value=0),)),
    Case("stuck1_line", (Fault("stuck", 5, 1023, 31, value=1),)),
    Case("stuck0_coef", (Fault("stuck", 6, 17, 40, value=0),)),
    Case("stuck1_coef", (Fault("stuck", 8, 63, 63, value=1),)),
    Case("transition_up_line", (Fault("transition_up", 1, 512, 7),)),
    Case("transition_up_coef", (Fault("transition_up", 7, 1, 62),)),
    Case("transition_down_line", (Fault("transition_down", 4, 300, 16),)),
    Case("transition_down_coef", (Fault("transition_down", 6, 40, 1),)),
    Case("alias_also_line", (Fault("alias_also", 2, 5, 0, 700, 0),)),
    Case("alias_also_coef", (Fault("alias_also", 8, 50, 0, 12, 0),)),
    Case("alias_instead_line", (Fault("alias_instead", 3, 900, 0, 899, 0),)),
    Case("alias_instead_coef", (Fault("alias_instead", 7, 0, 0, 63, 0),)),
    Case("inversion_up_line", (Fault("inversion_up", 0, 10, 3, 20, 3),)),
    Case("inversion_down_line", (Fault("inversion_down", 2, 1000, 25, 4, 8),)),
    Case("inversion_up_coef", (Fault("inversion_up", 6, 63, 0, 0, 0),)),
    Case("inversion_down_coef", (Fault("inversion_down", 8, 33, 9, 2, 50),)),
    Case("idempotent_up1_line", (Fault("idempotent_up", 5, 100, 2, 99, 0, value=1),)),
    Case("idempotent_down0_line", (Fault("idempotent_down", 1, 7, 30, 640, 30, value=0),)),
    Case("idempotent_up0_coef", (Fault("idempotent_up", 7, 20, 11, 21, 12, value=0),)),
    Case("idempotent_down1_coef", (Fault("idempotent_down", 7, 5, 44, 6, 5, value=1),)),
    Case("idempotent_up1_word_line", (Fault("idempotent_up", 0, 333, 3, 333, 8, value=1),)),
    Case("idempotent_down0_word_coef", (Fault("idempotent_down", 8, 9, 60, 9, 13, value=0),)),
    Case("inversion_up_word_coef", (Fault("inversion_up", 7, 30, 0, 30, 1),)),
    Case("idempotent_up1_escape_line", (Fault("idempotent_up", 3, 600, 2, 600, 4, value=1),)),
    Case("dout1_line", (Fault("dout", 4, bit=12, value=1),)),
    Case("dout0_coef", (Fault("dout", 6, bit=33, value=0),)),
    Case("twin_stuck1_line", (Fault("stuck", 4, 77, 4, value=1), Fault("stuck", 2, 77, 4, value=1))),
    Case("twin_transition_down_line", (Fault("transition_down", 3, 256, 0), Fault("transition_down", 1, 256, 0))),
    Case("twin_stuck1_line_coef", (Fault("stuck", 1, 40, 5, value=1), Fault("stuck", 7, 40, 5, value=1))),
    Case("inject_line_descending", (), model.Injection(2, 513, 3, 1)),
    Case("inject_coef_ascending", (), model.Injection(8, 63, 5, 0)),
    Case("inject_names_no_read", (), model.Injection(6, 64, 1, 0)),
    Case("inject_after_real_fail", (Fault("stuck", 3, 100, 5, value=1),), model.Injection(0, 2, 4, 1)),
)

# CASES OF STANWOOD-PCD 2K
# The same kinds on the 64-bit line words, with bits in both halves, and the coefficient memories as
# before. A mask bit that always writes is found by the masked-write check, in step 2 for the lower
# half and step 0 for the upper, and one that never writes by March C-. Coupling across the halves
# between bits of equal parity escapes March C- and is found by the masked-write check when the
# aggressor sits in the lower half. The net cases hold one half-select net at the pins of a line
# memory, which drives A_BM and A_BIST_BM alike, so the test must find the functional mask path too.
CASES_2K = (
    Case("fault_free", ()),
    Case("stuck0_line", (Fault("stuck", 0, 0, 0, value=0),)),
    Case("stuck1_line_upper", (Fault("stuck", 5, 1023, 63, value=1),)),
    Case("stuck0_line_upper", (Fault("stuck", 3, 100, 50, value=0),)),
    Case("stuck0_coef", (Fault("stuck", 6, 17, 40, value=0),)),
    Case("stuck1_coef", (Fault("stuck", 8, 63, 63, value=1),)),
    Case("transition_up_line_upper", (Fault("transition_up", 1, 512, 45),)),
    Case("transition_up_coef", (Fault("transition_up", 7, 1, 62),)),
    Case("transition_down_line", (Fault("transition_down", 4, 300, 16),)),
    Case("transition_down_line_upper", (Fault("transition_down", 2, 77, 60),)),
    Case("alias_also_line", (Fault("alias_also", 2, 5, 0, 700, 0),)),
    Case("alias_instead_line", (Fault("alias_instead", 3, 900, 40, 899, 40),)),
    Case("alias_instead_coef", (Fault("alias_instead", 7, 0, 0, 63, 0),)),
    Case("inversion_up_line_upper", (Fault("inversion_up", 0, 10, 35, 20, 35),)),
    Case("inversion_down_line", (Fault("inversion_down", 2, 1000, 25, 4, 40),)),
    Case("inversion_down_coef", (Fault("inversion_down", 8, 33, 9, 2, 50),)),
    Case("idempotent_up1_line", (Fault("idempotent_up", 5, 100, 2, 99, 0, value=1),)),
    Case("idempotent_down0_line_upper", (Fault("idempotent_down", 1, 7, 62, 640, 30, value=0),)),
    Case("idempotent_up0_coef", (Fault("idempotent_up", 7, 20, 11, 21, 12, value=0),)),
    Case("idempotent_up1_word_line", (Fault("idempotent_up", 0, 333, 3, 333, 40, value=1),)),
    Case("idempotent_up1_halves_line", (Fault("idempotent_up", 3, 600, 2, 600, 34, value=1),)),
    Case("idempotent_up1_escape_line", (Fault("idempotent_up", 3, 600, 34, 600, 2, value=1),)),
    Case("dout1_line_upper", (Fault("dout", 4, bit=44, value=1),)),
    Case("dout0_coef", (Fault("dout", 6, bit=33, value=0),)),
    Case("mask1_lower_line", (Fault("mask", 2, bit=8, bit2=8, value=1),)),
    Case("mask1_upper_line", (Fault("mask", 5, bit=40, bit2=40, value=1),)),
    Case("mask0_lower_line", (Fault("mask", 0, bit=8, bit2=8, value=0),)),
    Case("mask0_upper_line", (Fault("mask", 1, bit=40, bit2=40, value=0),)),
    Case("mask1_upper_half_line", (Fault("mask", 4, bit=32, bit2=63, value=1),)),
    Case("twin_mask1_upper_line", (Fault("mask", 3, bit=40, bit2=40, value=1),
                                   Fault("mask", 1, bit=40, bit2=40, value=1))),
    Case("twin_stuck1_line", (Fault("stuck", 4, 77, 36, value=1), Fault("stuck", 2, 77, 36, value=1))),
    Case("twin_stuck1_line_coef", (Fault("stuck", 1, 40, 5, value=1), Fault("stuck", 7, 40, 5, value=1))),
    Case("inject_line_descending", (), model.Injection(2, 513, 3, 1)),
    Case("inject_coef_ascending", (), model.Injection(8, 63, 5, 0)),
    Case("inject_masked", (), model.Injection(4, 700, 6, 0)),
    Case("inject_masked_last_word", (), model.Injection(0, 1023, 6, 0)),
    Case("inject_names_no_read", (), model.Injection(6, 64, 1, 0)),
    Case("inject_masked_background1", (), model.Injection(1, 300, 6, 1)),
    Case("inject_masked_coef", (), model.Injection(7, 3, 6, 0)),
    Case("inject_after_real_fail", (Fault("stuck", 3, 100, 5, value=1),), model.Injection(0, 2, 4, 1)),
    Case("inject_masked_after_mask_fail", (Fault("mask", 5, bit=40, bit2=40, value=1),),
         model.Injection(2, 0, 6, 0)),
    Case("net1_upper_line", (), net=NetFault(3, 40, 1)),
    Case("net0_upper_line", (), net=NetFault(3, 40, 0)),
    Case("net1_lower_line", (), net=NetFault(0, 8, 1)),
    Case("net0_lower_line", (), net=NetFault(0, 8, 0)),
)

CHIPS = {"stanwood125": (model.STANDARD, STANDARD_CASES), "stanwood2k": (model.CHIP_2K, CASES_2K)}


def case_plusargs(case):
    plusargs = []
    if case.injection is not None:
        injection = case.injection
        plusargs = [f"+inject_macro={injection.macro}", f"+inject_addr={injection.address}",
                    f"+inject_element={injection.element}", f"+inject_background={injection.background}"]
    if not case.faults:
        return plusargs
    first = case.faults[0]
    if len(case.faults) == 2:
        second = case.faults[1]
        if second != Fault(first.kind, second.macro, first.address, first.bit, first.address2, first.bit2, first.value):
            raise ValueError(f"case {case.name}: a second fault must repeat the first in another macro")
        plusargs.append(f"+fault_macro2={second.macro}")
    elif len(case.faults) > 2:
        raise ValueError(f"case {case.name}: at most two macros take a fault")
    return plusargs + first.plusargs()


# MASK NETS
# In the routed netlist each line memory is one instance of the kit's cell, named by its RTL path
# as one escaped name. A pin's connection is a net, a bit of a bus or a concatenation of them, most
# significant first. A held net reaches every pin behind it through buffers, delay cells and
# inverters. In RTL the net is the memory bank's half-select input.
CELL_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
LINE_CELL = re.compile(r"RM_IHPSG13_1P_1024x\d+_c2_bm_bist$")
BUFFER_CELL = re.compile(r"sg13g2_(buf|dly|inv)\w*$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.DOTALL)
LINE_PATH = "dut.u_core.gen_detector[{detector}].u_accumulator.gen_bank[{bank}].u_memory.mask_{half}"


@dataclass(frozen=True)
class HeldNet:
    path: str          # hierarchical path in the bench
    bits: dict         # line memory: {mask bit whose A_BIST_BM pin the net reaches: value there}
    problems: tuple = ()


@dataclass
class Netlist:
    macros: dict       # line memory: {pin: nets, bit 0 first}
    fanout: dict       # net: [(net behind a buffer or inverter, inverted)]

    def cone(self, net):
        """Nets that follow the net, each with its inversion."""
        reached = {net: False}
        stack = [net]
        while stack:
            current = stack.pop()
            for following, inverted in self.fanout.get(current, ()):
                if following not in reached:
                    reached[following] = reached[current] ^ inverted
                    stack.append(following)
        return reached


def macro_number(name):
    detector = re.search(r"gen_detector\[(\d)\]", name)
    bank = re.search(r"gen_bank\[(\d)\]", name)
    if not detector or not bank:
        return None
    return 2 * int(detector.group(1)) + int(bank.group(1))


def bus_bits(text, name):
    declared = re.search(r"^\s*wire\s*\[(\d+):(\d+)\]\s*" + re.escape(name) + r"\s*;", text, re.MULTILINE)
    if not declared:
        raise ValueError(f"no bus {name} declared in the netlist")
    high, low = int(declared.group(1)), int(declared.group(2))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


_NETLISTS = {}
_NETLIST_LOCK = threading.Lock()


def read_netlist(path):
    with _NETLIST_LOCK:
        if path not in _NETLISTS:
            _NETLISTS[path] = _parse_netlist(path)
        return _NETLISTS[path]


def _parse_netlist(path):
    text = Path(path).read_text()
    macros = {}
    fanout = {}
    for instance in CELL_INSTANCE.finditer(text):
        cell, name, body = instance.groups()
        if BUFFER_CELL.match(cell):
            pins = {connection.group(1): connection.group(2) for connection in CONNECTION.finditer(body)}
            output = "Y" if "Y" in pins else "X"
            if "A" in pins and output in pins:
                fanout.setdefault(pins["A"], []).append((pins[output], output == "Y"))
            continue
        if not LINE_CELL.match(cell):
            continue
        macro = macro_number(name)
        if macro is None:
            raise ValueError(f"no macro number in the instance name {name}")
        pins = {}
        for connection in CONNECTION.finditer(body):
            expression = connection.group(2)
            if expression.startswith("{"):
                nets = [part.strip() for part in expression[1:-1].split(",")][::-1]
            elif re.fullmatch(r"\w+", expression) and connection.group(1) in ("A_BM", "A_BIST_BM"):
                nets = bus_bits(text, expression)
            else:
                nets = [expression]
            pins[connection.group(1)] = nets
        if len(pins.get("A_BM", ())) != 64 or len(pins.get("A_BIST_BM", ())) != 64:
            raise ValueError(f"line memory {macro} has no 64-bit A_BM and A_BIST_BM in {path}")
        macros[macro] = pins
    if sorted(macros) != list(range(6)):
        raise ValueError(f"line memories {sorted(macros)} in {path}, expected 0 to 5")
    return Netlist(macros, fanout)


def force_path(net):
    if re.match(r"\d+'", net):
        raise ValueError(f"the mask pin is tied to {net}, not driven by a net")
    if net.startswith("\\"):
        name, _, select = net.partition(" ")
        return f"dut.{name} {select}".rstrip() + " "
    return f"dut.{net}"


def held_net(case, netlist_path=None):
    fault = case.net
    if netlist_path is None:
        detector, bank = divmod(fault.macro, 2)
        half = "upper" if fault.bit >= 32 else "lower"
        bits = range(32, 64) if half == "upper" else range(32)
        return HeldNet(LINE_PATH.format(detector=detector, bank=bank, half=half),
                       {fault.macro: {bit: fault.value for bit in bits}})

    netlist = read_netlist(netlist_path)
    net = netlist.macros[fault.macro]["A_BM"][fault.bit]
    reached = netlist.cone(net)
    bits = {}
    for macro, pins in sorted(netlist.macros.items()):
        test = {bit: fault.value ^ reached[name] for bit, name in enumerate(pins["A_BIST_BM"]) if name in reached}
        if test:
            bits[macro] = test
    problems = ()
    if not bits:
        problems = (f"net {net} on A_BM[{fault.bit}] of line memory {fault.macro} reaches no A_BIST_BM pin, "
                    f"so the test does not see it stuck",)
    return HeldNet(force_path(net), bits, problems)


def mask_nets(netlist_path):
    """Nets at A_BM pins that reach no A_BIST_BM pin, and the number of bits whose two pins differ."""
    netlist = read_netlist(netlist_path)
    test = {name for pins in netlist.macros.values() for name in pins["A_BIST_BM"]}
    functional = {}
    split = 0
    for macro, pins in sorted(netlist.macros.items()):
        for bit, (net, test_net) in enumerate(zip(pins["A_BM"], pins["A_BIST_BM"])):
            functional.setdefault(net, {}).setdefault(macro, []).append(bit)
            split += net != test_net
    escapes = {net: pins for net, pins in functional.items() if not test & set(netlist.cone(net))}
    return escapes, split


def bit_list(bits):
    runs = []
    for bit in sorted(bits):
        if runs and runs[-1][1] == bit - 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ", ".join(str(low) if low == high else f"{low}:{high}" for low, high in runs) or "none"


def net_faults(held):
    """The held net as the reference model's mask faults, one for each run of bits at one value."""
    faults = []
    for macro, bits in sorted(held.bits.items()):
        for bit, value in sorted(bits.items()):
            last = faults[-1] if faults else None
            if last and (last.macro, last.bit2, last.value) == (macro, bit - 1, value):
                faults[-1] = replace(last, bit2=bit)
            else:
                faults.append(Fault("mask", macro, bit=bit, bit2=bit, value=value))
    return tuple(faults)


# LOG
PLACE_LINE = re.compile(r"^MEMORY MODEL macro (-?\d+) fault (\S+) address (\d+) bit (\d+) address2 (\d+) "
                        r"bit2 (\d+) value (\d+) path (.*)$")
SUMMARY_LINE = re.compile(r"^MEMORY MODEL macro (\d+) select (\d+) to (\d+) accesses (-?\d+) to (-?\d+) "
                          r"reads (\d+) writes (\d+) signature ([0-9a-f]{8})$")
HELD_LINE = re.compile(r"^MEMORY FAULT NET held at ([01x]) value ([01xz])$")
VERDICT_LINE = re.compile(r"^MEMORY FAULT (PASS|FAIL) case (\S+) ")


def check_log(text, case, arguments, prediction, held=None):
    """Reasons why the run does not match, or an empty list."""
    problems = []
    lines = text.splitlines()
    faulty = {fault.macro for fault in case.faults}

    places = {}
    for line in lines:
        match = PLACE_LINE.match(line)
        if match:
            places.setdefault(int(match.group(1)), []).append(match.group(2))
    if sorted(places) != list(range(model.MACROS)) or any(len(kinds) != 1 for kinds in places.values()):
        problems.append(f"macro models placed as {sorted(places)}, expected each of 0 to 8 once")
    for macro, kinds in places.items():
        expected = case.faults[0].kind if macro in faulty else "none"
        if kinds[0] != expected:
            problems.append(f"macro {macro} took fault {kinds[0]}, expected {expected}")
    if any(line.startswith("MEMORY MODEL ERROR") for line in lines):
        problems.append(next(line for line in lines if line.startswith("MEMORY MODEL ERROR")))
    if case.net is not None:
        seen = [HELD_LINE.match(line) for line in lines]
        seen = [match for match in seen if match]
        if len(seen) != 1 or seen[0].groups() != (str(case.net.value), str(case.net.value)):
            problems.append(f"the mask net was not seen held at {case.net.value}")
    if arguments.names_only:
        return problems, {}

    stopped = case.injection is not None and case.injection.names_read(arguments.chip) and prediction.first is not None
    summaries = {}
    for line in lines:
        match = SUMMARY_LINE.match(line)
        if match:
            numbers = [int(value) for value in match.groups()[1:7]] + [int(match.group(8), 16)]
            summaries[int(match.group(1))] = numbers
    for macro in range(model.MACROS):
        summary = model.access_summary(model.shape_of(macro, arguments.chip), arguments.chip)
        expected = [summary[key] for key in ("select_first", "select_last", "first_access", "last_access",
                                             "reads", "writes", "signature")]
        # A held mask net reaches the BIST port, whose masks the signature folds in.
        if held is not None and macro in held.bits:
            expected[-1] = None
            summaries.get(macro, [None])[-1] = None
        if macro not in summaries:
            problems.append(f"macro {macro}: no record of its BIST port")
        elif stopped:
            # A stopped test ends within the limit of the failing compare, at no edge the interface fixes.
            select_first, select_last, first_access, last_access = summaries[macro][:4]
            limit = prediction.first.edge + model.STOP_LIMIT
            if (select_first, first_access) != (2, 3) or select_last > limit or last_access > limit:
                problems.append(f"macro {macro}: BIST port saw {summaries[macro][:4]} in a test stopped at "
                                f"edge {prediction.first.edge}")
        elif summaries[macro] != expected:
            problems.append(f"macro {macro}: BIST port saw {summaries[macro]}, expected {expected}")

    failed = {}
    if arguments.assertion:
        for match in re.finditer(arguments.assertion, text, re.MULTILINE):
            failed[match.group(1)] = failed.get(match.group(1), 0) + 1
    for name, count in sorted(failed.items()):
        if name not in arguments.allow_assertion:
            problems.append(f"design assertion {name} failed {count} times")

    verdicts = [VERDICT_LINE.match(line) for line in lines]
    verdicts = [match for match in verdicts if match]
    if len(verdicts) != 1 or verdicts[0].group(2) != case.name:
        problems.append("no verdict line from the testbench")
    elif verdicts[0].group(1) != "PASS":
        problems.extend(line for line in lines if line.startswith("ERROR "))
    return problems, failed


# RUN
def run_case(case, arguments):
    folder = arguments.out / case.name
    folder.mkdir(parents=True, exist_ok=True)
    plusargs = [f"+case={case.name}"] + case_plusargs(case)
    faults = case.faults
    problems = []
    held = None
    if case.net is not None:
        try:
            held = held_net(case, arguments.netlist)
        except (OSError, ValueError) as error:
            return case, "no prediction", [f"mask net: {error}"], {}
        problems += held.problems
        faults += net_faults(held)
        # The bench's models would start with unknown cells where the held net stops every write.
        plusargs += ["+define+MEMORY_FAULT_NET", f"+incdir+{folder.resolve()}", "+power_up=0"]
        (folder / "memory_fault_net.svh").write_text(
            f"force {held.path} = 1'b{case.net.value};\n"
            f"#1 $display(\"MEMORY FAULT NET held at {case.net.value} value %b\", {held.path});\n")

    prediction = model.predict(faults, case.injection, arguments.chip)
    fail_addr = prediction.fail_addr
    if prediction.first is not None:
        fail_addr = (fail_addr + arguments.offset_address) & 0x3FF
    if not arguments.names_only:
        plusargs += [f"+expect_status={prediction.status:04x}", f"+expect_fail_addr={fail_addr:04x}",
                     f"+expect_fail_info={prediction.fail_info:04x}"]
        first = prediction.first
        predicted = (f"status 0x{prediction.status:04x} fail_addr 0x{fail_addr:04x} fail_info 0x{prediction.fail_info:04x}"
                     + (f" ({describe_fail(first, arguments.chip)})" if first else ""))
    else:
        predicted = "names only"
    if held is not None:
        reached = ", ".join(f"{macro} bits {bit_list(bits)}" for macro, bits in sorted(held.bits.items()))
        predicted += f"; {held.path.strip()} reaches A_BIST_BM of line memory {reached or 'none'}"

    command = shlex.split(arguments.simulate) + plusargs
    (folder / "command.txt").write_text(shlex.join(command) + "\n")
    try:
        completed = subprocess.run(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, timeout=arguments.timeout)
        text = completed.stdout
        status = completed.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        status = None
    (folder / "sim.log").write_text(text)

    if status is None:
        return case, predicted, problems + [f"timed out after {arguments.timeout} s"], {}
    found, failed = check_log(text, case, arguments, prediction, held)
    problems += found
    # The simulator exits with an error for a failed design assertion, which only a listed one excuses.
    if status != 0 and not failed and not problems:
        problems.append(f"simulator exit {status}")
    return case, predicted, problems, failed


def describe_fail(fail, chip):
    text = f"macro {fail.macro}, address {fail.address}, element {fail.element}"
    if fail.element == model.MASKED_ELEMENT:
        text += f" step {fail.step}"
    text += f", background {fail.background}"
    if chip.fail_detail:
        text += ", " + {1: "lower half", 2: "upper half", 3: "both halves"}[fail.halves]
    return text + f", compare edge {fail.edge}"


def describe(case):
    text = ""
    if case.injection is not None:
        injection = case.injection
        text = (f"inject macro {injection.macro} address {injection.address} element {injection.element} "
                f"background {injection.background}")
        if case.faults:
            text += ", "
    if case.net is not None:
        return text + f"A_BM[{case.net.bit}] net of macro {case.net.macro} held at {case.net.value}"
    if not case.faults:
        return text or "no fault"
    return text + describe_fault(case)


def describe_fault(case):
    fault = case.faults[0]
    macros = " and ".join(str(item.macro) for item in case.faults)
    if fault.kind == "mask":
        bits = f"{fault.bit}" if fault.bit2 <= fault.bit else f"{fault.bit}:{fault.bit2}"
        return f"mask macro {macros} bit {bits} value {fault.value}"
    text = f"{fault.kind} macro {macros} bit {fault.bit}"
    if fault.kind != "dout":
        text = f"{fault.kind} macro {macros} address {fault.address} bit {fault.bit}"
    if fault.kind.startswith(("alias", "inversion", "idempotent")):
        text += f" address2 {fault.address2} bit2 {fault.bit2}"
    if fault.kind in ("stuck", "dout") or fault.kind.startswith("idempotent"):
        text += f" value {fault.value}"
    return text


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="simulator command; the plusargs are appended")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--chip", choices=sorted(CHIPS), default="stanwood125")
    parser.add_argument("--netlist", type=Path, help="routed netlist that the simulation runs, where the mask "
                                                      "nets are found; without it the RTL's are held")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--case", action="append", default=[], help="run only these cases")
    parser.add_argument("--assertion", help="pattern of the simulator's report of a failed assertion, whose "
                                                "first group is the assertion's name")
    parser.add_argument("--allow-assertion", action="append", default=[],
                        help="a design assertion whose failures are a listed miss")
    parser.add_argument("--names-only", action="store_true",
                        help="check only that every macro model finds its number and its fault")
    parser.add_argument("--offset-address", type=int, default=0,
                        help="move every predicted fail address, to see the check fail")
    arguments = parser.parse_args(argv)
    arguments.chip, all_cases = CHIPS[arguments.chip]

    cases = [case for case in all_cases if not arguments.case or case.name in arguments.case]
    unknown = set(arguments.case) - {case.name for case in all_cases}
    if unknown or not cases:
        print(f"unknown cases {sorted(unknown)}")
        return 1
    for case in cases:
        for fault in case.faults:
            fault.check(arguments.chip)
        case_plusargs(case)
    arguments.out.mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(max_workers=min(arguments.jobs, 4)) as pool:
        results = list(pool.map(lambda case: run_case(case, arguments), cases))

    missed = 0
    listed = {}
    for case, predicted, problems, failed in results:
        verdict = "pass" if not problems else "FAIL"
        missed += bool(problems)
        print(f"{case.name:30s} {describe(case):58s} {verdict}: {predicted}")
        for problem in problems[:6]:
            print(f"    {problem}")
        for name, count in failed.items():
            if name in arguments.allow_assertion:
                listed[name] = listed.get(name, 0) + count
    for name, count in sorted(listed.items()):
        print(f"listed miss: design assertion {name} failed {count} times over the runs")
    kind = "names checked" if arguments.names_only else "cases matched the reference model"
    print(f"{len(results) - missed} of {len(results)} {kind}")

    # Every net at an A_BM pin, and so every hold cell that drives one, must also reach an
    # A_BIST_BM pin, or a stuck one escapes the memory test. The net cases above hold two of them.
    escapes = {}
    if arguments.netlist is not None and any(shape.masked for shape in arguments.chip.shapes):
        try:
            escapes, split = mask_nets(arguments.netlist)
            print(f"mask nets: {len(escapes)} at A_BM pins reach no A_BIST_BM pin; {split} bits have their "
                  f"A_BM and A_BIST_BM pins on different nets")
        except (OSError, ValueError) as error:
            escapes = {None: ()}
            print(f"mask nets: FAIL, {error}")
        for net, pins in sorted(escapes.items(), key=str):
            if net is not None:
                reached = ", ".join(f"{bit_list(bits)} of line memory {macro}" for macro, bits in pins.items())
                print(f"mask nets: FAIL, {net} drives A_BM bits {reached} and no A_BIST_BM pin")
    return 1 if missed or escapes else 0


if __name__ == "__main__":
    sys.exit(main())
