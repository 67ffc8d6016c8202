#!/usr/bin/env python3

import argparse
import bisect
import re
import sys
from collections import Counter

# DEF SYNTAX

SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
}
STATEMENTS = {
    "VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
    "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
}
REQUIRED_SECTIONS = ("COMPONENTS", "SPECIALNETS", "NETS")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PLACEMENT = {"PLACED", "FIXED", "COVER"}
NET_OPTIONS = {
    "SHIELDNET", "VPIN", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL",
    "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY", "VOLTAGE",
}
COMPONENT_OPTIONS = {
    "EEQMASTER", "GENERATE", "SOURCE", "FOREIGN", "MASKSHIFT", "HALO", "ROUTEHALO", "WEIGHT", "REGION",
    "PROPERTY",
}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
QUOTED_WORDS = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s"]+')
LIST_LIMIT = 50
COMPONENT_LIMIT = 10


class ParseError(Exception):
    def __init__(self, line, message):
        super().__init__(f"line {line}: {message}" if line else message)


class Statement:
    __slots__ = ("words", "lines")

    def __init__(self, words, lines):
        self.words = words
        self.lines = lines  # (index of first word, line number) per source line

    def line(self, index):
        starts = [start for start, _ in self.lines]
        return self.lines[max(bisect.bisect_right(starts, index) - 1, 0)][1]

    def fail(self, index, what, message):
        words = self.words
        index = min(index, len(words) - 1)
        near = " ".join(words[max(index - 3, 0):index + 6])
        name = words[1] if len(words) > 1 else ""
        return ParseError(self.line(index), f"{what} {name}: {message} (near '{near}')")


class Net:
    __slots__ = ("shapes", "connections", "length")

    def __init__(self, shapes, connections, length):
        self.shapes = shapes
        self.connections = connections
        self.length = length


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.sections = set()
        self.nets = {}
        self.special_nets = {}
        self.components = {}


# STATEMENT READER

def split_quoted(text):
    words = QUOTED_WORDS.findall(text)
    for index, word in enumerate(words):
        if word.startswith("#"):
            return words[:index]
    return words


def read_statements(path):
    words = []
    lines = []
    extension = False
    pending_end = False
    end_line = number = 0
    with open(path, encoding="ascii", errors="replace") as handle:
        for number, text in enumerate(handle, 1):
            if '"' in text or "#" in text:
                tokens = split_quoted(text)
            else:
                tokens = text.split()
            if not tokens:
                continue
            first = tokens[0]
            if words and first in ("-", "END"):
                raise ParseError(number, f"statement from line {lines[0][1]} is not closed with ';' "
                                         f"before '{first}'")

            # whole lines
            if not extension and not pending_end and first not in ("END", "BEGINEXT"):
                closes = tokens.count(";")
                if closes == 0:
                    lines.append((len(words), number))
                    words.extend(tokens)
                    continue
                if closes == 1 and tokens[-1] == ";":
                    lines.append((len(words), number))
                    words.extend(tokens[:-1])
                    if words:
                        yield Statement(words, lines)
                    words = []
                    lines = []
                    continue

            # word by word
            for token in tokens:
                if extension:
                    extension = token != "ENDEXT"
                    continue
                if pending_end:
                    yield Statement(["END", token], [(0, end_line)])
                    pending_end = False
                    continue
                if not words:
                    if token == ";":
                        continue
                    if token == "END":
                        pending_end = True
                        end_line = number
                        continue
                    if token == "BEGINEXT":
                        extension = True
                        continue
                    words = [token]
                    lines = [(0, number)]
                    continue
                if token == ";":
                    yield Statement(words, lines)
                    words = []
                    lines = []
                    continue
                if lines[-1][1] != number:
                    lines.append((len(words), number))
                words.append(token)

    if words:
        raise ParseError(number, f"file ends inside the statement from line {lines[0][1]}")
    if pending_end:
        raise ParseError(number, "file ends after END")
    if extension:
        raise ParseError(number, "file ends inside BEGINEXT")


# ROUTING

def number(word):
    try:
        return int(word)
    except ValueError:
        raise ValueError(f"expected a number, found '{word}'") from None


