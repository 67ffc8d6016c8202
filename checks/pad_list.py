#!/usr/bin/env python3
"""Compare a routed DEF's pad ring with a reference pad list, or write that list."""

import argparse
import re
import sys

RING_CELL = re.compile(r"^(sg13g2_IOPad\w+|sg13g2_Corner|bondpad_70x70)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")


def unescape(name):
    return name.replace("\\", "")


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (words[1], words[3].rstrip(";"))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def ring_of(def_path, sizes):
    pads = {}
    in_components = False
    with open(def_path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = COMPONENT.match(line)
            if match is None:
                if line.strip().startswith("-") and re.search(r"\b(sg13g2_IOPad|sg13g2_Corner|bondpad_70x70)", line):
                    sys.exit(f"pad list: unread component line: {line.strip()}")
                continue
            name, master, x, y, orient = match.groups()
            if not RING_CELL.match(master):
                continue
            if master not in sizes:
                sys.exit(f"pad list: no LEF size for {master}")
            width, height = sizes[master]
            pads[unescape(name)] = (f"{width}x{height}", x, y, orient, master)
    if not pads:
        sys.exit(f"pad list: no pad ring cells in {def_path}")
    return pads


def ranked(ring):
    sides = {}
    for name, (footprint, x, y, orient, cell) in ring.items():
        sides.setdefault((orient, footprint), []).append((int(x), int(y), name))
    result = {}
    for (orient, footprint), members in sides.items():
        for rank, (_, _, name) in enumerate(sorted(members)):
            footprint_, x, y, orient_, cell = ring[name]
            result[name] = (footprint, f"rank {rank}", f"of {len(members)}", orient, cell)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--write", action="store_true", help="write the reference from the DEF")
    parser.add_argument("--source", default="", help="what the written reference was taken from")
    parser.add_argument("--order", action="store_true",
                        help="compare each cell's footprint, orientation, side and place in its side's order, not its position")
    args = parser.parse_args()

    pads = ring_of(args.def_path, macro_sizes(args.lef))

    if args.write:
        with open(args.reference, "w") as reference:
            reference.write(f"# Written by checks/pad_list.py --write from {args.source or args.def_path}.\n")
            reference.write("instance\tfootprint_um\tx_dbu\ty_dbu\torient\tcell\n")
            for name in sorted(pads):
                reference.write("\t".join((name,) + pads[name]) + "\n")
        print(f"pad list: {len(pads)} ring cells written to {args.reference}")
        return 0

    expected = {}
    with open(args.reference) as reference:
        header = None
        for line in reference:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                sys.exit(f"pad list: unread reference line: {line.strip()}")
            expected[fields[0]] = tuple(fields[1:])
    if not expected:
        sys.exit(f"pad list: no pads in {args.reference}")

    # In a die of another size the ring keeps its cells, sides and order, so each cell's position is
    # replaced by its side (its orientation) and its rank along that side.
    if args.order:
        pads, expected = ranked(pads), ranked(expected)

    # A pad may change its cell within the same footprint, for another drive strength.
    faults = []
    for name in sorted(set(expected) | set(pads)):
        if name not in pads:
            faults.append(f"{name}: missing")
            continue
        if name not in expected:
            faults.append(f"{name}: not in the reference")
            continue
        footprint, x, y, orient, cell = pads[name]
        old_footprint, old_x, old_y, old_orient, old_cell = expected[name]
        if (footprint, x, y, orient) != (old_footprint, old_x, old_y, old_orient):
            faults.append(f"{name}: {cell} {footprint} at ({x} {y}) {orient}, "
                          f"reference {old_cell} {old_footprint} at ({old_x} {old_y}) {old_orient}")
    changed = sorted(name for name in pads if name in expected and pads[name][4] != expected[name][4])
    for name in changed:
        print(f"pad list: {name} is {pads[name][4]}, {expected[name][4]} in the reference, same footprint")
    for fault in faults:
        print(f"pad list: FAULT {fault}")
    print(f"pad list: {len(pads)} ring cells, {len(expected)} in the reference, {len(changed)} changed cell, "
          f"{len(faults)} faults: {'FAIL' if faults else 'pass'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
