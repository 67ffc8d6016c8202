#!/usr/bin/env python3
import argparse
import re
import sys

# A copy of a DEF whose NETS section keeps only the named nets, so that a picture can show their
# wiring alone. The box around their routing, widened by the margin, is printed in microns.
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
PATCH = re.compile(r"RECT\s*\([^)]*\)")


# Points of the routing statements, with '*' taken from the point before. Patches are relative to
# their point and are left out.
def wiring_points(statement):
    points = []
    for text in statement:
        if "ROUTED" not in text and "NEW" not in text:
            continue
        x = y = None
        for raw_x, raw_y in POINT.findall(PATCH.sub("", text)):
            x = x if raw_x == "*" else int(raw_x)
            y = y if raw_y == "*" else int(raw_y)
            if x is not None and y is not None:
                points.append((x, y))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--margin", type=float, default=30.0)
    args = parser.parse_args()

    wanted = set(open(args.nets).read().split())
    units = None
    kept = set()
    points = []
    with open(args.source) as source, open(args.output, "w") as output:
        in_nets = False
        statement = []
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                output.write(f"NETS {len(wanted)} ;\n")
                continue
            if not in_nets:
                output.write(line)
                continue
            if line.startswith("END NETS"):
                output.write(line)
                in_nets = False
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            name = statement[0].split()[1]
            if name in wanted:
                output.writelines(statement)
                kept.add(name)
                points += wiring_points(statement)
            statement = []
    missing = wanted - kept
    if units is None or missing or not points:
        print(f"picture_nets: {'no UNITS' if units is None else 'nets not found: ' + ' '.join(sorted(missing)) if missing else 'no wiring'}",
              file=sys.stderr)
        return 1
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs) / units - args.margin, min(ys) / units - args.margin,
           max(xs) / units + args.margin, max(ys) / units + args.margin)
    print(" ".join(f"{value:.1f}" for value in box))
    return 0


if __name__ == "__main__":
    sys.exit(main())
