#!/usr/bin/env python3
import re
import sys

NOT_STANDARD = re.compile(r"^(RM_IHPSG13_|sg13g2_IOPad)")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl)")


def read_usage(path):
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===", line)
        if header:
            name = header.group(1)
            modules[name] = {"cells": 0, "area": 0.0, "flops": 0, "other": 0.0}
            continue
        row = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if not row or name is None or row.group(3) == "cells":
            continue
        count, area, cell = int(row.group(1)), float(row.group(2)), row.group(3)
        entry = modules[name]
        if NOT_STANDARD.match(cell):
            entry["other"] += area
            continue
        entry["cells"] += count
        entry["area"] += area
        if SEQUENTIAL.match(cell):
            entry["flops"] += count
    modules.pop("design hierarchy", None)
    return modules


def main():
    flat = read_usage(sys.argv[1])["stanwood"]
    units = {}
    for name, entry in read_usage(sys.argv[2]).items():
        # Copies with their own parameters are named module__hash.
        base = re.sub(r"__[0-9a-f]+$", "", name.split("$")[0])
        unit = units.setdefault(base, {"copies": 0, "cells": 0, "area": 0.0, "flops": 0})
        unit["copies"] += 1
        for key in ("cells", "area", "flops"):
            unit[key] += entry[key]

    total_cells = sum(unit["cells"] for unit in units.values())
    total_area = sum(unit["area"] for unit in units.values())
    print(f"{'unit':20} {'copies':>6} {'cells':>8} {'flops':>7} {'area_um2':>11} {'share':>6}")
    for name, unit in sorted(units.items(), key=lambda item: -item[1]["area"]):
        label = "top and glue" if name == "stanwood" else name
        print(f"{label:20} {unit['copies']:6d} {unit['cells']:8d} {unit['flops']:7d} "
              f"{unit['area']:11.0f} {100 * unit['area'] / total_area:5.1f}%")
    print(f"{'all units':20} {'':6} {total_cells:8d} {'':7} {total_area:11.0f}")
    print()
    print(f"flat netlist: {flat['cells']} standard cells, {flat['flops']} flops, "
          f"{flat['area']:.0f} um2 of standard cells, {flat['other']:.0f} um2 of macros and pads")


if __name__ == "__main__":
    main()
