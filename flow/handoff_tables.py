#!/usr/bin/env python3
import argparse
import csv
import difflib
import re
import sys
from collections import defaultdict

SIDES = ("west", "south", "east", "north")

# The pad pin that each supply cell feeds, and its kind.
SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": ("vdd", "core supply"),
    "sg13g2_IOPadVss": ("vss", "core ground"),
    "sg13g2_IOPadIOVdd": ("iovdd", "pad supply"),
    "sg13g2_IOPadIOVss": ("iovss", "pad ground"),
}

INTERFACES = {
    ("func", "adc_inputs"): "ADC inputs at ``adc_clk``",
    ("func", "host_port"): "host port outputs at ``host_clk``",
    ("func", "spi_inputs"): "``spi_mosi``, ``spi_cs_n`` at ``spi_sck``",
    ("func", "spi_miso"): "``spi_miso`` at ``spi_sck``",
    ("func", "async_inputs"): "``line_sync``, ``frame_sync``, ``rst_n``",
    ("func", "status"): "``status_lock``, ``status_irq``",
    ("func", "all_paths"): "every path, functional mode",
    ("scan", "scan_in"): "test mode: ``scan_in`` on ``adc_d3[3:0]``",
    ("scan", "scan_en"): "test mode: ``scan_en``",
    ("scan", "scan_reset"): "test mode: ``rst_n``",
    ("scan", "scan_out"): "test mode: ``scan_out`` on ``host_data[3:0]``",
    ("scan", "all_paths"): "every path, test mode",
}
CORNERS = ("slow", "fast")

MARKERS = {
    "pads": (".. PAD LIST: generated from the routed layout by flow/handoff_tables.py, do not edit",
             ".. END OF PAD LIST"),
    "margins": (".. PORT MARGINS: generated from the timer's reports by flow/handoff_tables.py, do not edit",
                ".. END OF PORT MARGINS"),
}


