"""Write the functional patch of an ECO as Tcl data, from the resynthesized netlist.

Each changed point is a register of the new netlist or an instance pin. The fan-in cone of the
point is traced back through combinational cells to registers, clock gates, pads, macros and
cells that the RTL places, which keep their names in the routed database. Buffers and inverter
pairs are passed through, since the database has its own. The cone's cells are written out as
new cells, and each boundary signal as the instance pin that drives it.
"""

import argparse
import re
import sys

BOUNDARY_MASTER = re.compile(r"^(sg13g2_(s?dfr|s?dfb|dll|dlh|s?lgcp|IOPad)|RM_)")
GENERATED_NAME = re.compile(r"^_\d+_$")
BUFFER_MASTER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER_MASTER = re.compile(r"^sg13g2_inv_\d+$")
MAX_CONE_CELLS = 64

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
    return directions


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("input", "output", "inout", "wire", "module", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections) if net.strip()}
        instances[plain(name)] = (master, pins)
    return instances


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--register", action="append", default=[], help="a new register of the netlist")
    parser.add_argument("--pin", action="append", default=[], help="INSTANCE/PIN whose fan-in cone changed")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    instances = read_netlist(args.netlist)
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            direction = directions.get((master, pin))
            if direction is None:
                sys.exit(f"eco_cones: no direction for {master}/{pin} in the LEF files")
            if direction == "OUTPUT":
                drivers.setdefault(net, []).append((name, pin))
    for net, driving in drivers.items():
        if len(driving) > 1:
            sys.exit(f"eco_cones: net {net} has {len(driving)} drivers")

    new_cells = {}
    order = []

    def new_name(name):
        return args.prefix + name.strip("_").replace("$", "_")

    def signal(net):
        if net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver in the netlist")
        name, pin = drivers[net][0]
        master, pins = instances[name]
        if BOUNDARY_MASTER.match(master) or not GENERATED_NAME.match(name):
            return f"pin {tcl_word(name)} {pin}"
        if BUFFER_MASTER.match(master):
            return signal(pins["A"])
        if INVERTER_MASTER.match(master) and pins["A"] in drivers:
            inner_name = drivers[pins["A"]][0][0]
            inner_master, inner_pins = instances[inner_name]
            if INVERTER_MASTER.match(inner_master) and GENERATED_NAME.match(inner_name):
                return signal(inner_pins["A"])
        if name not in new_cells:
            if len(new_cells) >= MAX_CONE_CELLS:
                sys.exit(f"eco_cones: cone larger than {MAX_CONE_CELLS} cells at {name}")
            new_cells[name] = None
            connections = []
            for cell_pin, cell_net in sorted(pins.items()):
                if directions[(master, cell_pin)] == "OUTPUT":
                    connections.append(f"{cell_pin} {{new {tcl_word(new_name(cell_net))}}}")
                else:
                    connections.append(f"{cell_pin} {{{signal(cell_net)}}}")
            new_cells[name] = (new_name(name), master, connections)
            order.append(name)
        return f"new {tcl_word(new_name(net))}"

    registers = []
    for register in args.register:
        matches = [name for name in instances if name == register or name.startswith(register + "$")]
        if len(matches) != 1:
            sys.exit(f"eco_cones: register {register} matches {len(matches)} instances")
        name = matches[0]
        master, pins = instances[name]
        connections = []
        for cell_pin, cell_net in sorted(pins.items()):
            if directions[(master, cell_pin)] == "OUTPUT":
                connections.append(f"{cell_pin} {{new {tcl_word(cell_net)}}}")
            else:
                connections.append(f"{cell_pin} {{{signal(cell_net)}}}")
        registers.append((name, master, connections))

    points = []
    for point in args.pin:
        name, pin = point.rsplit("/", 1)
        if name not in instances or pin not in instances[name][1]:
            sys.exit(f"eco_cones: {point} is not in the netlist")
        net = instances[name][1][pin]
        if net in drivers and drivers[net][0][0] in [register[0] for register in registers]:
            driver, driver_pin = drivers[net][0]
            points.append((name, pin, f"pin {tcl_word(driver)} {driver_pin}"))
        else:
            points.append((name, pin, signal(net)))

    pads = sorted((name, master) for name, (master, _) in instances.items() if master.startswith("sg13g2_IOPad"))

    with open(args.output, "w") as output:
        output.write(f"# Written by flow/eco_cones.py from {args.netlist}.\n")
        output.write("set eco_pads {\n")
        for name, master in pads:
            output.write(f"  {{{name} {master}}}\n")
        output.write("}\n")
        output.write("set eco_registers {\n")
        for name, master, connections in registers:
            output.write(f"  {{{tcl_word(name)} {master} {{{' '.join(connections)}}}}}\n")
        output.write("}\n")
        output.write("set eco_cells {\n")
        for name in order:
            cell_name, master, connections = new_cells[name]
            output.write(f"  {{{tcl_word(cell_name)} {master} {{{' '.join(connections)}}}}}\n")
        output.write("}\n")
        output.write("set eco_points {\n")
        for name, pin, source in points:
            output.write(f"  {{{tcl_word(name)} {pin} {{{source}}}}}\n")
        output.write("}\n")
    print(f"eco_cones: {len(registers)} registers, {len(order)} cone cells, {len(points)} points, {len(pads)} pads")


if __name__ == "__main__":
    main()
