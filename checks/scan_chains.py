#!/usr/bin/env python3
import argparse
import fnmatch
import itertools
import re
import sys
from collections import defaultdict

SHIFT_CONSTANTS = {"test_mode": 1, "scan_en": 1}
SCAN_IN = "adc_d3[{}]"
SCAN_OUT = "host_data[{}]"
CLOCK_PORT = "adc_clk"
RESET_PORT = "rst_n"


class NetlistError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'[ \t\r]+|\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def parse_liberty(path):
    text = open(path).read().replace("\\\n", " ")
    # Newlines are kept as tokens because some files end simple attributes without a semicolon.
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if token == "\n" or not (token.isspace() or token.startswith("/*") or token.startswith("//"))]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise NetlistError(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        if token in (";", "\n"):
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            end = position + 2
            while tokens[end] not in (";", "}", "\n"):
                end += 1
            stack[-1].attributes[token] = unquote(" ".join(tokens[position + 2:end]))
            position = end
        elif following == "(":
            end = position + 2
            while tokens[end] != ")":
                end += 1
            args = [unquote(arg.strip()) for arg in "".join(
                item for item in tokens[position + 2:end] if item != "\n").split(",") if arg.strip()]
            position = end + 1
            while position < len(tokens) and tokens[position] == "\n":
                position += 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[token] = args
        else:
            raise NetlistError(f"{path}: unexpected token {token!r}")
    if len(stack) != 1:
        raise NetlistError(f"{path}: unbalanced braces")
    return root


# BOOLEAN FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()&*|+^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in ("&", "*") or (peek() not in (None, ")", "|", "+", "^", "'")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise NetlistError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise NetlistError(f"cannot read function {text!r}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def reduce_function(tree, known):
    """Returns ("const", value), ("literal", variable, inverted) or ("many", support)."""
    free = sorted(variables(tree) - set(known))
    table = {}
    for bits in itertools.product((0, 1), repeat=len(free)):
        values = dict(known)
        values.update(zip(free, bits))
        table[bits] = evaluate(tree, values)
    support = [name for position, name in enumerate(free)
               if any(table[bits] != table[bits[:position] + (1 - bits[position],) + bits[position + 1:]]
                      for bits in table)]
    if not support:
        return ("const", next(iter(table.values())))
    if len(support) == 1:
        position = free.index(support[0])
        high = next(value for bits, value in table.items() if bits[position] == 1)
        return ("literal", support[0], 1 - high)
    return ("many", support)


# CELL LIBRARY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "combinational"
        self.sequential = {}
        self.clock_gate = {}
        self.scan = False


def load_cells(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path).children("library"):
            for group in library.children("cell"):
                cell = Cell(group.args[0])
                pins = [(pin, None) for pin in group.children("pin")]
                for bus in group.children("bus"):
                    pins += [(pin, bus) for pin in bus.children("pin")] or [(bus, bus)]
                for pin, bus in pins:
                    direction = pin.attributes.get("direction") or (bus.attributes.get("direction") if bus else None)
                    for name in pin.args:
                        base = re.sub(r"\[.*\]$", "", name) if bus else name
                        cell.directions[base] = direction
                        if "function" in pin.attributes:
                            cell.functions[base] = parse_function(pin.attributes["function"])
                        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                            if unquote(pin.attributes.get(role, "false")) == "true":
                                cell.clock_gate[role] = base
                        if "clock_gate_out_pin" in pin.attributes:
                            cell.clock_gate["clock_gate_out_pin"] = base
                for kind in ("ff", "latch"):
                    for state in group.children(kind):
                        cell.kind = kind
                        cell.sequential = {"state": state.args}
                        for key, value in state.attributes.items():
                            if key in ("clocked_on", "next_state", "enable", "data_in", "clear", "preset"):
                                cell.sequential[key] = parse_function(value)
                if "clock_gating_integrated_cell" in group.attributes:
                    cell.kind = "clock_gate"
                if cell.kind == "combinational" and (group.children("memory") or any(
                        direction == "output" and name not in cell.functions
                        for name, direction in cell.directions.items())):
                    cell.kind = "macro"
                cell.scan = bool(group.children("test_cell"))
                cells[cell.name] = cell
    return cells


# NETLIST
VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},;.:=#]", re.S)


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)