def closing(words, index):
    try:
        return words.index(")", index)
    except ValueError:
        raise ValueError("'(' is not closed") from None


def read_point(words, index, x, y):
    if words[index] != "(":
        raise ValueError(f"expected '(' but found '{words[index]}'")
    x_word, y_word = words[index + 1], words[index + 2]
    if x is None and (x_word == "*" or y_word == "*"):
        raise ValueError("'*' with no previous point")
    new_x = x if x_word == "*" else number(x_word)
    new_y = y if y_word == "*" else number(y_word)
    if words[index + 3] == ")":
        return new_x, new_y, "-", index + 4
    if words[index + 4] != ")":
        raise ValueError("point is not closed")
    return new_x, new_y, str(number(words[index + 3])), index + 5


def ordered(first, second, first_text, second_text):
    # Store a wire with its lower end first, so a wire written backwards is the same shape.
    if second < first:
        return f"{second_text} {first_text}"
    return f"{first_text} {second_text}"


def read_wiring(statement, index, what, special, shapes, prefix):
    words = statement.words
    count = len(words)
    length = 0
    try:
        while True:

            # layer and wire options
            layer = words[index]
            index += 1
            width = "-"
            if special or words[index][0] in "-0123456789":
                width = str(number(words[index]))
                index += 1
            options = [prefix] if prefix else []
            while words[index] != "(":
                word = words[index]
                if word == "TAPER":
                    options.append(word)
                    index += 1
                elif word in ("TAPERRULE", "STYLE"):
                    options.append(f"{word}={words[index + 1]}")
                    index += 2
                elif word == "+" and words[index + 1] in ("SHAPE", "STYLE"):
                    options.append(f"{words[index + 1]}={words[index + 2]}")
                    index += 3
                else:
                    raise statement.fail(index, what, f"unexpected '{word}' after layer {layer}")
            attributes = ",".join(options) or "-"

            # points, vias and patches
            here = layer
            x = y = None
            point = None
            mask = "-"
            while index < count:
                word = words[index]
                if word == "(":
                    new_x, new_y, extension, index = read_point(words, index, x, y)
                    new_point = f"{new_x} {new_y} {extension}"
                    if x is not None:
                        ends = ordered((x, y, point), (new_x, new_y, new_point), point, new_point)
                        shapes.append(f"WIRE {here} {width} {attributes} {ends} {mask}")
                        length += abs(new_x - x) + abs(new_y - y)
                    x, y, point, mask = new_x, new_y, new_point, "-"
                elif word == "MASK":
                    mask = str(number(words[index + 1]))
                    index += 2
                elif word == "+" and words[index + 1] == "MASK":
                    mask = str(number(words[index + 2]))
                    index += 3
                elif word == "RECT":
                    if x is None or words[index + 1] != "(" or words[index + 6] != ")":
                        raise statement.fail(index, what, "bad RECT patch")
                    box = " ".join(str(number(value)) for value in words[index + 2:index + 6])
                    shapes.append(f"RECT {here} {x} {y} {box} {mask}")
                    mask = "-"
                    index += 7
                elif word == "VIRTUAL":
                    if x is None:
                        raise statement.fail(index, what, "VIRTUAL with no previous point")
                    new_x, new_y, _, index = read_point(words, index + 1, x, y)
                    new_point = f"{new_x} {new_y} -"
                    ends = ordered((x, y), (new_x, new_y), f"{x} {y} -", new_point)
                    shapes.append(f"VIRTUAL {here} {ends}")
                    x, y, point = new_x, new_y, new_point
                elif word == "NEW":
                    index += 1
                    break
                elif word == "+":
                    return index, length
                else:
                    if x is None or word in (")", "*") or word.lstrip("-").isdigit():
                        raise statement.fail(index, what, f"unexpected '{word}' in routing")
                    index += 1
                    orient = "-"
                    if index < count and words[index] in ORIENTS:
                        orient = words[index]
                        index += 1
                    array = "-"
                    if index < count and words[index] == "DO":
                        if words[index + 2] != "BY" or words[index + 4] != "STEP":
                            raise statement.fail(index, what, "bad via array")
                        array = "x".join(str(number(words[index + step])) for step in (1, 3, 5, 6))
                        index += 7
                    shapes.append(f"VIA {word} {x} {y} {orient} {array} {mask} {attributes}")
                    mask = "-"
                    # The next wire of this path lies on the via's other layer, which the DEF
                    # does not name, so it is keyed by the via.
                    here = f"{layer}>{word}"
            else:
                return index, length
    except IndexError:
        raise statement.fail(index, what, "statement ends inside the routing") from None
    except ValueError as error:
        raise statement.fail(index, what, str(error)) from None


