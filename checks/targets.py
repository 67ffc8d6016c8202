#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# REQUIREMENTS
INSERTION_NS = 3.5
SKEW_NS = 0.6
PIN_DIFFERENCE_PS = 20.0
HOLD_BUFFER_PCT = 8.0
IR_DROP_PCT = 3.0
CORNERS = ("slow", "fast")


class Row:
    def __init__(self, target, limit, source):
        self.target = target
        self.limit = limit
        self.source = source
        self.measured = "not found"
        self.verdict = "FAIL"

    def judge(self, measured, passed):
        self.measured = measured
        self.verdict = "pass" if passed else "FAIL"

    def missing(self, reason):
        self.measured = reason
        self.verdict = "FAIL"


def stale(path, reference):
    if not os.path.exists(reference):
        return f"{reference} is missing"
    if os.path.getmtime(path) < os.path.getmtime(reference):
        return f"older than {reference}"
    return None


def utilization(path, layout):
    row = Row("core utilization", "the target", path)
    if not os.path.isfile(path):
        row.missing("not found")
    elif reason := stale(path, layout):
        row.missing(reason)
    else:
        match = re.search(r"utilization (\d+(?:\.\d+)?)% \(target (\d+(?:\.\d+)?) \+- (\d+(?:\.\d+)?)%\)", open(path).read())
        if not match:
            row.missing("no utilization line of a routed layout")
        else:
            value, target, tolerance = (float(group) for group in match.groups())
            row.limit = f"{target:.1f} +- {tolerance:.1f} %"
            row.judge(f"{value:.2f} %", abs(value - target) <= tolerance + 1e-9)
    return [row]


def clock(paths, layout):
    reports = {}
    problems = {}
    for corner in CORNERS:
        path = paths[corner]
        if not os.path.isfile(path):
            problems[corner] = "not found"
        elif reason := stale(path, layout):
            problems[corner] = reason
        else:
            try:
                reports[corner] = json.load(open(path))
            except ValueError as error:
                problems[corner] = f"unreadable ({error})"

    rows = []
    for corner in CORNERS:
        for key, name, limit, unit in (("insertion_ns", "clock insertion delay", INSERTION_NS, "ns"),
                                       ("skew_ns", "clock skew", SKEW_NS, "ns")):
            row = Row(f"{name}, {corner} corner", f"at most {limit} {unit}", paths[corner])
            value = reports.get(corner, {}).get(key)
            if corner in problems:
                row.missing(problems[corner])
            elif not isinstance(value, (int, float)):
                row.missing(f"no {key}")
            else:
                row.judge(f"{value:.3f} {unit}", value <= limit)
            rows.append(row)
        row = Row(f"arrival difference of a macro's two clock pins, {corner} corner",
                  f"at most {PIN_DIFFERENCE_PS:.0f} ps", paths[corner])
        value = reports.get(corner, {}).get("pin_difference_max_ns")
        if corner in problems:
            row.missing(problems[corner])
        elif not isinstance(value, (int, float)):
            row.missing("no pin_difference_max_ns")
        else:
            row.judge(f"{1000.0 * value:.1f} ps", 1000.0 * value <= PIN_DIFFERENCE_PS)
        rows.append(row)

    # Both corners count the hold buffers of the one database, so the larger share is shown.
    row = Row("hold buffers of standard-cell area", f"under {HOLD_BUFFER_PCT:.0f} %", ", ".join(paths[corner] for corner in CORNERS))
    shares = [reports[corner].get("hold_buffer_percent") for corner in CORNERS if corner in reports]
    if problems:
        row.missing("; ".join(f"{corner} {problem}" for corner, problem in problems.items()))
    elif not all(isinstance(share, (int, float)) for share in shares):
        row.missing("no hold_buffer_percent")
    else:
        row.judge(f"{max(shares):.2f} %", max(shares) < HOLD_BUFFER_PCT)
    rows.append(row)
    return rows


def ir_drop(path, layout):
    row = Row("static IR drop", f"at most {IR_DROP_PCT:.0f} % per rail", path)
    if not os.path.isfile(path):
        row.missing("not found")
        return [row]
    if reason := stale(path, layout):
        row.missing(reason)
        return [row]
    try:
        report = json.load(open(path))
    except ValueError as error:
        row.missing(f"unreadable ({error})")
        return [row]

    # The ir check gives each rail as an item (drop/VDD) and the worst one as the figure.
    check = report.get("checks", {}).get("ir", {})
    rails = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if match:
            value = re.match(r"\s*(-?\d+(?:\.\d+)?(?:[eE]-?\d+)?) %", item.get("text", ""))
            rails[match.group(1)] = float(value.group(1)) if value else None
    worst = report.get("figures", {}).get("ir_drop_pct")
    if not rails and not isinstance(worst, (int, float)):
        row.missing("no ir_drop_pct figure")
        return [row]
    if not rails:
        row.judge(f"{worst:.3f} % (worst rail)", worst <= IR_DROP_PCT)
        return [row]
    rows = []
    for name in sorted(rails):
        rail = Row(f"static IR drop, {name}", f"at most {IR_DROP_PCT:.0f} %", path)
        if rails[name] is None:
            rail.missing("item not understood")
        else:
            rail.judge(f"{rails[name]:.3f} %", rails[name] <= IR_DROP_PCT)
        rows.append(rail)
    return rows


def current_density(path, signoff_report, layout):
    row = Row("DC current density", "LEF limit on every segment", path)
    if not os.path.isfile(path):
        row.missing("not found")
        return [row]
    for reference in (signoff_report, layout):
        if reason := stale(path, reference):
            row.missing(reason)
            return [row]
    text = open(path).read()
    verdict = re.search(r"^current density (PASS|FAIL)$", text, re.M)
    worst = re.search(r"^worst ratio (\S+) \((.*)\)$", text, re.M)
    if not verdict:
        row.missing("no verdict line")
    elif not worst:
        row.missing("check failed without a ratio")
    else:
        row.judge(f"{float(worst.group(1)):.3f} of the limit ({worst.group(2)})", verdict.group(1) == "PASS")
    return [row]


def rst_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 24 18 26 22 10", ""]
    for cells in [("target", "limit", "measured", "source", "verdict")] + \
                 [(row.target, row.limit, row.measured, f"``{row.source}``", row.verdict) for row in rows]:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", default="build/targets/floorplan_routed.txt")
    parser.add_argument("--clock", default="build/layout/reports/clock_groups_{corner}.json")
    parser.add_argument("--signoff", default="build/signoff/stanwood/report.json")
    parser.add_argument("--current", default="build/targets/current_density.txt")
    parser.add_argument("--layout", default="build/layout/5_final.def", help="routed layout that every figure must be newer than")
    parser.add_argument("--out", default="build/targets/targets.rst")
    args = parser.parse_args()

    rows = utilization(args.floorplan, args.layout)
    rows += clock({corner: args.clock.format(corner=corner) for corner in CORNERS}, args.layout)
    rows += ir_drop(args.signoff, args.layout)
    rows += current_density(args.current, args.signoff, args.layout)

    headers = ("target", "limit", "measured", "source", "verdict")
    table = [headers] + [(row.target, row.limit, row.measured, row.source, row.verdict) for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(headers))]
    for line in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    misses = sum(row.verdict != "pass" for row in rows)
    print(f"targets: {len(rows) - misses} met, {misses} missed or not measured")

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(rst_table(rows))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