def read_netlist(path, cells):
    text = open(path).read()
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        tokens.append(token)
    if "".join(VERILOG_TOKEN.sub("", text).split()):
        raise NetlistError(f"{path}: characters outside the netlist syntax")

    netlist = Netlist()
    position = 0
    modules = 0

    def statement():
        nonlocal position
        try:
            end = tokens.index(";", position)
        except ValueError:
            raise NetlistError(f"{path}: ends inside a statement") from None
        body = tokens[position:end]
        position = end + 1
        return body

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def net_list(items):
        nets = []
        index = 0
        while index < len(items):
            item = items[index]
            if item in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d+'", item):
                width = int(item.split("'")[0])
                digits = item.split("'")[1][1:].replace("_", "")
                if item.split("'")[1][0] not in "bB":
                    raise NetlistError(f"{path}: constant {item} not binary")
                nets += [f"1'b{digit}" for digit in digits.rjust(width, "0")]
                index += 1
                continue
            name = name_of(item)
            if index + 1 < len(items) and items[index + 1] == "[":
                close = items.index("]", index)
                name += "[" + "".join(items[index + 2:close]) + "]"
                index = close
            nets.append(name)
            index += 1
        return nets

    ended = False
    while position < len(tokens):
        keyword = tokens[position]
        if keyword == "module":
            modules += 1
            statement()
        elif keyword == "endmodule":
            ended = True
            position += 1
        elif keyword in ("input", "output", "inout", "wire"):
            body = statement()[1:]
            bits = None
            if body and body[0] == "[":
                close = body.index("]")
                high, low = int(body[1]), int(body[3])
                bits = range(min(high, low), max(high, low) + 1)
                body = body[close + 1:]
            if keyword != "wire":
                for name in [name_of(item) for item in body if item != ","]:
                    for bit_name in ([f"{name}[{bit}]" for bit in bits] if bits is not None else [name]):
                        netlist.ports[bit_name] = keyword
        elif keyword == "assign":
            body = statement()[1:]
            equal = body.index("=")
            targets, sources = net_list(body[:equal]), net_list(body[equal + 1:])
            if len(targets) != len(sources):
                raise NetlistError(f"{path}: assign of unequal widths")
            for target, source in zip(targets, sources):
                instance = Instance(f"assign {target}", "assign")
                instance.pins = {"A": [source], "X": [target]}
                netlist.instances[instance.name] = instance
        else:
            body = statement()
            if len(body) < 4 or body[2] != "(" or body[-1] != ")":
                raise NetlistError(f"{path}: cannot read statement {' '.join(body[:6])} ...")
            instance = Instance(name_of(body[1]), body[0])
            if instance.cell not in cells:
                raise NetlistError(f"{path}: cell {instance.cell} is in no Liberty file")
            index = 3
            while index < len(body) - 1:
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != ".":
                    raise NetlistError(f"{path}: {instance.name}: connection by order")
                pin = body[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                instance.pins[pin] = net_list(body[index + 3:end])
                index = end + 1
            netlist.instances[instance.name] = instance
    if modules != 1 or not ended:
        raise NetlistError(f"{path}: {modules} modules, expected one flat module with its end")

    for instance in netlist.instances.values():
        for pin, nets in instance.pins.items():
            if instance.cell == "assign":
                direction = "output" if pin == "X" else "input"
            else:
                direction = cells[instance.cell].directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
            for bit, net in enumerate(nets):
                endpoint = (instance, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]")
                (netlist.drivers if direction == "output" else netlist.loads)[net].append(endpoint)
    return netlist


# SHIFT-MODE CONSTANTS
class ShiftModel:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.constants = {}
        self.propagate()

    def pin_net(self, instance, pin):
        nets = instance.pins.get(pin)
        if not nets:
            raise NetlistError(f"{instance.name}: pin {pin} is open")
        return nets[0]

    def known_inputs(self, instance, tree):
        known = {}
        for pin in variables(tree):
            net = (instance.pins.get(pin) or [None])[0]
            if net in self.constants:
                known[pin] = self.constants[net]
        return known

    def function_of(self, instance, pin):
        if instance.cell == "assign":
            return ("var", "A")
        return self.cells[instance.cell].functions.get(pin)

    def propagate(self):
        pending = []
        for port, value in SHIFT_CONSTANTS.items():
            if port not in self.netlist.ports:
                raise NetlistError(f"netlist has no port {port}")
            self.constants[port] = value
            pending.append(port)
        for net in self.netlist.drivers:
            if net.startswith("1'b"):
                raise NetlistError(f"constant {net} driven by a cell")
        for net in list(self.netlist.loads):
            if net.startswith("1'b"):
                self.constants[net] = int(net[3])
                pending.append(net)
        for instance in self.netlist.instances.values():
            if instance.cell != "assign" and self.cells[instance.cell].kind == "combinational":
                if not any(self.cells[instance.cell].directions.get(pin) == "input" for pin in instance.pins):
                    self.settle(instance, pending)
        while pending:
            net = pending.pop()
            for instance, _ in self.netlist.loads.get(net, []):
                self.settle(instance, pending)

    def settle(self, instance, pending):
        if instance.cell != "assign" and self.cells[instance.cell].kind != "combinational":
            return
        for pin, nets in instance.pins.items():
            tree = self.function_of(instance, pin)
            if tree is None or not nets or nets[0] in self.constants:
                continue
            result = reduce_function(tree, self.known_inputs(instance, tree))
            if result[0] == "const":
                self.constants[nets[0]] = result[1]
                pending.append(nets[0])

    # Follows a net back through cells that pass exactly one signal in shift mode.
    def trace(self, net, what):
        inverted = 0
        passed = []
        seen = set()
        while True:
            if net in self.constants:
                return {"end": "const", "value": self.constants[net] ^ inverted, "passed": passed}
            if net in seen:
                raise NetlistError(f"{what}: combinational loop at {net}")
            seen.add(net)
            drivers = self.netlist.drivers.get(net, [])
            if not drivers:
                if self.netlist.ports.get(net) == "input":
                    return {"end": "port", "port": net, "inverted": inverted, "passed": passed}
                raise NetlistError(f"{what}: net {net} has no driver")
            if len(drivers) > 1:
                raise NetlistError(f"{what}: net {net} has {len(drivers)} drivers")
            instance, pin = drivers[0]
            kind = "combinational" if instance.cell == "assign" else self.cells[instance.cell].kind
            if kind in ("ff", "latch"):
                tree = self.cells[instance.cell].functions.get(pin)
                state = self.cells[instance.cell].sequential["state"]
                if tree not in (("var", state[0]), ("var", state[1])):
                    raise NetlistError(f"{what}: {instance.name} drives {net} from {pin}, not from its state")
                return {"end": kind, "instance": instance, "inverted": inverted ^ (tree[1] == state[1]),
                        "passed": passed}
            if kind == "clock_gate":
                return {"end": "clock_gate", "instance": instance, "inverted": inverted, "passed": passed}
            tree = self.function_of(instance, pin)
            if kind != "combinational" or tree is None:
                raise NetlistError(f"{what}: reaches {instance.name} ({instance.cell})")
            result = reduce_function(tree, self.known_inputs(instance, tree))
            if result[0] == "many":
                # Synthesis may share the test-mode select with other logic, so that no single gate
                # reduces. The whole cone is then evaluated over its inputs.
                result = self.cone_function(net, what)
                if result[0] == "const":
                    return {"end": "const", "value": result[1] ^ inverted, "passed": passed}
                passed.append(f"logic at {net}")
                inverted ^= result[2]
                net = result[1]
                continue
            if len(variables(tree)) > 1:
                passed.append(instance.name)
            inverted ^= result[2]
            net = self.pin_net(instance, result[1])

    def cone_function(self, root, what, limit=12):
        gates = {}
        leaves = []
        pending = [root]
        while pending:
            net = pending.pop()
            if net in gates or net in leaves:
                continue
            drivers = self.netlist.drivers.get(net, [])
            instance = drivers[0][0] if len(drivers) == 1 else None
            if net in self.constants or instance is None or (
                    instance.cell != "assign" and self.cells[instance.cell].kind != "combinational"):
                if net not in self.constants:
                    leaves.append(net)
                continue
            tree = self.function_of(instance, drivers[0][1])
            if tree is None:
                raise NetlistError(f"{what}: {instance.name} ({instance.cell}) has no function")
            inputs = {pin: self.pin_net(instance, pin) for pin in sorted(variables(tree))}
            gates[net] = (tree, inputs)
            pending += inputs.values()
            if len(leaves) > limit or len(gates) > 500:
                raise NetlistError(f"{what}: the logic at {root} has too many inputs in shift mode")

        def value(net, assignment, memo):
            if net in self.constants:
                return self.constants[net]
            if net in assignment:
                return assignment[net]
            if net not in memo:
                tree, inputs = gates[net]
                memo[net] = evaluate(tree, {pin: value(source, assignment, memo) for pin, source in inputs.items()})
            return memo[net]

        table = {bits: value(root, dict(zip(leaves, bits)), {})
                 for bits in itertools.product((0, 1), repeat=len(leaves))}
        support = [leaf for position, leaf in enumerate(leaves)
                   if any(table[bits] != table[bits[:position] + (1 - bits[position],) + bits[position + 1:]]
                          for bits in table)]
        if not support:
            return ("const", next(iter(table.values())))
        if len(support) > 1:
            raise NetlistError(f"{what}: the logic at {root} depends on {', '.join(support)} in shift mode")
        position = leaves.index(support[0])
        high = next(result for bits, result in table.items() if bits[position] == 1)
        return ("literal", support[0], 1 - high)

    def literal_pin(self, instance, key, what):
        tree = self.cells[instance.cell].sequential.get(key)
        if tree is None:
            return None
        result = reduce_function(tree, self.known_inputs(instance, tree))
        if result[0] == "many":
            raise NetlistError(f"{what}: {key} of {instance.name} depends on {', '.join(result[1])} in shift mode")
        return result


# CLOCKS AND RESETS
def clock_of(model, instance):
    """Returns (domain, edge) of a flop or the (domain, open phase) of a latch in shift mode."""
    key = "clocked_on" if model.cells[instance.cell].kind == "ff" else "enable"
    what = f"clock of {instance.name}"
    result = model.literal_pin(instance, key, what)
    if result is None or result[0] != "literal":
        raise NetlistError(f"{what}: not a clock pin")
    inverted = result[2]
    net = model.pin_net(instance, result[1])
    muxes = []
    while True:
        end = model.trace(net, what)
        if end["end"] == "const":
            raise NetlistError(f"{what}: held at {end['value']} in shift mode")
        if end["end"] not in ("port", "clock_gate"):
            raise NetlistError(f"{what}: comes from {end['instance'].name} ({end['instance'].cell})")
        muxes += end["passed"]
        inverted ^= end["inverted"]
        if end["end"] == "port":
            if end["port"] != CLOCK_PORT:
                raise NetlistError(f"{what}: comes from port {end['port']}, not {CLOCK_PORT}")
            break
        gate = end["instance"]
        roles = model.cells[gate.cell].clock_gate
        if not any(model.constants.get(gate.pins.get(roles.get(role), [None])[0]) == 1
                   for role in ("clock_gate_enable_pin", "clock_gate_test_pin")):
            raise NetlistError(f"{what}: clock gate {gate.name} is not held open in shift mode")
        net = model.pin_net(gate, roles["clock_gate_clock_pin"])
    domain = " ".join(muxes) if muxes else CLOCK_PORT
    return domain, ("falling" if inverted else "rising")


def reset_fault(model, instance):
    for key in ("clear", "preset"):
        what = f"{key} of {instance.name}"
        result = model.literal_pin(instance, key, what)
        if result is None or result == ("const", 0):
            continue
        if result[0] == "const":
            return f"{what}: held active in shift mode"
        end = model.trace(model.pin_net(instance, result[1]), what)
        if end["end"] == "const":
            if end["value"] ^ result[2] == 1:
                return f"{what}: held active in shift mode"
            continue
        if end["end"] != "port" or end["port"] != RESET_PORT:
            source = end["port"] if end["end"] == "port" else end["instance"].name
            return f"{what}: comes from {source}, not {RESET_PORT}, in shift mode"
        if result[2] ^ end["inverted"] != 1:
            return f"{what}: active while {RESET_PORT} is high"
    return None


# CHAINS
def trace_chain(model, index):
    what = f"chain {index}"
    scan_out = SCAN_OUT.format(index)
    if model.netlist.ports.get(scan_out) != "output":
        raise NetlistError(f"netlist has no output {scan_out}")
    elements = []
    inverted = 0
    net = scan_out
    seen = set()
    while True:
        end = model.trace(net, what)
        if end["end"] == "port":
            inverted ^= end["inverted"]
            elements.reverse()
            return {"index": index, "scan_in": end["port"], "elements": elements, "inverted": inverted}
        if end["end"] not in ("ff", "latch"):
            raise NetlistError(f"{what}: broken at {net}, which is "
                               + (f"constant {end['value']}" if end["end"] == "const" else end["end"]))
        instance = end["instance"]
        if instance.name in seen:
            raise NetlistError(f"{what}: passes {instance.name} twice")
        seen.add(instance.name)
        inverted ^= end["inverted"]
        key = "next_state" if end["end"] == "ff" else "data_in"
        result = model.literal_pin(instance, key, what)
        if result[0] != "literal":
            raise NetlistError(f"{what}: {key} of {instance.name} is constant in shift mode")
        inverted ^= result[2]
        elements.append(instance)
        net = model.pin_net(instance, result[1])


def check(netlist, cells, chain_count, off_chain):
    model = ShiftModel(netlist, cells)
    chains = [trace_chain(model, index) for index in range(chain_count)]
    faults = []

    for chain in chains:
        expected_in = SCAN_IN.format(chain["index"])
        if chain["scan_in"] != expected_in:
            faults.append(f"chain {chain['index']} starts at {chain['scan_in']}, not {expected_in}")
        chain["flops"] = []
        rising_seen = False
        previous = None
        latch = None
        for instance in chain["elements"]:
            kind = cells[instance.cell].kind
            try:
                domain, edge = clock_of(model, instance)
            except NetlistError as error:
                faults.append(str(error))
                domain, edge = "unknown", "unknown"
            try:
                fault = reset_fault(model, instance)
            except NetlistError as error:
                fault = str(error)
            if fault:
                faults.append(fault)
            if kind == "latch":
                # A lockup latch opens while the clock of the flop before it is low.
                if previous is None or previous[2] != "rising" or previous[1] != domain or edge != "falling":
                    faults.append(f"chain {chain['index']}: latch {instance.name} is not a lockup latch"
                                  " of the rising-edge flop before it")
                if latch is not None:
                    faults.append(f"chain {chain['index']}: latches {latch.name} and {instance.name} in a row")
                latch = instance
                continue
            if edge == "falling" and rising_seen:
                faults.append(f"chain {chain['index']}: falling-edge flop {instance.name} follows a rising-edge flop")
            if edge == "rising" and previous is not None and previous[2] == "rising" \
                    and previous[1] != domain and latch is None:
                faults.append(f"chain {chain['index']}: no lockup latch from {previous[0].name} ({previous[1]})"
                              f" to {instance.name} ({domain})")
            rising_seen |= edge == "rising"
            chain["flops"].append((instance, domain, edge))
            previous = (instance, domain, edge)
            latch = None
        if latch is not None:
            faults.append(f"chain {chain['index']}: ends on latch {latch.name}")
        if not chain["flops"]:
            faults.append(f"chain {chain['index']} has no flops")
        elif "first_stage" in chain["flops"][-1][0].name:
            faults.append(f"chain {chain['index']} ends on synchronizer stage {chain['flops'][-1][0].name}")

    # COVERAGE AND BALANCE
    owners = defaultdict(list)
    for chain in chains:
        for instance, _, _ in chain["flops"]:
            owners[instance.name].append(chain["index"])
    flops = [instance for instance in netlist.instances.values()
             if instance.cell != "assign" and cells[instance.cell].kind == "ff"]
    for pattern in off_chain:
        if not any(fnmatch.fnmatchcase(instance.name, pattern) for instance in flops):
            faults.append(f"off-chain pattern {pattern} matches no flop")
    for instance in flops:
        listed = any(fnmatch.fnmatchcase(instance.name, pattern) for pattern in off_chain)
        if listed and owners.get(instance.name):
            faults.append(f"flop {instance.name} is listed as off the chains but is on chain {owners[instance.name]}")
        elif not owners.get(instance.name) and not listed:
            faults.append(f"flop {instance.name} ({instance.cell}) is on no chain")
        elif len(owners[instance.name]) > 1:
            faults.append(f"flop {instance.name} is on chains {owners[instance.name]}")
    lengths = [len(chain["flops"]) for chain in chains]
    if max(lengths) - min(lengths) > 1:
        faults.append(f"chains differ by {max(lengths) - min(lengths)} flops: {lengths}")
    return chains, flops, faults


# OUTPUTS
def write_parameters(path, chains, flop_count):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverted = ", ".join(str(chain["inverted"]) for chain in chains)
    with open(path, "w") as output:
        output.write(f"localparam int SCAN_CHAINS = {len(chains)};\n")
        output.write(f"localparam int SCAN_FLOPS = {flop_count};\n")
        output.write(f"localparam int CHAIN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
        output.write(f"localparam bit CHAIN_INVERTED [SCAN_CHAINS] = '{{{inverted}}};\n")


def write_report(path, chains, flops, faults, netlist, cells):
    latches = [instance for instance in netlist.instances.values()
               if instance.cell != "assign" and cells[instance.cell].kind == "latch"]
    scan_flops = sum(cells[instance.cell].scan for instance in flops)
    lines = [f"flops in the netlist: {len(flops)}, of which scan flops: {scan_flops}",
             f"latches in the netlist: {len(latches)}", ""]
    lines.append("chain  scan in     scan out      flops  falling  domains  lockup latches  inverted")
    for chain in chains:
        falling = sum(edge == "falling" for _, _, edge in chain["flops"])
        domains = len({domain for _, domain, _ in chain["flops"]})
        lockups = sum(cells[instance.cell].kind == "latch" for instance in chain["elements"])
        lines.append(f"{chain['index']:<6} {chain['scan_in']:<11} {SCAN_OUT.format(chain['index']):<13} "
                     f"{len(chain['flops']):<6} {falling:<8} {domains:<8} {lockups:<15} {chain['inverted']}")
    lines.append("")
    lines += [f"FAULT {fault}" for fault in faults] or ["no faults"]
    for chain in chains:
        lines += ["", f"chain {chain['index']} from {chain['scan_in']}"]
        for instance in chain["elements"]:
            if cells[instance.cell].kind == "latch":
                lines.append(f"  {instance.name} (lockup latch)")
            else:
                domain, edge = next((domain, edge) for flop, domain, edge in chain["flops"] if flop is instance)
                lines.append(f"  {instance.name} ({edge}, {domain})")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--parameters", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--off-chain", action="append", default=[],
                        help="flops, by name pattern, that stay off the chains; each must match one")
    args = parser.parse_args()

    try:
        cells = load_cells(args.liberty)
        netlist = read_netlist(args.netlist, cells)
        chains, flops, faults = check(netlist, cells, args.chains, args.off_chain)
    except NetlistError as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 2

    write_parameters(args.parameters, chains, len(flops))
    write_report(args.report, chains, flops, faults, netlist, cells)
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"scan chains: {len(flops)} flops, chain lengths {' '.join(map(str, lengths))}")
    off = [instance.name for instance in flops
           if any(fnmatch.fnmatchcase(instance.name, pattern) for pattern in args.off_chain)]
    if args.off_chain:
        print(f"scan chains: {len(off)} flops off the chains as listed: {' '.join(sorted(off))}")
    for fault in faults:
        print(f"scan chains: FAULT {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