def read_net(statement, special):
    what = "special net" if special else "net"
    words = statement.words
    count = len(words)
    if count < 2:
        raise statement.fail(0, what, "no net name")
    connections = []
    shapes = []
    length = 0
    index = 2
    try:

        # connections
        while index < count and words[index] != "+":
            prefix = ""
            if words[index] == "MUSTJOIN":
                prefix = "MUSTJOIN "
                index += 1
            if words[index] != "(":
                raise statement.fail(index, what, f"expected '(' but found '{words[index]}'")
            close = closing(words, index)
            group = words[index + 1:close]
            if "(" in group or not (len(group) == 2 or group[2:] == ["+", "SYNTHESIZED"]):
                raise statement.fail(index, what, "bad connection")
            connections.append(f"{prefix}{group[0]} {group[1]}")
            index = close + 1

        # net options
        while index < count:
            if words[index] != "+":
                raise statement.fail(index, what, f"expected '+' but found '{words[index]}'")
            key = words[index + 1]
            index += 2
            if key in WIRING:
                index, added = read_wiring(statement, index, what, special, shapes, "")
                length += added
            elif key == "SHIELD" and special:
                index, added = read_wiring(statement, index + 1, what, special, shapes,
                                           f"SHIELD={words[index]}")
            elif key == "SUBNET":
                subnet = words[index]
                index += 1
                while index < count and words[index] == "(":
                    index = closing(words, index) + 1
                while index < count and words[index] in WIRING | {"NONDEFAULTRULE"}:
                    if words[index] == "NONDEFAULTRULE":
                        index += 2
                        continue
                    index, added = read_wiring(statement, index + 1, what, special, shapes,
                                               f"SUBNET={subnet}")
                    length += added
            elif key in ("RECT", "POLYGON", "VIA"):
                index = read_special_shape(statement, index, what, key, shapes)
            elif key in NET_OPTIONS:
                while index < count and words[index] != "+":
                    index += 1
            else:
                raise statement.fail(index - 1, what, f"unknown option '+ {key}'")
    except IndexError:
        raise statement.fail(index, what, "statement ends early") from None
    except ValueError as error:
        raise statement.fail(index, what, str(error)) from None
    return words[1], Net(tuple(sorted(shapes)), tuple(sorted(connections)), length)


def read_special_shape(statement, index, what, key, shapes):
    words = statement.words
    count = len(words)
    name = words[index]
    index += 1
    mask = "-"
    if words[index] == "+" and words[index + 1] == "MASK":
        mask = str(number(words[index + 2]))
        index += 3
    orient = "-"
    if key == "VIA" and words[index] in ORIENTS:
        orient = words[index]
        index += 1
    points = []
    x = y = None
    while index < count and words[index] == "(":
        x, y, _, index = read_point(words, index, x, y)
        points.append((x, y))
    if key == "RECT":
        if len(points) != 2:
            raise statement.fail(index, what, "RECT needs two points")
        (x1, y1), (x2, y2) = points
        shapes.append(f"BOX {name} {min(x1, x2)} {min(y1, y2)} {max(x1, x2)} {max(y1, y2)} {mask}")
    elif key == "POLYGON":
        if len(points) < 3:
            raise statement.fail(index, what, "POLYGON needs three points")
        corners = " ".join(f"{x} {y}" for x, y in points)
        shapes.append(f"POLYGON {name} {mask} {corners}")
    else:
        if not points:
            raise statement.fail(index, what, "VIA without a point")
        for x, y in points:
            shapes.append(f"VIA {name} {x} {y} {orient} - {mask} -")
    return index


# COMPONENTS

