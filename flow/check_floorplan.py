#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan plan."""

import argparse
import fnmatch
import math
import os
import re
import sys
from collections import defaultdict

LINE_MACRO = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
COEF_MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"
PLANNED_LAYERS = ("Metal1", "TopMetal1")  # TopMetal2 carries the power grid alone
BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*\?=\s*(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for name in settings:
        if name in os.environ:
            settings[name] = os.environ[name]
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        rows = re.findall(r"^ROW \S+ CoreSite (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
        xs = [int(x) for x, _, _, _ in rows]
        ys = [int(y) for _, y, _, _ in rows]
        right = [int(x) + int(count) * int(step) for x, _, count, step in rows]
        self.core = [min(xs) / self.units, min(ys) / self.units, max(right) / self.units, (max(ys) + 3780) / self.units]
        self.components = {}
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        for entry in section.split(";")[1:]:
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[plain(name)] = (master, int(x) / self.units, int(y) / self.units, orient)
        self.nets = {}
        self.pins = defaultdict(dict)
        self.wired_layers = set()
        for keyword in ("SPECIALNETS", "NETS"):
            start = re.search(rf"^{keyword} \d+ ;", text, re.M)
            if not start:
                continue
            section = text[start.end():text.index(f"END {keyword}")]
            for entry in re.split(r";\s*\n", section):
                match = re.match(r"\s*-\s+(\S+)", entry)
                if not match:
                    continue
                net = plain(match.group(1))
                head = entry.split("+")[0]
                connections = [(plain(inst), plain(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                self.nets[net] = connections
                for inst, pin in connections:
                    self.pins[inst][pin] = net
                if keyword == "NETS":
                    self.wired_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def require(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/layout.mk")
    parser.add_argument("--pad-order", default="flow/pad_order.tsv")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = os.environ.get("PLATFORM_DIR", os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2"))
    sram = os.environ.get("SRAM_DIR", os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"))
    sizes = read_sizes([f"{platform}/lef/sg13g2_stdcell.lef", f"{platform}/lef/sg13g2_io.lef",
                        f"{sram}/lef/{LINE_MACRO}.lef", f"{sram}/lef/{COEF_MACRO}.lef"])
    layout = Layout(args.def_file)
    check = Check()
    number = lambda name: float(settings[name])
    cx1, cy1, cx2, cy2 = layout.core

    # CORE SIZE
    # The core and die are the 100 MHz grade's, and the west column is the core width less the
    # line-memory rows.
    macro_area = 6 * sizes[LINE_MACRO][0] * sizes[LINE_MACRO][1] + 3 * sizes[COEF_MACRO][0] * sizes[COEF_MACRO][1]
    side = number("CORE_SIZE")
    for extent, name in ((cx2 - cx1, "width"), (cy2 - cy1, "height")):
        check.require(abs(extent - side) <= 3.78, f"core {name} {extent:.1f} um, set {side:.1f} um")
    check.require(abs(layout.die[2] - number("DIE_SIZE")) < 0.005 and abs(layout.die[3] - number("DIE_SIZE")) < 0.005,
                  f"die {layout.die[2]:.2f} x {layout.die[3]:.2f} um, set {number('DIE_SIZE'):.2f} um")
    line_width = sizes[LINE_MACRO][0]
    west_column = (cx2 - cx1) - 3 * line_width - 2 * number("LINE_CHANNEL") - number("LINE_EAST_OFFSET")

    # UTILIZATION
    # Utilization is what the netlist gives in the fixed core, held below the routable ceiling at
    # placement and after routing alike.
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, *_ in layout.components.values()
                    if master.startswith("sg13g2_") and not master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "sg13g2_fill", "sg13g2_decap")))
    macros = {name: entry for name, entry in layout.components.items() if entry[0] in (LINE_MACRO, COEF_MACRO)}
    utilization = 100 * (cell_area + macro_area) / ((cx2 - cx1) * (cy2 - cy1))
    ceiling = number("UTILIZATION_CEILING")
    check.require(utilization <= ceiling, f"utilization {utilization:.1f}% lies above the ceiling of {ceiling:.1f}%")
    print(f"core {cx2 - cx1:.1f} x {cy2 - cy1:.1f} um (set {side:.1f}), die {layout.die[2]:.2f} um, "
          f"cells {cell_area:.0f} um2, utilization {utilization:.2f}% (ceiling {ceiling:.1f}%)")

    # MACROS
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    check.require(sum(1 for entry in macros.values() if entry[0] == LINE_MACRO) == 6, "expected 6 line memories")
    check.require(sum(1 for entry in macros.values() if entry[0] == COEF_MACRO) == 3, "expected 3 coefficient memories")

    for name, (master, x, y, orient) in macros.items():
        detector = int(re.search(r"gen_detector\[(\d+)\]", name).group(1))
        x1, y1, x2, y2 = boxes[name]
        check.require(x1 >= cx1 and y1 >= cy1 and x2 <= cx2 + 0.01 and y2 <= cy2 + 0.01, f"{name} leaves the core")
        check.require(y2 <= cy2 - number("NORTH_BAND") + 0.01, f"{name} enters the north band")
        if master == LINE_MACRO:
            bank = int(re.search(r"gen_bank\[(\d+)\]", name).group(1))
            check.require(orient == ("N" if bank == 0 else "FS"), f"{name} is {orient}, planned {'R0' if bank == 0 else 'MX'}")
            check.require(x1 - cx1 >= west_column - 1.5, f"{name} lies {x1 - cx1:.1f} um from the west edge, planned {west_column:.1f}")
            check.require(cx2 - x2 >= number("LINE_EAST_OFFSET") - 0.01, f"{name} lies {cx2 - x2:.1f} um from the east edge")
        else:
            check.require(orient == ("N" if detector == 0 else "FS"), f"{name} is {orient}, planned {'R0' if detector == 0 else 'MX'}")
            check.require(x1 - cx1 >= number("COEF_WEST_OFFSET") - 0.01, f"{name} lies {x1 - cx1:.1f} um from the west edge")
            if detector != 0:
                check.require(y1 - cy1 >= number("SOUTH_BAND") - 0.01, f"{name} enters the south band")
            if detector != 2:
                check.require(cx2 - x2 <= number("COEF_EAST_OFFSET") + 0.5, f"{name} lies {cx2 - x2:.1f} um from the east edge")

    # The first coefficient macro lies just below the middle row, and the third one channel above
    # the second, so that the two never share a row.
    coef = {int(re.search(r"gen_detector\[(\d+)\]", name).group(1)): boxes[name] for name, entry in macros.items() if entry[0] == COEF_MACRO}
    middle = [boxes[name] for name, entry in macros.items() if entry[0] == LINE_MACRO and entry[3] == "FS"]
    if len(coef) == 3 and middle:
        gap = min(box[1] for box in middle) - coef[0][3]
        check.require(gap <= number("COEF_CHANNEL") + 3.8, f"coefficient macro 1 lies {gap:.1f} um below the middle row")
        check.require(coef[2][1] - coef[1][3] >= number("COEF_CHANNEL") - 0.01,
                      f"coefficient macro 3 lies {coef[2][1] - coef[1][3]:.1f} um above macro 2, planned {number('COEF_CHANNEL'):.0f}")

    # Two macros that face each other across a gap leave a channel of the planned width, and the
    # line memories' pin sides face each other across the accumulator channel.
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            ax1, ay1, ax2, ay2 = boxes[first]
            bx1, by1, bx2, by2 = boxes[second]
            overlap_x = min(ax2, bx2) - max(ax1, bx1)
            overlap_y = min(ay2, by2) - max(ay1, by1)
            check.require(overlap_x <= 0 or overlap_y <= 0, f"{first} overlaps {second}")
            if overlap_x > 0:
                gap = max(by1 - ay2, ay1 - by2)
                facing = {macros[first][3], macros[second][3]} == {"N", "FS"} and macros[first][0] == macros[second][0] == LINE_MACRO
                least = number("ACCUMULATOR_CHANNEL") if facing else number("MACRO_CHANNEL")
                check.require(gap >= least - 0.01, f"{first} and {second} leave {gap:.1f} um, planned {least:.0f}")
            elif overlap_y > 0:
                gap = max(bx1 - ax2, ax1 - bx2)
                check.require(gap >= number("MACRO_CHANNEL") - 0.01, f"{first} and {second} leave {gap:.1f} um, planned {number('MACRO_CHANNEL'):.0f}")

    # PADS
    # Every pad lies on its side, in the table's order from the side's low end.
    pad_of_port = {}
    for net, connections in layout.nets.items():
        ports = [pin for inst, pin in connections if inst == "PIN"]
        pads = [inst for inst, pin in connections if pin == "pad" and layout.components.get(inst, ("",))[0].startswith("sg13g2_IOPad")]
        for port in ports:
            if pads:
                pad_of_port[port] = pads[0]
    dx1, dy1, dx2, dy2 = layout.die
    sides = defaultdict(list)
    for line in list(open(args.pad_order))[1:]:
        if not line.strip():
            continue
        side, slot, name = line.rstrip("\n").split("\t")
        pad = pad_of_port.get(name, name)
        if pad not in layout.components:
            check.require(False, f"pad {name} is not in the layout")
            continue
        master, x, y, orient = layout.components[pad]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = x + width / 2, y + height / 2
        distances = {"west": x - dx1, "east": dx2 - x, "south": y - dy1, "north": dy2 - y}
        found = min(distances, key=distances.get)
        check.require(found == side, f"pad {name} lies on the {found} side, planned {side}")
        sides[side].append((int(slot), y if side in ("west", "east") else x, name))
    for side, pads in sides.items():
        order = [name for _, _, name in sorted(pads, key=lambda entry: entry[1])]
        planned = [name for _, _, name in sorted(pads)]
        check.require(order == planned, f"pads on the {side} side are out of order")

    # PORT REGISTERS
    # The register behind each ADC input and ahead of each host output lies within PORT_BAND of
    # the core edge at its pad.
    def follow_loads(net, depth=0):
        found = []
        for inst, pin in layout.nets.get(net, []):
            master = layout.components.get(inst, ("",))[0]
            if master.startswith(BUFFER_PREFIXES) and pin == "A" and depth < 8:
                output = layout.pins[inst].get("X") or layout.pins[inst].get("Y")
                found += follow_loads(output, depth + 1)
            elif pin == "D":
                found.append(inst)
        return found

    outputs = ("X", "Y", "Q", "Q_N", "p2c")

    def driver_of(net):
        for inst, pin in layout.nets.get(net, []):
            if pin in outputs and inst != "PIN":
                return inst
        return None

    def follow_drivers(net, depth=0):
        inst = driver_of(net)
        if inst is None or depth > 8:
            return []
        master = layout.components[inst][0]
        if "Q" in layout.pins[inst]:
            return [inst]
        if master.startswith(BUFFER_PREFIXES):
            return follow_drivers(layout.pins[inst].get("A"), depth + 1)
        found = [inst]
        for pin, net_in in layout.pins[inst].items():
            if master.startswith("sg13g2_mux2") and pin != "A0":
                continue
            source = driver_of(net_in) if pin not in outputs else None
            if source and "Q" in layout.pins[source]:
                found.append(source)
        return found

    band = number("PORT_BAND")
    for port, pad in pad_of_port.items():
        if not re.match(r"(adc_d\d|host_data)\[\d+\]$|host_valid$", port):
            continue
        if port.startswith("adc"):
            registers = follow_loads(layout.pins[pad].get("p2c"))
        else:
            registers = follow_drivers(layout.pins[pad].get("c2p"))
        check.require(bool(registers), f"no register found at pad {port}")
        for register in registers:
            _, rx, ry, _ = layout.components[register]
            distance = min(rx - cx1, cx2 - rx, ry - cy1, cy2 - ry)
            check.require(distance <= band, f"register {register} of {port} lies {distance:.0f} um from the core edge")

    # SCAN CHAINS
    # Each chain runs from adc_d3[i] through the scan data inputs to the mux before host_data[i].
    # The spare registers stay off the chains.
    off_chain = settings.get("SCAN_OFF_CHAIN", "").split()
    flops = {name for name, entry in layout.components.items() if entry[0].startswith("sg13g2_") and "df" in entry[0]
             and not any(fnmatch.fnmatchcase(name, pattern) for pattern in off_chain)}
    plain_flops = {name for name in flops if not layout.components[name][0].startswith("sg13g2_sdf")}
    check.require(not plain_flops, f"{len(plain_flops)} flops have no scan input, such as {sorted(plain_flops)[:1]}")
    # Repair and hold fixing may put buffers and delay cells into the chain's wires.
    def scan_loads(net, ends=False, depth=0):
        found = []
        for inst, pin in layout.nets.get(net, []):
            master = layout.components.get(inst, ("",))[0]
            if pin == "SCD" or (pin == "D" and master == "sg13g2_dllrq_1") or (ends and pin == "A1"):
                found.append((inst, pin))
            elif pin == "A" and master.startswith(BUFFER_PREFIXES) and depth < 12:
                output = layout.pins[inst].get("X") or layout.pins[inst].get("Y")
                found += scan_loads(output, ends, depth + 1)
        return found

    chains = []
    chained = set()
    for index in range(int(settings["SCAN_CHAINS"])):
        pad = pad_of_port.get(f"adc_d3[{index}]")
        net = layout.pins[pad].get("p2c")
        chain = []
        latches = 0
        while True:
            loads = [(inst, pin) for inst, pin in scan_loads(net) if inst not in chained]
            if not loads:
                break
            inst, pin = loads[0]
            chained.add(inst)
            if pin == "D":
                latches += 1
            else:
                chain.append(inst)
            net = layout.pins[inst].get("Q")
        ends_at_mux = any(pin == "A1" and layout.components[inst][0].startswith("sg13g2_mux2")
                          for inst, pin in scan_loads(net, ends=True))
        check.require(ends_at_mux, f"chain {index} does not end at the host pad's mux")
        check.require(not chain or "first_stage" not in chain[-1], f"chain {index} ends on a synchronizer's first stage")
        chains.append(chain)
        print(f"chain {index}: {len(chain)} flops, {latches} lockup latch{'es' if latches != 1 else ''}")
    lengths = [len(chain) for chain in chains]
    check.require(len(chains) == 4, f"{len(chains)} chains, planned 4")
    check.require(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} differ by more than one")
    missing = flops - chained
    check.require(not missing, f"{len(missing)} flops are on no chain, such as {sorted(missing)[:1]}")

    # ROUTING LAYERS
    check.require((settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]) == PLANNED_LAYERS,
                  f"routing layers {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, planned {PLANNED_LAYERS[0]} to {PLANNED_LAYERS[1]}")
    stack = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    allowed = stack[stack.index(settings["MIN_ROUTING_LAYER"]):stack.index(settings["MAX_ROUTING_LAYER"]) + 1]
    stray = sorted(layer for layer in layout.wired_layers if layer in stack and layer not in allowed)
    check.require(not stray, f"signal wires on {', '.join(stray)}")

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"{check.passes} checks passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