class TableError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = {"size": None, "pins": {}}
                cells[words[1]] = cell
            elif cell is None:
                continue
            elif words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                cell["pins"][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


# DEF
def statements(lines, wires=False):
    """Yields the text of each '- ...;' statement of a section, with the wiring of nets left out."""
    parts = None
    wiring = False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        if stripped.startswith("- "):
            parts = []
            wiring = False
        if parts is not None and not wiring:
            if wires and re.match(r"\+ (ROUTED|FIXED|COVER|SHIELD|NOSHIELD)\b", stripped):
                wiring = True
            else:
                parts.append(stripped)
        if parts is not None and stripped.endswith(";"):
            yield " ".join(parts)
            parts = None


def read_def(path):
    layout = {"units": None, "die": None, "components": {}, "bonds": {}, "pins": {}, "supply_ports": {}, "nets": {}, "special": {}}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise TableError(f"{path}: die area is not a rectangle")
                layout["die"] = numbers
            elif words[0] == "COMPONENTS":
                for text in statements(lines):
                    match = re.match(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if match and match.group(2).startswith("sg13g2_IOPad"):
                        name, master, x, y, orient = match.groups()
                        layout["components"][plain(name)] = (master, int(x), int(y), orient)
                    elif match and match.group(2) == "bondpad_70x70":
                        name, master, x, y, orient = match.groups()
                        layout["bonds"][plain(name)] = (master, int(x), int(y), orient)
            elif words[0] == "PINS":
                for text in statements(lines):
                    match = re.match(r"- (\S+) \+ NET (\S+)", text)
                    direction = re.search(r"\+ DIRECTION (\S+)", text)
                    if not match or not direction:
                        raise TableError(f"{path}: cannot read pin {text[:60]}")
                    # Supply pins sit on the bond pads of their supply pads, one port each.
                    if re.search(r"\+ USE (POWER|GROUND)", text):
                        layout["supply_ports"][plain(match.group(2))] = max(1, text.count("+ PORT"))
                        continue
                    layout["pins"][plain(match.group(1))] = (plain(match.group(2)), direction.group(1))
            elif words[0] in ("NETS", "SPECIALNETS"):
                table = layout["nets"] if words[0] == "NETS" else layout["special"]
                for text in statements(lines, wires=True):
                    head = text.split(" + ")[0]
                    name = plain(head.split()[1])
                    use = re.search(r"\+ USE (\S+)", text)
                    connections = [(plain(owner), pin) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                    table[name] = {"connections": connections, "use": use.group(1) if use else ""}
    for key in ("units", "die"):
        if layout[key] is None:
            raise TableError(f"{path}: no {key}")
    if not layout["components"] or not layout["pins"] or not layout["nets"]:
        raise TableError(f"{path}: pad cells, pins or nets missing")
    return layout


# PADS
def pad_kind(master, cells):
    if master in SUPPLY_CELLS:
        return SUPPLY_CELLS[master][1]
    match = re.fullmatch(r"sg13g2_IOPad(In|Out|TriOut|InOut)(?:(\d+)mA)?", master)
    if not match or master not in cells:
        raise TableError(f"pad cell {master} is not known")
    kind, current = match.groups()
    return {"In": "input", "Out": f"{current} mA output", "TriOut": f"{current} mA tri-state output",
            "InOut": f"{current} mA bidirectional"}[kind]


def cell_direction(master, cells):
    pins = cells[master]["pins"]
    into_core = pins.get("p2c") == "OUTPUT"
    from_core = pins.get("c2p") == "INPUT"
    if into_core and from_core:
        return "INOUT"
    if into_core:
        return "INPUT"
    if from_core:
        return "OUTPUT"
    raise TableError(f"pad cell {master} has neither p2c nor c2p")


def centre(layout, cells, master, x, y, orient):
    width, height = cells[master]["size"]
    units = layout["units"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def side_and_position(layout, cells, master, x, y, orient):
    centre_x, centre_y = centre(layout, cells, master, x, y, orient)
    units = layout["units"]
    left, bottom, right, top = (value / units for value in layout["die"])
    distances = {"west": centre_x - left, "east": right - centre_x, "south": centre_y - bottom, "north": top - centre_y}
    side = min(distances, key=distances.get)
    # QFN numbering runs counter-clockwise seen from the top: down the west side, east along
    # the south, up the east side and west along the north.
    order = {"west": -centre_y, "south": centre_x, "east": centre_y, "north": -centre_x}[side]
    return side, order


def read_uses(path):
    uses = {}
    with open(path, newline="") as table:
        rows = list(csv.reader(table, delimiter="\t"))
    if not rows or rows[0] != ["name", "function", "test mode"]:
        raise TableError(f"{path}: header is not name, function, test mode")
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        if len(row) != 3 or not row[0] or not row[1]:
            raise TableError(f"{path}:{number}: expected a name, a function and a test-mode use")
        if row[0] in uses:
            raise TableError(f"{path}:{number}: {row[0]} is listed twice")
        uses[row[0]] = (row[1], row[2])
    return uses


def describe(name, uses, used):
    """A bit's own row comes first, then its bus row with {bit} filled in."""
    if name in uses:
        used.add(name)
        return uses[name]
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match and match.group(1) in uses:
        used.add(match.group(1))
        return tuple(text.replace("{bit}", match.group(2)) for text in uses[match.group(1)])
    raise TableError(f"{name} has no row in the description table")


def pad_rows(layout, cells, uses, package_pins):
    # A port's net may be written as a special net, with the pins on the bond pads.
    pad_of_net = {}
    for net, entry in list(layout["nets"].items()) + list(layout["special"].items()):
        for owner, pin in entry["connections"]:
            if owner in layout["components"] and pin == "pad":
                if pad_of_net.get(net, owner) != owner:
                    raise TableError(f"net {net} has two pad cells")
                pad_of_net[net] = owner

    pads = {}
    for port, (net, direction) in layout["pins"].items():
        if net not in pad_of_net:
            raise TableError(f"port {port} has no pad cell")
        instance = pad_of_net[net]
        master = layout["components"][instance][0]
        if master not in cells:
            raise TableError(f"pad cell {master} is in no LEF")
        if cell_direction(master, cells) != direction:
            raise TableError(f"port {port} is {direction.lower()} but its pad {master} is {cell_direction(master, cells).lower()}")
        pads[instance] = (port, {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[direction])

    for instance, (master, _, _, _) in layout["components"].items():
        if instance in pads:
            continue
        if master not in SUPPLY_CELLS:
            raise TableError(f"pad {instance} ({master}) carries no port")
        pin = SUPPLY_CELLS[master][0]
        nets = [(net, entry["use"]) for net, entry in layout["special"].items()
                if (instance, pin) in entry["connections"] or ("*", pin) in entry["connections"]]
        if len(nets) != 1:
            raise TableError(f"supply pad {instance} joins {len(nets)} supply nets on pin {pin}")
        net, use = nets[0]
        if use not in ("POWER", "GROUND"):
            raise TableError(f"supply net {net} of pad {instance} is used as {use or 'nothing'}")
        pads[instance] = (net, use.lower())

    if layout["supply_ports"]:
        supply_pads = defaultdict(int)
        for instance, (name, direction) in pads.items():
            if direction in ("power", "ground"):
                supply_pads[name] += 1
        if dict(supply_pads) != layout["supply_ports"]:
            raise TableError(f"supply pads {dict(supply_pads)} differ from the supply ports {layout['supply_ports']}")

    if len(pads) != package_pins:
        raise TableError(f"{len(pads)} pads for a package of {package_pins} pins")
    by_side = defaultdict(list)
    for instance, (name, direction) in pads.items():
        master, x, y, orient = layout["components"][instance]
        side, order = side_and_position(layout, cells, master, x, y, orient)
        bond = layout["bonds"].get(f"IO_BOND_{instance}")
        if bond is None:
            raise TableError(f"pad {instance} has no bond pad IO_BOND_{instance}")
        if bond[0] not in cells:
            raise TableError(f"bond pad cell {bond[0]} is in no LEF")
        positions = ["{:.1f}, {:.1f}".format(*centre(layout, cells, *entry)) for entry in (layout["components"][instance], bond)]
        by_side[side].append((order, name, side, master, direction, positions))
    for side in SIDES:
        if len(by_side[side]) != package_pins // 4:
            raise TableError(f"{len(by_side[side])} pads on the {side} side, the package has {package_pins // 4}")

    rows = []
    used = set()
    for side in SIDES:
        for _, name, side, master, direction, positions in sorted(by_side[side]):
            function, test = describe(name, uses, used)
            rows.append([str(len(rows) + 1), name, side, master, direction, pad_kind(master, cells), *positions, function, test])
    unused = sorted(set(uses) - used)
    if unused:
        raise TableError(f"description rows that match no pad: {', '.join(unused)}")
    return rows


# MARGINS
def read_margins(paths):
    ports = {}
    clocks = {}
    for path in paths:
        with open(path, newline="") as report:
            rows = list(csv.reader(report, delimiter="\t"))
        if not rows or rows[0][:3] != ["mode", "corner", "interface"]:
            raise TableError(f"{path}: not a port margin report")
        for row in rows[1:]:
            if not row:
                continue
            if row[0] == "clock" and len(row) == 7:
                clocks[(row[2], row[1])] = (float(row[3]), float(row[5]))
            elif len(row) == 7 and (row[0], row[2]) in INTERFACES:
                hold = None if row[5] == "unchecked" else float(row[5])
                ports[(row[0], row[2], row[1])] = (float(row[3]), hold)
            else:
                raise TableError(f"{path}: cannot read {row}")
    return ports, clocks


def margin_rows(ports):
    rows = []
    for (mode, name), label in INTERFACES.items():
        row = [label]
        for corner in CORNERS:
            if (mode, name, corner) not in ports:
                raise TableError(f"no {mode} figures for {name} at the {corner} corner")
            setup, hold = ports[(mode, name, corner)]
            row += [f"{setup:+.2f}", "not checked" if hold is None else f"{hold:+.2f}"]
        rows.append(row)
    return rows


def clock_rows(clocks):
    labels = {"host_clk_delay": "``adc_clk`` falling to ``host_clk`` rising",
              "host_data_delay": "``adc_clk`` rising to ``host_data``, ``host_valid``"}
    rows = []
    for name, label in labels.items():
        row = [label]
        for corner in CORNERS:
            if (name, corner) not in clocks:
                raise TableError(f"no {name} at the {corner} corner")
            late, early = clocks[(name, corner)]
            row.append(f"{early:.2f} to {late:.2f}")
        rows.append(row)
    return rows


def transition_rows(clocks):
    labels = {"host_clk_transition": "``host_clk``",
              "host_data_transition": "``host_data``, ``host_valid``, slowest pad"}
    rows = []
    for name, label in labels.items():
        row = [label]
        for corner in CORNERS:
            if (name, corner) not in clocks:
                raise TableError(f"no {name} at the {corner} corner")
            rise, fall = clocks[(name, corner)]
            row.append(f"{rise:.2f} / {fall:.2f}")
        rows.append(row)
    return rows


# OUTPUT
def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    border = " ".join("=" * width for width in widths)
    lines = [border, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), border]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [border]


def block(kind, lines):
    begin, end = MARKERS[kind]
    return [begin, ""] + lines + ["", end]


def committed_block(path, kind):
    begin, end = MARKERS[kind]
    lines = open(path).read().split("\n")
    if lines.count(begin) != 1 or lines.count(end) != 1:
        raise TableError(f"{path} must hold each marker of the {kind} table exactly once")
    first, last = lines.index(begin), lines.index(end)
    if last < first:
        raise TableError(f"{path}: the {kind} table ends before it begins")
    return lines, first, last


def main():
    parser = argparse.ArgumentParser(description="Hand-off tables of the integration notes.")
    parser.add_argument("table", choices=("pads", "margins"))
    parser.add_argument("--def", dest="layout", help="routed layout (pads)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the pad cells (pads)")
    parser.add_argument("--uses", help="functional and test-mode use by port or supply net (pads)")
    parser.add_argument("--pins", type=int, default=72, help="package pins (pads)")
    parser.add_argument("--report", action="append", default=[], help="port margin report (margins)")
    parser.add_argument("--output", help="write the generated block here")
    parser.add_argument("--update", help="rewrite the block in this document")
    parser.add_argument("--check", help="fail where this document's block differs")
    args = parser.parse_args()

    try:
        if args.table == "pads":
            if not (args.layout and args.lef and args.uses):
                raise TableError("pads needs --def, --lef and --uses")
            header = ["pad", "name", "side", "cell", "dir", "type", "pad centre (um)", "bond pad centre (um)", "function", "test mode"]
            rows = pad_rows(read_def(args.layout), read_lef(args.lef), read_uses(args.uses), args.pins)
            lines = block("pads", simple_table(header, rows))
        else:
            if not args.report:
                raise TableError("margins needs --report")
            ports, clocks = read_margins(args.report)
            header = ["interface", "setup, slow", "hold, slow", "setup, fast", "hold, fast"]
            lines = simple_table(header, margin_rows(ports))
            lines += ["", "Edges at the pins, ns, early to late:", ""]
            lines += simple_table(["edge", "slow", "fast"], clock_rows(clocks))
            lines += ["", "Transitions at the bond pins into 10 pF, 10% to 90%, rise / fall, ns:", ""]
            lines += simple_table(["pin", "slow", "fast"], transition_rows(clocks))
            lines = block("margins", lines)

        if args.output:
            with open(args.output, "w") as output:
                output.write("\n".join(lines) + "\n")
        if args.update:
            document, first, last = committed_block(args.update, args.table)
            with open(args.update, "w") as output:
                output.write("\n".join(document[:first] + lines + document[last + 1:]))
            print(f"{args.update}: {args.table} table rewritten")
        if args.check:
            document, first, last = committed_block(args.check, args.table)
            difference = list(difflib.unified_diff(document[first:last + 1], lines, f"{args.check} (committed)",
                                                   "generated", lineterm=""))
            if difference:
                print("\n".join(difference))
                print(f"{args.check}: {args.table} table differs from the generated one")
                return 1
            print(f"{args.check}: {args.table} table matches ({len(lines)} lines)")
        if not (args.output or args.update or args.check):
            print("\n".join(lines))
    except (TableError, OSError, ValueError) as error:
        print(f"handoff_tables: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