def read_component(statement):
    words = statement.words
    count = len(words)
    if count < 3:
        raise statement.fail(0, "component", "no name or master")
    place = "- - - -"
    index = 3
    try:
        while index < count:
            if words[index] != "+":
                raise statement.fail(index, "component", f"expected '+' but found '{words[index]}'")
            key = words[index + 1]
            index += 2
            if key in PLACEMENT:
                if words[index] != "(" or words[index + 3] != ")" or words[index + 4] not in ORIENTS:
                    raise statement.fail(index, "component", "bad placement")
                place = f"{key} {number(words[index + 1])} {number(words[index + 2])} {words[index + 4]}"
                index += 5
            elif key == "UNPLACED":
                place = "UNPLACED - - -"
            elif key in COMPONENT_OPTIONS:
                while index < count and words[index] != "+":
                    index += 1
            else:
                raise statement.fail(index - 1, "component", f"unknown option '+ {key}'")
    except IndexError:
        raise statement.fail(index, "component", "statement ends early") from None
    except ValueError as error:
        raise statement.fail(index, "component", str(error)) from None
    return words[1], f"{words[2]} {place}"


# DEF FILE

def read_def(path):
    layout = Layout(path)
    section = None
    section_line = 0
    expected = found = 0
    finished = False
    for statement in read_statements(path):
        words = statement.words
        head = words[0]
        line = statement.lines[0][1]
        if finished:
            raise ParseError(line, "statement after END DESIGN")

        # section items
        if section:
            if head == "END":
                if words[1] != section:
                    raise ParseError(line, f"END {words[1]} inside {section} (from line {section_line})")
                if expected is not None and found != expected:
                    raise ParseError(line, f"{section} header gives {expected} items but the "
                                           f"section holds {found}")
                section = None
                continue
            if head != "-" and section != "PROPERTYDEFINITIONS":
                raise ParseError(line, f"unexpected '{head}' in {section}, items begin with '-'")
            found += 1
            if section == "NETS":
                name, item = read_net(statement, False)
                table = layout.nets
            elif section == "SPECIALNETS":
                name, item = read_net(statement, True)
                table = layout.special_nets
            elif section == "COMPONENTS":
                name, item = read_component(statement)
                table = layout.components
            else:
                continue
            if name in table:
                raise ParseError(line, f"{name} appears twice in {section}")
            table[name] = item
            continue

        # top level
        if head == "END":
            if words[1] != "DESIGN":
                raise ParseError(line, f"END {words[1]} outside its section")
            finished = True
        elif head in SECTIONS:
            if head in layout.sections:
                raise ParseError(line, f"second {head} section")
            layout.sections.add(head)
            section = head
            section_line = line
            found = 0
            expected = None
            if head != "PROPERTYDEFINITIONS":
                if len(words) != 2 or not words[1].isdigit():
                    raise ParseError(line, f"bad {head} header '{' '.join(words)} ;'")
                expected = int(words[1])
        elif head == "UNITS":
            if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) != 4 or not words[3].isdigit():
                raise ParseError(line, f"bad UNITS statement '{' '.join(words)} ;'")
            layout.units = int(words[3])
        elif head not in STATEMENTS:
            raise ParseError(line, f"unknown statement '{head}'")

    if section:
        raise ParseError(section_line, f"file ends inside the {section} section from this line")
    if not finished:
        raise ParseError(None, "file ends without END DESIGN")
    for name in REQUIRED_SECTIONS:
        if name not in layout.sections:
            raise ParseError(None, f"no {name} section")
    if not layout.units:
        raise ParseError(None, "no UNITS DISTANCE MICRONS statement")
    return layout


# COMPARISON

def wire_length(shape):
    fields = shape.split()
    if fields[0] != "WIRE":
        return 0
    return abs(int(fields[7]) - int(fields[4])) + abs(int(fields[8]) - int(fields[5]))


def shape_changes(before, after):
    old = Counter(before.shapes)
    new = Counter(after.shapes)
    added = new - old
    removed = old - new
    layers = {}
    for sign, changes in ((0, added), (1, removed)):
        for shape, count in changes.items():
            layers.setdefault(shape.split(" ", 2)[1], [0, 0])[sign] += count
    return {
        "added": sum(added.values()),
        "removed": sum(removed.values()),
        "added length": sum(wire_length(shape) * count for shape, count in added.items()),
        "removed length": sum(wire_length(shape) * count for shape, count in removed.items()),
        "layers": ", ".join(f"{layer} +{plus}/-{minus}" for layer, (plus, minus) in sorted(layers.items())),
    }


