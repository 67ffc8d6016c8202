#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan plan."""

import argparse
import fnmatch
import math
import os
import re
import sys
from collections import defaultdict

LINE_MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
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
        self.routed = bool(self.wired_layers)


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
    # The die is square and the core is the planned side, sized for 56% utilization.
    macro_area = 6 * sizes[LINE_MACRO][0] * sizes[LINE_MACRO][1] + 3 * sizes[COEF_MACRO][0] * sizes[COEF_MACRO][1]
    side = number("CORE_SIZE")
    for extent, name in ((cx2 - cx1, "width"), (cy2 - cy1, "height")):
        check.require(abs(extent - side) <= 3.78, f"core {name} {extent:.1f} um, set {side:.1f} um")
    check.require(abs(layout.die[2] - number("DIE_SIZE")) < 0.005 and abs(layout.die[3] - number("DIE_SIZE")) < 0.005,
                  f"die {layout.die[2]:.2f} x {layout.die[3]:.2f} um, set {number('DIE_SIZE'):.2f} um")

    # UTILIZATION
    # Standard cells and macros over the core, fill and pads left out. At placement the tree and
    # the repairs are still to come, so the placed figure may lie below the target by the margin.
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, *_ in layout.components.values()
                    if master.startswith("sg13g2_") and not master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "sg13g2_fill", "sg13g2_decap")))
    macros = {name: entry for name, entry in layout.components.items() if entry[0] in (LINE_MACRO, COEF_MACRO)}
    utilization = 100 * (cell_area + macro_area) / ((cx2 - cx1) * (cy2 - cy1))
    target, tolerance = number("UTILIZATION_TARGET"), number("UTILIZATION_TOLERANCE")
    routed = layout.routed
    low = target - tolerance - (0 if routed else number("PLACED_UTILIZATION_MARGIN"))
    check.require(low <= utilization <= target + tolerance,
                  f"utilization {utilization:.2f}% lies outside {low:.1f}% to {target + tolerance:.1f}%")
    print(f"core {cx2 - cx1:.1f} x {cy2 - cy1:.1f} um (set {side:.1f}), die {layout.die[2]:.2f} um, "
          f"cells {cell_area:.0f} um2, utilization {utilization:.2f}% (target {target:.1f} +- {tolerance:.1f}%"
          f"{'' if routed else ', placed'}), core for 56%: {math.sqrt((cell_area + macro_area) / 0.56):.1f} um")

    # MACROS
    # Line memories in three rows of two, one detector a row and bank 0 in the west column. The
    # upper two rows face each other across the accumulator channel, the third faces south. The
    # coefficient macros of detectors 2 and 3 lie on the south band, pins up, and detector 1's above
    # detector 2's, pins down.
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    check.require(sum(1 for entry in macros.values() if entry[0] == LINE_MACRO) == 6, "expected 6 line memories")
    check.require(sum(1 for entry in macros.values() if entry[0] == COEF_MACRO) == 3, "expected 3 coefficient memories")

    line_rows = defaultdict(list)
    coef = {}
    for name, (master, x, y, orient) in macros.items():
        detector = int(re.search(r"gen_detector\[(\d+)\]", name).group(1))
        x1, y1, x2, y2 = boxes[name]
        check.require(x1 >= cx1 and y1 >= cy1 and x2 <= cx2 + 0.01 and y2 <= cy2 + 0.01, f"{name} leaves the core")
        check.require(y2 <= cy2 - number("NORTH_BAND") + 0.01, f"{name} enters the north band")
        check.require(y1 >= cy1 + number("SOUTH_BAND") - 0.01, f"{name} enters the south band")
        if master == LINE_MACRO:
            bank = int(re.search(r"gen_bank\[(\d+)\]", name).group(1))
            planned = "FS" if detector == 1 else "N"
            check.require(orient == planned, f"{name} is {orient}, planned {planned}")
            line_rows[detector].append((bank, boxes[name]))
            if bank == 1:
                check.require(cx2 - x2 >= number("LINE_EAST_OFFSET") - 0.01 and cx2 - x2 <= number("LINE_EAST_OFFSET") + 0.5,
                              f"{name} lies {cx2 - x2:.1f} um from the east edge, planned {number('LINE_EAST_OFFSET'):.0f}")
        else:
            planned = "N" if detector == 0 else "FS"
            check.require(orient == planned, f"{name} is {orient}, planned {planned}")
            check.require(x1 - cx1 >= number("COEF_WEST_OFFSET") - 0.01, f"{name} lies {x1 - cx1:.1f} um from the west edge")
            coef[detector] = boxes[name]
    if len(line_rows) == 3 and all(len(row) == 2 for row in line_rows.values()):
        for detector, row in line_rows.items():
            (_, west), (_, east) = sorted(row)
            check.require(abs(west[1] - east[1]) < 0.01 and west[2] < east[0],
                          f"detector {detector + 1}'s banks do not share a row, bank 0 to the west")
        tops = [max(box[3] for _, box in line_rows[detector]) for detector in range(3)]
        bottoms = [min(box[1] for _, box in line_rows[detector]) for detector in range(3)]
        check.require(bottoms[0] > tops[1] and bottoms[1] > tops[2], "the line-memory rows are not stacked north to south by detector")
        if len(coef) == 3:
            check.require(abs(coef[1][1] - coef[2][1]) < 0.01 and coef[1][2] < coef[2][0],
                          "coefficient macros 2 and 3 do not share the south row, 2 to the west")
            check.require(coef[0][1] > coef[1][3] and abs(coef[0][0] - coef[1][0]) < 0.01,
                          "coefficient macro 1 does not lie above macro 2")
            band = bottoms[2] - coef[0][3]
            check.require(band >= number("ACCUMULATOR_BAND") - 3.8,
                          f"the third accumulator's band is {band:.1f} um, planned {number('ACCUMULATOR_BAND'):.0f}")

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
                lower, upper = (first, second) if ay1 < by1 else (second, first)
                facing = (macros[lower][3], macros[upper][3]) == ("FS", "N") and macros[first][0] == macros[second][0] == LINE_MACRO
                least = number("ACCUMULATOR_CHANNEL") if facing else number("MACRO_CHANNEL")
                check.require(gap >= least - 0.01, f"{first} and {second} leave {gap:.1f} um, planned {least:.0f}")
            elif overlap_y > 0:
                gap = max(bx1 - ax2, ax1 - bx2)
                check.require(gap >= number("MACRO_CHANNEL") - 0.01, f"{first} and {second} leave {gap:.1f} um, planned {number('MACRO_CHANNEL'):.0f}")

    # PIN SIDES
    # Every register that takes a line memory's read data, and every cell that drives its write
    # data or mask, lies on the macro's own pin side, with no macro row between the two.
    pin_side_cells = defaultdict(set)
    for name, (master, *_ ) in macros.items():
        if master != LINE_MACRO:
            continue
        for pin, net in layout.pins[name].items():
            if not re.match(r"A_(DOUT|DIN|BM|BIST_BM)\[", pin):
                continue
            for inst, inst_pin in layout.nets.get(net, []):
                if inst != name and layout.components.get(inst, ("",))[0].startswith("sg13g2_"):
                    pin_side_cells[name].add(inst)
                    # Behind hold and repair buffers lies the logic that merges the word.
                    depth = 0
                    while layout.components[inst][0].startswith(BUFFER_PREFIXES) and depth < 12 and pin.startswith(("A_DIN", "A_BM", "A_BIST_BM")):
                        source = next((driver for driver, driver_pin in layout.nets.get(layout.pins[inst].get("A"), [])
                                       if driver_pin in ("X", "Y", "Q") and driver in layout.components), None)
                        if source is None:
                            break
                        pin_side_cells[name].add(source)
                        inst, depth = source, depth + 1
    for name, cells in pin_side_cells.items():
        x1, y1, x2, y2 = boxes[name]
        facing_down = macros[name][3] == "N"
        behind = []
        for inst in cells:
            _, ix, iy, _ = layout.components[inst]
            if (facing_down and iy > y1 + 10) or (not facing_down and iy < y2 - 10):
                behind.append(inst)
                continue
            between = [other for other, box in boxes.items() if other != name and box[0] < ix < box[2]
                       and ((facing_down and iy < box[1] and box[3] <= y1) or (not facing_down and iy > box[3] and box[1] >= y2))]
            if between:
                behind.append(inst)
        check.require(not behind, f"{len(behind)} cells on the data and mask pins of {name} lie off its pin side, such as {sorted(behind)[:1]}")
    check.require(len(pin_side_cells) == 6, f"pin-side cells found at {len(pin_side_cells)} line memories, expected 6")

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
