"""Check how far a pad's load lies past the last point of its delay tables.

The load is the board's, from the constraints, plus the pad pin's own capacitance from Liberty
and the net's wire capacitance from the SPEF. It may exceed the tables' last load by the margin
given, over which the timer extrapolates.
"""

import argparse
import re
import sys


def liberty_cell(path, cell):
    text = open(path).read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"pad_tables: {cell} is not in {path}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    sys.exit(f"pad_tables: {cell} in {path} does not end")


def pin_block(cell_text, pin):
    start = cell_text.find(f"pin ({pin})")
    if start < 0:
        sys.exit(f"pad_tables: no pin {pin}")
    depth = 0
    for index in range(cell_text.index("{", start), len(cell_text)):
        if cell_text[index] == "{":
            depth += 1
        elif cell_text[index] == "}":
            depth -= 1
            if depth == 0:
                return cell_text[start:index]
    sys.exit(f"pad_tables: pin {pin} does not end")


def spef_wire_cap(path, net):
    units = {"PF": 1.0, "FF": 1e-3}
    unit = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * units[words[2].upper()]
            if line.startswith("*D_NET"):
                words = line.split()
                if words[1] == net or words[1].lstrip("*") == net:
                    if unit is None:
                        sys.exit(f"pad_tables: {path} has no *C_UNIT before its nets")
                    return float(words[2]) * unit
    return None


def name_map(path, net):
    with open(path) as spef:
        for line in spef:
            match = re.match(r"^\*(\d+)\s+(\S+)$", line.strip())
            if match and match.group(2) == net:
                return "*" + match.group(1)
            if line.startswith("*D_NET"):
                break
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--board-pf", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True, help="fraction of the last table load")
    args = parser.parse_args()

    block = pin_block(liberty_cell(args.liberty, args.cell), args.pin)
    pin_cap = re.search(r"\n\s*capacitance\s*:\s*([0-9.eE+-]+)", block)
    loads = [max(float(value) for value in index.split(","))
             for index in re.findall(r'index_2\s*\(\s*"([^"]+)"', block)]
    if not loads:
        sys.exit(f"pad_tables: {args.cell}/{args.pin} has no tables")
    last = min(loads)
    own = float(pin_cap.group(1)) if pin_cap else 0.0
    wire = spef_wire_cap(args.spef, name_map(args.spef, args.net))
    if wire is None:
        sys.exit(f"pad_tables: net {args.net} is not in {args.spef}")
    total = args.board_pf + own + wire
    beyond = total - last
    bound = args.margin * last
    verdict = "PASS" if beyond <= bound else "FAIL"
    print(f"{verdict} {args.cell}/{args.pin} on {args.net}: board {args.board_pf:.3f} + pin {own:.4f} + wire "
          f"{wire:.4f} = {total:.4f} pF; tables end at {last:g} pF, {beyond:+.4f} pF past them, at most {bound:.3f}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