def compare_nets(start, patched):
    rewired = {}
    reconnected = set()
    for name, before in start.items():
        after = patched.get(name)
        if after is None:
            continue
        if before.shapes != after.shapes:
            rewired[name] = shape_changes(before, after)
        if before.connections != after.connections:
            reconnected.add(name)
    added = sorted(set(patched) - set(start))
    removed = sorted(set(start) - set(patched))
    return rewired, reconnected, added, removed


def compare_components(start, patched):
    added = sorted(set(patched) - set(start))
    removed = sorted(set(start) - set(patched))
    remastered = []
    moved = []
    for name, before in start.items():
        after = patched.get(name)
        if after is None or after == before:
            continue
        old_master, old_place = before.split(" ", 1)
        new_master, new_place = after.split(" ", 1)
        if old_master != new_master:
            remastered.append(f"{name}: {old_master} -> {new_master}")
        else:
            moved.append(f"{name}: {old_place} -> {new_place}")
    return added, removed, sorted(remastered), sorted(moved)


# REPORT

def microns(value, units):
    return f"{value / units:.2f}"


def table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    lines = []
    for row in [headers] + rows:
        cells = [str(cell).ljust(width) for cell, width in zip(row, widths)]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def limited(items, limit=LIST_LIMIT):
    if len(items) <= limit:
        return list(items), []
    return list(items[:limit]), [f"  ... and {len(items) - limit} more"]


def net_rows(names, start, patched, rewired, reconnected):
    rows = []
    for name in names:
        change = rewired[name]
        rows.append([
            name,
            "yes" if name in reconnected else "no",
            microns(start.nets[name].length, start.units),
            microns(patched.nets[name].length, patched.units),
            microns(change["added length"], patched.units),
            microns(change["removed length"], start.units),
            change["layers"],
        ])
    return rows


NET_HEADERS = ["net", "connections changed", "before um", "after um", "added um", "removed um",
               "layers (+added/-removed)"]


