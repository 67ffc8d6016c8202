#!/usr/bin/env python3
"""Memory test on the chip with faulty macro models, each run against the reference model."""

import argparse
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import mbist_model as model  # noqa: E402

Fault = model.Fault


@dataclass(frozen=True)
class Case:
    name: str
    faults: tuple
    injection: model.Injection = None


# CASES
# Two or more of every kind, over both shapes, several macros, addresses and bits. The twin cases
# put one fault in two line memories, so both fail at the same edge and the lower macro is recorded,
# or in a line and a coefficient memory, whose earlier compare is recorded. The injected cases stop
# at the first fail, injected or real, and an injection that names no read changes nothing.
# Coupling inside a word between bits of opposite parity is found by the checkerboard alone, and
# between bits of equal parity by neither background (the escape case, no fail expected).
CASES = (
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


# LOG
PLACE_LINE = re.compile(r"^MEMORY MODEL macro (-?\d+) fault (\S+) address (\d+) bit (\d+) address2 (\d+) "
                        r"bit2 (\d+) value (\d+) path (.*)$")
SUMMARY_LINE = re.compile(r"^MEMORY MODEL macro (\d+) select (\d+) to (\d+) accesses (-?\d+) to (-?\d+) "
                          r"reads (\d+) writes (\d+) signature ([0-9a-f]{8})$")
VERDICT_LINE = re.compile(r"^MEMORY FAULT (PASS|FAIL) case (\S+) ")


def check_log(text, case, arguments):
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
    if arguments.names_only:
        return problems, {}

    prediction = model.predict(case.faults, case.injection)
    stopped = case.injection is not None and case.injection.names_read() and prediction.first is not None
    summaries = {}
    for line in lines:
        match = SUMMARY_LINE.match(line)
        if match:
            numbers = [int(value) for value in match.groups()[1:7]] + [int(match.group(8), 16)]
            summaries[int(match.group(1))] = numbers
    for macro in range(model.MACROS):
        summary = model.access_summary(model.shape_of(macro))
        expected = [summary[key] for key in ("select_first", "select_last", "first_access", "last_access",
                                             "reads", "writes", "signature")]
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
    if not arguments.names_only:
        prediction = model.predict(case.faults, case.injection)
        fail_addr = prediction.fail_addr
        if prediction.first is not None:
            fail_addr = (fail_addr + arguments.offset_address) & 0x3FF
        plusargs += [f"+expect_status={prediction.status:04x}", f"+expect_fail_addr={fail_addr:04x}",
                     f"+expect_fail_info={prediction.fail_info:04x}"]
        first = prediction.first
        predicted = (f"status 0x{prediction.status:04x} fail_addr 0x{fail_addr:04x} fail_info 0x{prediction.fail_info:04x}"
                     + (f" (macro {first.macro}, address {first.address}, element {first.element}, "
                        f"background {first.background}, compare edge {first.edge})" if first else ""))
    else:
        predicted = "names only"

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
        return case, predicted, [f"timed out after {arguments.timeout} s"], {}
    problems, failed = check_log(text, case, arguments)
    # The simulator exits with an error for a failed design assertion, which only a listed one excuses.
    if status != 0 and not failed and not problems:
        problems.append(f"simulator exit {status}")
    return case, predicted, problems, failed


def describe(case):
    text = ""
    if case.injection is not None:
        injection = case.injection
        text = (f"inject macro {injection.macro} address {injection.address} element {injection.element} "
                f"background {injection.background}")
        if case.faults:
            text += ", "
    if not case.faults:
        return text or "no fault"
    return text + describe_fault(case)


def describe_fault(case):
    fault = case.faults[0]
    macros = " and ".join(str(item.macro) for item in case.faults)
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

    cases = [case for case in CASES if not arguments.case or case.name in arguments.case]
    unknown = set(arguments.case) - {case.name for case in CASES}
    if unknown or not cases:
        print(f"unknown cases {sorted(unknown)}")
        return 1
    for case in cases:
        for fault in case.faults:
            fault.check()
        case_plusargs(case)
    arguments.out.mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(max_workers=min(arguments.jobs, 4)) as pool:
        results = list(pool.map(lambda case: run_case(case, arguments), cases))

    missed = 0
    listed = {}
    for case, predicted, problems, failed in results:
        verdict = "pass" if not problems else "FAIL"
        missed += bool(problems)
        print(f"{case.name:28s} {describe(case):58s} {verdict}: {predicted}")
        for problem in problems[:6]:
            print(f"    {problem}")
        for name, count in failed.items():
            if name in arguments.allow_assertion:
                listed[name] = listed.get(name, 0) + count
    for name, count in sorted(listed.items()):
        print(f"listed miss: design assertion {name} failed {count} times over the runs")
    kind = "names checked" if arguments.names_only else "cases matched the reference model"
    print(f"{len(results) - missed} of {len(results)} {kind}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
