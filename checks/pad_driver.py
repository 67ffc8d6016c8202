"""Check that output pads are driven from a register through buffers alone, in a netlist.

A zero-delay simulation cannot show a pulse on a pin that a gate drives, so the routed netlist is
read instead: from the pad's input pin, back through buffers, the first other cell must be a
flip-flop whose output it is.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
FLIP_FLOP = re.compile(r"^sg13g2_s?df\w*$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pin", action="append", required=True, help="PAD_INSTANCE/PIN")
    args = parser.parse_args()

    text = open(args.netlist).read()
    body = text[text.index(";") + 1:]
    instances = {}
    drivers = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("input", "output", "inout", "wire", "module", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections) if net.strip()}
        instances[plain(name)] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append((plain(name), pin))
    if not instances:
        sys.exit(f"pad_driver: no instances read from {args.netlist}")

    failed = 0
    for point in args.pin:
        name, pin = point.rsplit("/", 1)
        if name not in instances or pin not in instances[name][1]:
            print(f"FAIL {point}: not in the netlist")
            failed += 1
            continue
        net = instances[name][1][pin]
        chain = []
        while True:
            driving = drivers.get(net, [])
            if len(driving) != 1:
                print(f"FAIL {point}: net {net} has {len(driving)} drivers")
                failed += 1
                break
            driver, driver_pin = driving[0]
            master, pins = instances[driver]
            if BUFFER.match(master):
                chain.append(f"{driver} ({master})")
                net = pins["A"]
                continue
            if FLIP_FLOP.match(master) and driver_pin == "Q":
                through = ", through " + ", ".join(chain) if chain else ""
                print(f"PASS {point}: driven by register {driver} ({master}){through}")
            else:
                print(f"FAIL {point}: driven by {driver}/{driver_pin} ({master}), not a register")
                failed += 1
            break
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