def report(start, patched, touched):
    rewired, reconnected, nets_added, nets_removed = compare_nets(start.nets, patched.nets)
    special_rewired, special_reconnected, special_added, special_removed = compare_nets(
        start.special_nets, patched.special_nets)
    components_added, components_removed, remastered, moved = compare_components(
        start.components, patched.components)

    touched_rerouted = [name for name in touched if name in rewired]
    touched_set = set(touched)
    others = sorted((name for name in rewired if name not in touched_set),
                    key=lambda name: (-(rewired[name]["added length"] + rewired[name]["removed length"]), name))
    special_changed = sorted(set(special_rewired) | special_reconnected | set(special_added)
                             | set(special_removed))
    components_changed = len(components_added) + len(components_removed) + len(remastered) + len(moved)

    # summary
    lines = [
        f"route diff: {len(touched_rerouted)} touched nets rerouted, {len(others)} other nets moved, "
        f"{len(special_changed)} special nets changed, {components_changed} components changed",
        f"start:   {start.path} ({len(start.nets)} nets, {len(start.special_nets)} special nets, "
        f"{len(start.components)} components)",
        f"patched: {patched.path} ({len(patched.nets)} nets, {len(patched.special_nets)} special nets, "
        f"{len(patched.components)} components)",
        f"nets: {len(nets_added)} added, {len(nets_removed)} removed, "
        f"{len(reconnected)} with changed connections",
    ]
    if start.units != patched.units:
        lines.append(f"WARNING: UNITS DISTANCE MICRONS differ ({start.units} and {patched.units}), "
                     f"so every coordinate compares unequal")

    # special nets
    if special_changed:
        lines.append("")
        lines.append(f"WARNING: SPECIAL NETS CHANGED ({len(special_changed)}): " + " ".join(special_changed))
        rows = []
        for name in special_changed:
            if name in special_added:
                rows.append([name, "added in patched", "", "", ""])
            elif name in special_removed:
                rows.append([name, "removed in patched", "", "", ""])
            else:
                change = special_rewired.get(name)
                rows.append([
                    name,
                    "yes" if name in special_reconnected else "no",
                    change["added"] if change else 0,
                    change["removed"] if change else 0,
                    change["layers"] if change else "",
                ])
        lines += table(["special net", "connections changed", "shapes added", "shapes removed",
                        "layers (+added/-removed)"], rows)

    # components
    if components_changed:
        lines.append("")
        lines.append(f"WARNING: COMPONENTS CHANGED: {len(components_added)} added, "
                     f"{len(components_removed)} removed, {len(remastered)} with another master, "
                     f"{len(moved)} moved")
        for title, items in (("added", components_added), ("removed", components_removed),
                             ("master", remastered), ("moved", moved)):
            shown, rest = limited(items, COMPONENT_LIMIT)
            lines += [f"  {title} {item}" for item in shown] + rest

    # touched nets
    if touched:
        lines.append("")
    if touched_rerouted:
        lines.append("touched nets rerouted:")
        lines += table(NET_HEADERS, net_rows(touched_rerouted, start, patched, rewired, reconnected))
    elif touched:
        lines.append("touched nets rerouted: none")

    # other nets
    lines.append("")
    if others:
        lines.append("other nets with changed wiring:")
        shown, rest = limited(others)
        lines += table(NET_HEADERS, net_rows(shown, start, patched, rewired, reconnected)) + rest
    else:
        lines.append("other nets with changed wiring: none")

    # touched nets left alone
    if touched and len(touched_rerouted) < len(touched):
        lines.append("")
    for name in touched:
        if name in rewired:
            continue
        if name in start.nets and name in patched.nets:
            note = ", connections changed" if name in reconnected else ""
            lines.append(f"touched net {name}: NOT rerouted, wiring unchanged{note}")
        elif name in patched.nets:
            lines.append(f"touched net {name}: only in the patched DEF "
                         f"({microns(patched.nets[name].length, patched.units)} um)")
        elif name in start.nets:
            lines.append(f"touched net {name}: only in the start DEF, removed by the patch")
        elif name in start.special_nets or name in patched.special_nets:
            lines.append(f"touched net {name}: is a special net, see above")
        else:
            lines.append(f"touched net {name}: not found in either DEF{spelling_hint(name, start, patched)}")
    reconnected_only = sorted(name for name in reconnected if name not in rewired)
    if reconnected_only:
        lines.append("")
        lines.append(f"nets with changed connections and unchanged wiring: {len(reconnected_only)}")
        shown, rest = limited(reconnected_only)
        lines += [f"  {name}" for name in shown] + rest

    # added and removed nets
    for title, names, layout in (("nets added", nets_added, patched), ("nets removed", nets_removed, start)):
        if not names:
            continue
        lines.append("")
        lines.append(f"{title}: {len(names)}")
        shown, rest = limited(names)
        lines += [f"  {name} ({microns(layout.nets[name].length, layout.units)} um)" for name in shown] + rest
    return lines


def spelling_hint(name, start, patched):
    plain = name.replace("\\", "")
    for layout in (start, patched):
        for candidate in layout.nets:
            if candidate.replace("\\", "") == plain:
                return f" (the DEF spells it {candidate})"
    return ""


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="Compare the routing of two DEF files of the same chip.")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--patched", required=True, help="DEF after the ECO")
    parser.add_argument("--touched", action="extend", nargs="+", default=[], metavar="NET",
                        help="net the ECO meant to reroute, spelled as in the DEF")
    parser.add_argument("--report", help="also write the report to this file")
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.start, arguments.patched):
        try:
            layouts.append(read_def(path))
        except (ParseError, OSError, UnicodeError) as error:
            message = f"route diff: FAILED, cannot read {path}: {error}"
            print(message, file=sys.stderr)
            # Overwrite the report too, so an older clean report is not taken for this run.
            if arguments.report:
                with open(arguments.report, "w") as handle:
                    handle.write(message + "\n")
            return 2

    touched = list(dict.fromkeys(arguments.touched))
    text = "\n".join(report(layouts[0], layouts[1], touched)) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
