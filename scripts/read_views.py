#!/usr/bin/env python3
# Hand-off view reader

import argparse
import fnmatch
import math
import os
import re
import sys
import tomllib
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_arrival  # noqa: E402

TOP = "aloe_lic"
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
CLOCK = "core_clk"
SCAN_ENABLE = "scan_en"
TOLERANCE = 0.0005

# Pin regions of the floorplan script
# The abstract hides the macros, so the two macro edges that the regions hang from are those of the floorplan:
# the east side of window banks Bk and the foot of the lower template RAM. Both move up 2.16 um if the core
# height steps, and this table must follow.
BANKS_EAST = 55.58
SLOTS_FOOT = 131.28
PIN_TRACK = 0.192
RIGHT_STACK = [("Neighbor samples", ["nbr_*"]), ("Prediction in", ["pred_in_*"]),
               ("Compensated prediction", ["pred_out_*"]), ("Refined vector", ["mv_*"])]
EDGE_LAYERS = {"left": "M4", "right": "M4", "top": "M5", "bottom": "M5"}

misses = []


class ViewError(Exception):
    pass


def say(text):
    print(f"read_views: {text}", flush=True)


def miss(text):
    misses.append(text)
    say(f"miss: {text}")


def note(text):
    say(f"note: {text}")


def table(rows, indent="  "):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    for number, row in enumerate(rows):
        cells = [str(cell).rjust(width) if number and re.match(r"^[-+]?[\d.]+$", str(cell)) else str(cell).ljust(width)
                 for cell, width in zip(row, widths)]
        print(indent + "  ".join(cells).rstrip(), flush=True)
        if number == 0:
            print(indent + "  ".join("-" * width for width in widths), flush=True)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def as_list(value):
    return value if isinstance(value, list) else [value]


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bus_summary(names):
    groups = {}
    for name in names:
        groups.setdefault(base_name(name), []).append(name)
    parts = []
    for base, members in sorted(groups.items()):
        bits = [int(re.search(r"\[(\d+)\]$", member).group(1)) for member in members if member != base]
        parts.append(f"{base}[{max(bits)}:{min(bits)}]" if bits and len(bits) > 1 else members[0])
    return " ".join(parts)


def layer_number(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return int(found.group(1)) if found else None


# Read the limits
def read_limits(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    timing = limits.get("timing", {})
    clocks = timing.get("clock", [])
    ports = timing.get("port", [])
    if not clocks or not ports:
        raise ViewError(f"{path} has no [[timing.clock]] or [[timing.port]] table")
    return limits, clocks, ports


def in_mode(entry, mode):
    return "modes" not in entry or mode in entry["modes"]


# Find the clock entry that binds a key in a mode
def clock_value(clocks, mode, key):
    for entry in clocks:
        if in_mode(entry, mode) and matches(CLOCK, as_list(entry.get("name", "*"))) and key in entry:
            return entry[key]
    raise ViewError(f"the limits give no {key} for {CLOCK} in mode {mode}")


# Find the port entry that binds a key, for one port in one mode
def port_entry(ports, mode, name, keys):
    for entry in ports:
        if in_mode(entry, mode) and matches(name, as_list(entry.get("name", "*"))):
            for key in keys:
                if key in entry:
                    return entry, key
    return None, None


# Turn a port entry into a budget in ps, as [min, max]
def port_budget(ports, mode, name, direction, period_ps):
    prefix = "input" if direction == "input" else "output"
    entry, key = port_entry(ports, mode, name, [f"{prefix}_ns", f"{prefix}_pct"])
    if entry is None:
        return None, None
    values = entry[key]
    if key.endswith("_ns"):
        budget = [values[0] * 1000.0, values[1] * 1000.0]
    else:
        budget = [values[0] * period_ps / 100.0, values[1] * period_ps / 100.0]
    return budget, entry


# Read the module header of the netlist
def read_netlist_ports(path):
    ports = {}
    order = []
    statement = ""
    header = None
    with open(path) as handle:
        for line in handle:
            line = re.sub(r"//.*", "", line)
            statement += line
            if ";" not in statement:
                continue
            parts = statement.split(";")
            statement = parts.pop()
            for part in parts:
                part = re.sub(r"/\*.*?\*/", " ", part, flags=re.S).strip()
                if header is None:
                    found = re.match(rf"module\s+{TOP}\s*\((.*)\)\s*$", part, re.S)
                    if found:
                        header = found.group(1)
                        ansi = re.search(r"\b(input|output|inout)\b", header)
                        items = header.split(",") if ansi else []
                        if not ansi:
                            order = [item.strip() for item in header.split(",") if item.strip()]
                        direction = None
                        width = None
                        for item in items:
                            found = re.match(r"\s*(input|output|inout)?\s*(?:wire|logic|reg)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\S+)\s*$", item)
                            if not found:
                                raise ViewError(f"cannot read port item '{item.strip()}' of module {TOP}")
                            if found.group(1):
                                direction, width = found.group(1), found.group(2)
                            elif found.group(2):
                                width = found.group(2)
                            ports[found.group(3)] = (direction, width)
                            order.append(found.group(3))
                    continue
                found = re.match(r"(input|output|inout)\s*(?:wire|logic|reg)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.+)$", part, re.S)
                if found:
                    for name in found.group(3).split(","):
                        ports[name.strip()] = (found.group(1), found.group(2))
                    continue
                if re.match(r"(wire|reg|logic|supply0|supply1|tri)\b", part):
                    continue
                return expand_ports(order, ports, path)
    if header is None:
        raise ViewError(f"{os.path.basename(path)} has no module {TOP}")
    return expand_ports(order, ports, path)


def expand_ports(order, ports, path):
    bits = {}
    for name in order:
        if name not in ports or ports[name][0] is None:
            raise ViewError(f"{os.path.basename(path)}: port {name} has no direction")
        direction, width = ports[name]
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return bits


# Read a LEF file into macros with pins and obstructions
def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    tokens = re.sub(r"#[^\n]*", " ", text).split()
    position = 0
    macros = {}

    def next_token():
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{os.path.basename(path)} ends inside a statement")
        position += 1
        return tokens[position - 1]

    def statement(first):
        words = [first]
        while words[-1] != ";":
            words.append(next_token())
        return words[:-1]

    def geometry():
        shapes = []
        layer = None
        while True:
            word = next_token()
            if word == "END":
                return shapes
            words = statement(word)
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [float(value) for value in words[1:] if value != "MASK"][-4:]
                if len(numbers) != 4:
                    raise ViewError(f"{os.path.basename(path)}: unreadable RECT {' '.join(words)}")
                x1, y1, x2, y2 = numbers
                shapes.append((layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif words[0] in ("POLYGON", "PATH", "VIA"):
                shapes.append((layer, words[0], None))

    while position < len(tokens):
        word = next_token()
        if word == "MACRO":
            name = next_token()
            macro = {"name": name, "pins": {}, "obstructions": [], "attributes": {}}
            while True:
                word = next_token()
                if word == "END":
                    if next_token() != name:
                        raise ViewError(f"{os.path.basename(path)}: MACRO {name} is not closed by its own END")
                    break
                if word == "PIN":
                    pin_name = next_token()
                    pin = {"name": pin_name, "shapes": [], "attributes": {}}
                    while True:
                        word = next_token()
                        if word == "END":
                            if next_token() != pin_name:
                                raise ViewError(f"{os.path.basename(path)}: PIN {pin_name} is not closed by its own END")
                            break
                        if word == "PORT":
                            pin["shapes"].extend(geometry())
                        else:
                            words = statement(word)
                            pin["attributes"][words[0]] = words[1:]
                    macro["pins"][pin_name] = pin
                elif word == "OBS":
                    macro["obstructions"].extend(geometry())
                else:
                    words = statement(word)
                    macro["attributes"][words[0]] = words[1:]
            macros[name] = macro
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while not (tokens[position - 1] == "END" and tokens[position] == word):
                next_token()
            next_token()
        elif word == "END":
            if next_token() == "LIBRARY":
                break
        else:
            statement(word)
    return macros


# Measure how much of a box a set of rectangles leaves open
def uncovered_area(box, rectangles):
    x_low, y_low, x_high, y_high = box
    clipped = [(max(left, x_low), max(bottom, y_low), min(right, x_high), min(top, y_high))
               for left, bottom, right, top in rectangles]
    clipped = [box for box in clipped if box[2] > box[0] and box[3] > box[1]]
    edges = sorted({x_low, x_high, *[box[0] for box in clipped], *[box[2] for box in clipped]})
    open_area = 0.0
    for left, right in zip(edges, edges[1:]):
        middle = (left + right) / 2
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= middle <= box[2])
        covered = 0.0
        reach = y_low
        for bottom, top in spans:
            if top > reach:
                covered += top - max(bottom, reach)
                reach = top
        open_area += (right - left) * (y_high - y_low - covered)
    return open_area


# Work out each interface's edge, layer and span from the floorplan rules
def expected_regions(width, signal_pins):
    def group(patterns):
        return [name for name in signal_pins if matches(name, patterns)]

    regions = [
        ("Reference window", ["win_*"], "top", 2.0, BANKS_EAST),
        ("Commands", ["cmd_*"], "top", 0.6 * width, width - 2.0),
    ]
    top = SLOTS_FOOT - 1.0
    for title, patterns in RIGHT_STACK:
        bottom = top - PIN_TRACK * len(group(patterns)) - 2.0
        regions.append((title, patterns, "right", bottom, top))
        top = bottom - 1.0
    regions.append(("Clock and reset", [CLOCK, "rst_n"], "left", 2.0, 5.0))
    regions.append(("Scan", ["scan_en", "scan_in*", "scan_out*"], "bottom", 2.0, 0.5 * width))
    return [(title, patterns, edge, EDGE_LAYERS[edge], low, high, group(patterns))
            for title, patterns, edge, low, high in regions]


# Place a pin on the edge that its shapes touch
def pin_edge(pin, width, height):
    edges = set()
    positions = []
    layers = set()
    for layer, _, box in pin["shapes"]:
        layers.add(layer)
        if box is None:
            continue
        x_low, y_low, x_high, y_high = box
        if abs(x_low) < TOLERANCE:
            edges.add("left")
            positions.append((y_low + y_high) / 2)
        if abs(x_high - width) < TOLERANCE:
            edges.add("right")
            positions.append((y_low + y_high) / 2)
        if abs(y_low) < TOLERANCE:
            edges.add("bottom")
            positions.append((x_low + x_high) / 2)
        if abs(y_high - height) < TOLERANCE:
            edges.add("top")
            positions.append((x_low + x_high) / 2)
    return edges, positions, layers


def check_lef(path, limits, netlist_bits):
    say(f"reading {os.path.basename(path)}")
    macros = read_lef(path)
    if TOP not in macros:
        miss(f"LEF has no MACRO {TOP}")
        return
    macro = macros[TOP]
    attributes = macro["attributes"]
    say(f"  MACRO {TOP}, CLASS {' '.join(attributes.get('CLASS', ['?']))}, {len(macro['pins'])} pins, "
        f"{len(macro['obstructions'])} obstruction shapes")
    if attributes.get("CLASS", [""])[0] != "BLOCK":
        miss(f"LEF macro {TOP} is not CLASS BLOCK")

    # Check the outline against the die-area goal
    size = attributes.get("SIZE", [])
    if len(size) != 3 or size[1] != "BY":
        miss("LEF macro has no SIZE")
        return
    width, height = float(size[0]), float(size[2])
    area = width * height
    goal = [entry for entry in limits.get("goal", []) if entry.get("figure") == "die_area_um2"]
    if not goal:
        miss("the limits have no die_area_um2 goal")
    else:
        low, high = goal[0].get("min", -math.inf), goal[0].get("max", math.inf)
        ratio = height / width
        say(f"  SIZE {width:g} x {height:g} um, area {area:.2f} um2 against the goal {low:g} to {high:g} um2, "
            f"height to width {ratio:.4f}")
        if not low <= area <= high:
            miss(f"LEF size {width:g} x {height:g} um has area {area:.2f} um2, outside the goal {low:g} to {high:g}")
        if abs(ratio - 1.5) > 0.0005:
            miss(f"LEF outline {width:g} x {height:g} um is not 3:2 taller than wide")
    for value, label in ((width, "width"), (height, "height")):
        steps = value / 2.16
        if abs(steps - round(steps)) > 1e-6:
            miss(f"LEF {label} {value:g} um is not on the 2.16 um grid")
    origin = attributes.get("ORIGIN", ["0", "0"])
    if any(abs(float(value)) > TOLERANCE for value in origin):
        miss(f"LEF ORIGIN is {' '.join(origin)}, not 0 0")

    # Split signal and supply pins
    signal_pins = {}
    supply_pins = {}
    for name, pin in macro["pins"].items():
        use = (pin["attributes"].get("USE") or ["SIGNAL"])[0]
        (supply_pins if use in ("POWER", "GROUND") else signal_pins)[name] = pin

    # Check pins against the netlist ports
    say(f"  signal pins {len(signal_pins)}, netlist port bits {len(netlist_bits)}")
    if len(signal_pins) != len(netlist_bits):
        miss(f"LEF has {len(signal_pins)} signal pins, the netlist {len(netlist_bits)} port bits")
    only_lef = sorted(set(signal_pins) - set(netlist_bits))
    only_netlist = sorted(set(netlist_bits) - set(signal_pins))
    if only_lef:
        miss(f"LEF pins not in the netlist: {bus_summary(only_lef)}")
    if only_netlist:
        miss(f"netlist ports without a LEF pin: {bus_summary(only_netlist)}")
    wrong_direction = [name for name, pin in signal_pins.items() if name in netlist_bits
                       and (pin["attributes"].get("DIRECTION") or ["?"])[0].lower() != netlist_bits[name]]
    if wrong_direction:
        miss(f"LEF pin direction differs from the netlist on {bus_summary(wrong_direction)}")

    # Place every signal pin on its edge and layer
    placed = {}
    for name, pin in signal_pins.items():
        edges, positions, layers = pin_edge(pin, width, height)
        if len(edges) != 1 or not positions:
            miss(f"LEF pin {name} touches {'no edge' if not edges else ' and '.join(sorted(edges))}")
            continue
        placed[name] = (edges.pop(), min(positions), max(positions), layers)

    by_edge = {}
    for name, (edge, low, high, layers) in placed.items():
        count, layer_set = by_edge.get(edge, (0, set()))
        by_edge[edge] = (count + 1, layer_set | layers)
    rows = [["Edge", "Pins", "Layers", "Closest pitch (um)"]]
    for edge in ("top", "right", "bottom", "left"):
        count, layers = by_edge.get(edge, (0, set()))
        centres = sorted((low + high) / 2 for name, (where, low, high, _) in placed.items() if where == edge)
        pitch = min((upper - lower for lower, upper in zip(centres, centres[1:])), default=None)
        rows.append([edge, count, " ".join(sorted(layers)) or "-", f"{pitch:.3f}" if pitch is not None else "-"])
        if pitch is not None and pitch < PIN_TRACK - TOLERANCE:
            miss(f"LEF pins on the {edge} edge are {pitch:.3f} um apart, closer than four tracks ({PIN_TRACK} um)")
    say("  pins by edge")
    table(rows, "    ")

    # Compare every interface with its region
    say(f"  pin regions as the pin script sets them, from the window banks' east side at {BANKS_EAST} um "
        f"and the template RAMs' foot at {SLOTS_FOOT} um")
    rows = [["Interface", "Pins", "Edge", "Layer", "Region (um)", "Placed (um)", "Result"]]
    claimed = set()
    for title, patterns, edge, layer, low, high, names in expected_regions(width, signal_pins):
        claimed.update(names)
        faults = []
        if not names:
            faults.append("no pins")
        wrong_edge = [name for name in names if name in placed and placed[name][0] != edge]
        wrong_layer = [name for name in names if name in placed and placed[name][3] != {layer}]
        outside = [name for name in names if name in placed and placed[name][0] == edge
                   and (placed[name][1] < low - TOLERANCE or placed[name][2] > high + TOLERANCE)]
        if wrong_edge:
            faults.append(f"off the {edge} edge: {bus_summary(wrong_edge)}")
        if wrong_layer:
            faults.append(f"not on {layer}: " + ", ".join(
                f"{name} on {' '.join(sorted(placed[name][3]))}" for name in sorted(wrong_layer)[:4])
                + (" and more" if len(wrong_layer) > 4 else ""))
        if outside:
            faults.append(f"outside {low:.2f} to {high:.2f} um: {bus_summary(outside)}")
        spots = [placed[name][1] for name in names if name in placed] + [placed[name][2] for name in names if name in placed]
        span = f"{min(spots):.2f} to {max(spots):.2f}" if spots else "-"
        rows.append([title, len(names), edge, layer, f"{low:.2f} to {high:.2f}", span, "ok" if not faults else "wrong"])
        for fault in faults:
            miss(f"LEF {title.lower()} pins {fault}")
    stray = sorted(set(signal_pins) - claimed)
    if stray:
        miss(f"LEF pins of no interface: {bus_summary(stray)}")
    say("  pins by interface")
    table(rows, "    ")

    # Check that clock and reset are the lowest pins of the left edge
    lowest = [name for _, name in sorted((placed[name][1], name) for name in placed if placed[name][0] == "left")][:2]
    if sorted(lowest) != sorted([CLOCK, "rst_n"]):
        miss(f"the lowest left-edge pins are {', '.join(lowest) or 'none'}, not {CLOCK} and rst_n")

    # Check the supply pins
    obstructed = {layer for layer, _, _ in macro["obstructions"]}
    rows = [["Pin", "USE", "Layers", "Shapes", "Width (um)", "Pitch (um)"]]
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = supply_pins.get(name)
        if pin is None:
            miss(f"LEF has no supply pin {name} with USE {use}")
            continue
        actual_use = (pin["attributes"].get("USE") or ["-"])[0]
        layers = sorted({shape[0] for shape in pin["shapes"]})
        boxes = sorted(shape[2] for shape in pin["shapes"] if shape[2] is not None)
        widths = sorted({round(box[2] - box[0], 3) for box in boxes})
        pitches = sorted({round(upper[0] - lower[0], 3) for lower, upper in zip(boxes, boxes[1:])})
        rows.append([name, actual_use, " ".join(layers), len(pin["shapes"]), " ".join(f"{value:g}" for value in widths),
                     " ".join(f"{value:g}" for value in pitches) or "-"])
        if actual_use != use:
            miss(f"LEF pin {name} has USE {actual_use}, not {use}")
        if layers != ["M9"]:
            miss(f"LEF pin {name} has shapes on {' '.join(layers) or 'no layer'}, not on M9 alone")
        blocked = [layer for layer in layers if layer in obstructed]
        if boxes and blocked:
            ends = (min(box[1] for box in boxes), height - max(box[3] for box in boxes))
            if max(ends) > TOLERANCE:
                note(f"{name} straps stop {ends[0]:g} um above the bottom edge and {ends[1]:g} um below the top "
                     f"edge, and the {' '.join(blocked)} obstruction fills those ends, so a top strap on that "
                     "layer cannot run onto them from outside the outline")
    extra_supply = sorted(set(supply_pins) - {"VDD", "VSS"})
    if extra_supply:
        miss(f"LEF has other supply pins: {' '.join(extra_supply)}")
    say("  supply pins")
    table(rows, "    ")

    # Check that the obstruction covers the outline on every layer the block uses
    routing = limits.get("routing", {})
    top_number = layer_number(routing.get("top_supply_layer") or routing.get("top_layer") or "M7") or 7
    needed = [f"M{number}" for number in range(1, max(top_number, 7) + 1)]
    layers = {}
    for layer, kind, box in macro["obstructions"]:
        layers.setdefault(layer, []).append((kind, box))
    rows = [["Layer", "Shapes", "Covers the outline"]]
    for layer in sorted(layers, key=lambda name: (layer_number(name) is None, layer_number(name) or 0, name)):
        shapes = layers[layer]
        rectangles = [box for kind, box in shapes if kind == "RECT"]
        others = len(shapes) - len(rectangles)
        left_open = uncovered_area((0.0, 0.0, width, height), rectangles)
        covered = left_open < 1e-6
        rows.append([layer, len(shapes), "yes" if covered else f"no, {left_open:.2f} um2 open"
                     + (f" ({others} non-rectangle shapes not counted)" if others else "")])
    missing = [layer for layer in needed if layer not in layers]
    short = [row[0] for row in rows[1:] if row[0] in needed and row[2] != "yes"]
    say(f"  obstructions, needed over the whole outline on {needed[0]} to {needed[-1]}")
    table(rows, "    ")
    if missing:
        miss(f"LEF OBS has no shape on {' '.join(missing)}")
    if short:
        miss(f"LEF OBS leaves part of the outline open on {' '.join(short)}")
    pin_layers = sorted({layer for pin in macro["pins"].values() for layer, _, _ in pin["shapes"]} & set(layers),
                        key=lambda name: layer_number(name) or 0)
    if pin_layers:
        note(f"the obstruction on {' '.join(pin_layers)} also lies over the pins of those layers, so the top "
             "reaches each pin only through its own shape at the edge")


# Split Liberty text into tokens
LIBERTY_TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<newline>\n)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punctuation>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.X | re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found:
            raise ViewError(f"{os.path.basename(path)} line {line}: unreadable text '{text[position:position + 20]}'")
        kind = found.lastgroup
        value = found.group(kind)
        if kind in ("newline", "string", "punctuation", "word"):
            if kind == "string":
                value = re.sub(r"\\\r?\n", "", value[1:-1])
            tokens.append((kind, value, line))
        line += value.count("\n") if kind != "string" else found.group(kind).count("\n")
        position = found.end()
    unterminated = []
    index = 0

    def skip_newlines():
        nonlocal index
        while index < len(tokens) and tokens[index][0] == "newline":
            index += 1

    def body(group):
        nonlocal index
        while True:
            skip_newlines()
            if index >= len(tokens):
                if group.kind == "file":
                    return
                raise ViewError(f"{os.path.basename(path)}: group {group.kind} from line {group.line} is not closed")
            kind, value, line = tokens[index]
            if value == "}" and kind == "punctuation":
                if group.kind == "file":
                    raise ViewError(f"{os.path.basename(path)} line {line}: unmatched closing brace")
                index += 1
                return
            if kind not in ("word", "string"):
                raise ViewError(f"{os.path.basename(path)} line {line}: unexpected '{value}'")
            name = value
            index += 1
            skip_newlines()
            if index >= len(tokens):
                raise ViewError(f"{os.path.basename(path)}: file ends after {name}")
            kind, value, line = tokens[index]
            if value == ":":
                index += 1
                words = []
                while index < len(tokens) and tokens[index][1] != ";" and tokens[index][0] != "newline":
                    if tokens[index][0] == "punctuation":
                        raise ViewError(f"{os.path.basename(path)} line {tokens[index][2]}: unexpected '{tokens[index][1]}' in {name}")
                    words.append(tokens[index][1])
                    index += 1
                if index < len(tokens) and tokens[index][1] == ";":
                    index += 1
                else:
                    unterminated.append((name, line))
                group.simple.setdefault(name, []).append(" ".join(words))
            elif value == "(":
                index += 1
                arguments = []
                current = []
                while True:
                    if index >= len(tokens):
                        raise ViewError(f"{os.path.basename(path)} line {line}: {name}( is not closed")
                    kind, value, _ = tokens[index]
                    index += 1
                    if kind == "newline":
                        continue
                    if value == ")" and kind == "punctuation":
                        break
                    if value == "," and kind == "punctuation":
                        arguments.append(" ".join(current))
                        current = []
                    elif kind == "punctuation":
                        raise ViewError(f"{os.path.basename(path)} line {line}: unexpected '{value}' in {name}(...)")
                    else:
                        current.append(value)
                if current or arguments:
                    arguments.append(" ".join(current))
                skip_newlines()
                if index < len(tokens) and tokens[index][1] == "{":
                    index += 1
                    child = Group(name, arguments, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if index < len(tokens) and tokens[index][1] == ";":
                        index += 1
                    else:
                        unterminated.append((name, line))
                    group.complex.setdefault(name, []).append(arguments)
            else:
                raise ViewError(f"{os.path.basename(path)} line {line}: '{name}' is followed by '{value}'")

    root = Group("file", [], 1)
    body(root)
    return root, unterminated


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


# Read one Liberty table at a given load
def table_value(table, templates, load):
    values = [value for row in table.complex.get("values", [[]])[0] for value in numbers(row)]
    template = table.arguments[0] if table.arguments else "scalar"
    if template == "scalar":
        if len(values) != 1:
            raise ViewError(f"scalar table {table.kind} at line {table.line} has {len(values)} values")
        return values[0]
    if template not in templates:
        raise ViewError(f"table {table.kind} at line {table.line} names unknown template {template}")
    variables, template_index = templates[template]
    if len(variables) != 1 or variables[0] != "total_output_net_capacitance":
        raise ViewError(f"table {table.kind} at line {table.line} depends on {', '.join(variables)}, "
                        "which this reader cannot evaluate without a slew")
    index = numbers(table.complex["index_1"][0][0]) if "index_1" in table.complex else template_index
    if len(index) != len(values) or len(index) < 2:
        raise ViewError(f"table {table.kind} at line {table.line} has {len(index)} index points and {len(values)} values")
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    x_low, x_high = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (load - x_low) / (x_high - x_low)


def unit_scale(text, units, label):
    found = re.fullmatch(r"\s*\"?\s*(\d*\.?\d+)\s*([a-zA-Z]+)\s*\"?\s*", text or "")
    if not found or found.group(2).lower() not in units:
        raise ViewError(f"unreadable {label} '{text}'")
    return float(found.group(1)) * units[found.group(2).lower()]


# Read one corner's timing model
def read_corner(path, corner, output_load):
    say(f"reading {os.path.basename(path)}")
    root, unterminated = read_liberty(path)
    for name, line in unterminated:
        note(f"{os.path.basename(path)} line {line}: attribute {name} has no closing semicolon; accepted as most "
             "Liberty readers do, but a strict reader may refuse it")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{os.path.basename(path)} holds {len(libraries)} library groups")
    library = libraries[0]
    wanted = f"{TOP}_{corner.lower()}"
    library_name = library.arguments[0] if library.arguments else "?"
    if library_name != wanted:
        miss(f"{os.path.basename(path)} holds library {library_name}, not {wanted}")
    time_ps = unit_scale((library.simple.get("time_unit") or [""])[0], {"ps": 1.0, "ns": 1000.0}, "time_unit")
    capacitance = (library.complex.get("capacitive_load_unit") or [["", ""]])[0]
    capacitance_ff = unit_scale(" ".join(capacitance), {"ff": 1.0, "pf": 1000.0}, "capacitive_load_unit")
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            variables = [group.simple[key][0] for key in ("variable_1", "variable_2", "variable_3") if key in group.simple]
            index = numbers(group.complex["index_1"][0][0]) if "index_1" in group.complex else []
            templates[group.arguments[0]] = (variables, index)
    cells = [group for group in library.groups if group.kind == "cell"]
    if [cell.arguments[0] for cell in cells] != [TOP]:
        miss(f"{os.path.basename(path)} holds cells {', '.join(cell.arguments[0] for cell in cells) or 'none'}, "
             f"not {TOP} alone")
    cell = next((cell for cell in cells if cell.arguments[0] == TOP), None)
    if cell is None:
        raise ViewError(f"{os.path.basename(path)} has no cell {TOP}")

    # Collect pins, including those inside buses
    pins = {}
    for group in cell.groups:
        members = [(group, None)] if group.kind == "pin" else \
            [(child, group) for child in group.groups if child.kind == "pin"] if group.kind in ("bus", "bundle") else []
        for pin, bus in members:
            for name in pin.arguments:
                if bus is not None and re.fullmatch(r"\d+", name):
                    name = f"{bus.arguments[0]}[{name}]"
                direction = (pin.simple.get("direction") or (bus.simple.get("direction") if bus else None) or ["?"])[0]
                pins[name] = {"direction": direction, "clock": (pin.simple.get("clock") or ["false"])[0] == "true",
                              "timing": [child for child in pin.groups if child.kind == "timing"]}

    # Pick the worst arc of each type on every pin
    arcs = {}
    loads = set()
    counts = {}
    clock_tree = {}
    for name, pin in pins.items():
        for timing in pin["timing"]:
            timing_type = (timing.simple.get("timing_type") or ["combinational"])[0]
            related = (timing.simple.get("related_pin") or [""])[0]
            counts[timing_type] = counts.get(timing_type, 0) + 1
            if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                tables = {child.kind: child for child in timing.groups}
                if "cell_rise" not in tables:
                    raise ViewError(f"{os.path.basename(path)}: {timing_type} on {name} has no cell_rise")
                clock_tree[timing_type] = table_value(tables["cell_rise"], templates, 0.0) * time_ps
                continue
            if related != CLOCK:
                miss(f"{os.path.basename(path)}: {timing_type} arc on {name} is related to '{related}', not {CLOCK}")
                continue
            kinds = ("rise_constraint", "fall_constraint") if timing_type in ("setup_rising", "hold_rising") \
                else ("cell_rise", "cell_fall")
            load = output_load(name) if timing_type == "rising_edge" else 0.0
            if timing_type == "rising_edge":
                loads.add(load)
            values = [table_value(child, templates, load / capacitance_ff) * time_ps
                      for child in timing.groups if child.kind in kinds]
            if not values:
                miss(f"{os.path.basename(path)}: {timing_type} arc on {name} has no {' or '.join(kinds)} table")
                continue
            arcs.setdefault(name, {})
            arcs[name][timing_type] = max(values + [arcs[name].get(timing_type, -math.inf)])
    clocks = [name for name, pin in pins.items() if pin["clock"]]
    return {"library": library_name, "pins": pins, "arcs": arcs, "counts": counts, "clock_tree": clock_tree,
            "clocks": clocks, "time_ps": time_ps, "capacitance_ff": capacitance_ff,
            "load": " and ".join(f"{load:g}" for load in sorted(loads)) or "no"}


# Read the mean clock arrival of each corner from the clock arrival view
def mean_arrivals(views):
    path = os.path.join(views, f"{TOP}_clock.csv")
    try:
        rows = clock_arrival.read_view(path)
    except (OSError, clock_arrival.ArrivalError, ValueError) as error:
        miss(problem(path, error))
        return {}
    given = {}
    for corner, row in rows.items():
        given[corner] = (float(row["mean_ps"]), os.path.basename(path))
        say(f"  {corner}: mean {row['mean_ps']} ps over {row['registers']} registers, reference "
            f"{row['reference_register']} at {row['reference_ps']} ps")
    return given


# Word a failed read of one view
def problem(path, error):
    name = os.path.basename(path)
    if isinstance(error, FileNotFoundError):
        return f"{name} is missing"
    text = error.strerror if isinstance(error, OSError) and error.strerror else str(error)
    return text if text.startswith(name) else f"{name}: {text}"


def judge(worst, best):
    if worst >= 0:
        return "met"
    if best < 0:
        return "missed"
    return "open"


def check_corner(view, corner, path, netlist_bits, ports, period_ps, uncertainty_ps, shift_timing, given):
    name = os.path.basename(path)
    pins = view["pins"]
    arcs = view["arcs"]
    counts = view["counts"]
    say(f"  library {view['library']}, {len(pins)} pins, clock pins {' '.join(view['clocks']) or 'none'}")
    say("  arcs " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))

    # Check the clock pin and the pin list
    if view["clocks"] != [CLOCK]:
        miss(f"{name}: clock pins are {' '.join(view['clocks']) or 'none'}, not {CLOCK} alone")
    signal = {pin: data for pin, data in pins.items() if pin not in ("VDD", "VSS")}
    supplies = [pin for pin in ("VDD", "VSS") if pin in pins]
    if supplies:
        note(f"{name}: {' and '.join(supplies)} are ordinary {pins[supplies[0]]['direction']} pins, not pg_pin "
             "groups, and the netlist has no such ports, so a top netlist leaves them unconnected")
    if set(signal) != set(netlist_bits):
        extra = sorted(set(signal) - set(netlist_bits))
        absent = sorted(set(netlist_bits) - set(signal))
        miss(f"{name}: pins differ from the netlist ports"
             + (f", extra {bus_summary(extra)}" if extra else "") + (f", missing {bus_summary(absent)}" if absent else ""))
    wrong_direction = [pin for pin, data in signal.items() if pin in netlist_bits and data["direction"] != netlist_bits[pin]]
    if wrong_direction:
        miss(f"{name}: direction differs from the netlist on {bus_summary(wrong_direction)}")

    # Settle the mean clock arrival at the port registers
    tree = view["clock_tree"]
    if corner in given:
        low = high = given[corner][0]
        say(f"  mean arrival {low:.1f} ps at the registers, from {given[corner][1]}")
        shortest, longest = tree.get("min_clock_tree_path"), tree.get("max_clock_tree_path")
        if shortest is not None and longest is not None and not shortest <= low <= longest:
            miss(f"{corner}: the mean arrival {low:.1f} ps of the clock arrival view lies outside this view's clock tree paths, "
                 f"{shortest:.1f} to {longest:.1f} ps from the {CLOCK} pin")
    elif "min_clock_tree_path" in tree and "max_clock_tree_path" in tree:
        low, high = tree["min_clock_tree_path"], tree["max_clock_tree_path"]
        say(f"  no mean arrival in the clock arrival view, so it is bounded by this view's shortest and longest clock tree paths "
            f"(rise), {low:.1f} to {high:.1f} ps from the {CLOCK} pin, which take in the port registers")
    else:
        miss(f"{name}: no mean arrival in the clock arrival view and no min_clock_tree_path and max_clock_tree_path on {CLOCK}")
        return
    results = []

    # Compare inputs and outputs with their budgets
    groups = {}
    for pin, data in signal.items():
        if pin == CLOCK:
            continue
        budget, entry = port_budget(ports, "func", pin, data["direction"], period_ps)
        key = (data["direction"], ports.index(entry) if entry else len(ports))
        groups.setdefault(key, {"budget": budget, "pins": [], "entry": entry})["pins"].append(pin)

    input_rows = [["Ports", "Pins", "Budget", "Setup arc", "Pin", "Limit", "Margin", "Result",
                   "Hold arc", "Pin", "Limit", "Margin", "Result"]]
    output_rows = [["Ports", "Pins", "Budget", "Clock to out", "Pin", "Limit", "Margin", "Result"]]
    for (direction, _), group in sorted(groups.items()):
        budget = group["budget"]
        members = group["pins"]
        label = " ".join(as_list(group["entry"]["name"])) if group["entry"] else bus_summary(members)
        if direction == "input":
            setup = [(arcs.get(pin, {}).get("setup_rising"), pin) for pin in members]
            hold = [(arcs.get(pin, {}).get("hold_rising"), pin) for pin in members]
            if budget is not None:
                for kind, found in (("setup", setup), ("hold", hold)):
                    absent = [pin for value, pin in found if value is None]
                    if absent:
                        miss(f"{name}: no {kind} arc on budgeted input {bus_summary(absent)}")
            setup_worst = max(((value, pin) for value, pin in setup if value is not None), default=(None, "-"))
            hold_worst = max(((value, pin) for value, pin in hold if value is not None), default=(None, "-"))
            row = [label, len(members), f"{budget[1]:.0f}" if budget else "-"]
            if budget is None or setup_worst[0] is None:
                row += [f"{setup_worst[0]:.1f}" if setup_worst[0] is not None else "-", setup_worst[1], "-", "-", "-"]
            else:
                # Data launched outside at the mean arrival plus the budget must meet the arc before the next edge
                limit_worst = period_ps - uncertainty_ps[1] - budget[1] - high
                limit_best = period_ps - uncertainty_ps[1] - budget[1] - low
                result = judge(limit_worst - setup_worst[0], limit_best - setup_worst[0])
                results.append((f"setup of {setup_worst[1]}", result, limit_worst - setup_worst[0], limit_best - setup_worst[0]))
                row += [f"{setup_worst[0]:.1f}", setup_worst[1], f"{limit_worst:.1f}", f"{limit_worst - setup_worst[0]:+.1f}", result]
            if budget is None or hold_worst[0] is None:
                row += [f"{hold_worst[0]:.1f}" if hold_worst[0] is not None else "-", hold_worst[1], "-", "-", "-"]
            else:
                # Data may change from the mean arrival plus the minimum delay on
                limit_worst = low + budget[0] - uncertainty_ps[0]
                limit_best = high + budget[0] - uncertainty_ps[0]
                result = judge(limit_worst - hold_worst[0], limit_best - hold_worst[0])
                results.append((f"hold of {hold_worst[1]}", result, limit_worst - hold_worst[0], limit_best - hold_worst[0]))
                row += [f"{hold_worst[0]:.1f}", hold_worst[1], f"{limit_worst:.1f}", f"{limit_worst - hold_worst[0]:+.1f}", result]
            input_rows.append(row)
        else:
            found = [(arcs.get(pin, {}).get("rising_edge"), pin) for pin in members]
            absent = [pin for value, pin in found if value is None]
            if absent and budget is not None:
                miss(f"{name}: no clock-to-output arc on budgeted output {bus_summary(absent)}")
            worst = max(((value, pin) for value, pin in found if value is not None), default=(None, "-"))
            row = [label, len(members), f"{budget[1]:.0f}" if budget else "-",
                   f"{worst[0]:.1f}" if worst[0] is not None else "-", worst[1]]
            if budget is None or worst[0] is None:
                row += ["-", "-", "-"]
            else:
                # The outside captures at the next edge plus the mean arrival, less the budget
                limit_worst = period_ps + low - uncertainty_ps[1] - budget[1]
                limit_best = period_ps + high - uncertainty_ps[1] - budget[1]
                result = judge(limit_worst - worst[0], limit_best - worst[0])
                results.append((f"clock to output of {worst[1]}", result, limit_worst - worst[0], limit_best - worst[0]))
                row += [f"{limit_worst:.1f}", f"{limit_worst - worst[0]:+.1f}", result]
            output_rows.append(row)
    say(f"  inputs, worst arc of each budget group (ps); limit and margin at the worst mean arrival")
    table(input_rows, "    ")

    # Time the scan enable at its shift budget
    shift_period_ps, shift_uncertainty_ps = shift_timing
    budget, _ = port_budget(ports, "shift", SCAN_ENABLE, "input", shift_period_ps)
    setup, hold = (arcs.get(SCAN_ENABLE, {}).get(kind) for kind in ("setup_rising", "hold_rising"))
    if budget is None:
        miss(f"the limits give no shift budget for {SCAN_ENABLE}")
    elif setup is None or hold is None:
        miss(f"{name}: no {'setup' if setup is None else 'hold'} arc on {SCAN_ENABLE}, so the top cannot time it in the shift mode")
    else:
        setup_worst = shift_period_ps - shift_uncertainty_ps[1] - budget[1] - high - setup
        setup_best = shift_period_ps - shift_uncertainty_ps[1] - budget[1] - low - setup
        hold_worst = low + budget[0] - shift_uncertainty_ps[0] - hold
        hold_best = high + budget[0] - shift_uncertainty_ps[0] - hold
        rows = [["Port", "Period", "Budget", "Setup arc", "Margin", "Result", "Hold arc", "Margin", "Result"]]
        setup_result, hold_result = judge(setup_worst, setup_best), judge(hold_worst, hold_best)
        rows.append([SCAN_ENABLE, f"{shift_period_ps:.0f}", f"{budget[0]:.0f} to {budget[1]:.0f}", f"{setup:.1f}",
                     f"{setup_worst:+.1f}", setup_result, f"{hold:.1f}", f"{hold_worst:+.1f}", hold_result])
        say(f"  {SCAN_ENABLE} in the shift mode (ps), margin at the worst mean arrival")
        table(rows, "    ")
        results.append((f"shift setup of {SCAN_ENABLE}", setup_result, setup_worst, setup_best))
        results.append((f"shift hold of {SCAN_ENABLE}", hold_result, hold_worst, hold_best))
    say(f"  outputs, worst clock to output at {view['load']} fF (ps)")
    table(output_rows, "    ")
    say("  output hold not checked, because the model gives each output only its longest clock to output")

    # Give the verdict of this corner
    for what, result, worst, best in results:
        if result == "missed":
            where = "at the mean arrival of the clock arrival view" if low == high else "at every mean arrival in the range"
            miss(f"{corner}: {what} misses its budget by {-best:.1f} ps {where}")
        elif result == "open":
            miss(f"{corner}: {what} meets its budget only for part of the mean-arrival range "
                 f"(margin {worst:+.1f} to {best:+.1f} ps), which the clock arrival view must decide")


# Check the fast view against the slow one
def check_corner_order(views):
    if not all(corner in views for corner in CORNERS):
        miss("clock-to-output order not checked, because a corner's view was not read")
        return
    outputs = sorted(pin for pin, arcs in views["SS"]["arcs"].items() if "rising_edge" in arcs)
    rows = [["Pair", "Outputs", "Out of order", "Smallest gap (ps)", "At pin"]]
    for fast, slow in (("FF", "SS"), ("FF", "TT"), ("TT", "SS")):
        gaps = []
        wrong = []
        for pin in outputs:
            fast_value = views[fast]["arcs"].get(pin, {}).get("rising_edge")
            slow_value = views[slow]["arcs"].get(pin, {}).get("rising_edge")
            if fast_value is None or slow_value is None:
                wrong.append(pin)
                continue
            gaps.append((slow_value - fast_value, pin))
            if fast_value >= slow_value:
                wrong.append(pin)
        smallest = min(gaps, default=(float("nan"), "-"))
        rows.append([f"{fast} < {slow}", len(outputs), len(wrong), f"{smallest[0]:.1f}", smallest[1]])
        if wrong:
            miss(f"{fast} clock-to-output is not below {slow} on {bus_summary(wrong)}")
    say(f"clock to output by corner, at {views['SS']['load']} fF")
    table(rows, "  ")


# Read one SDC file into commands
def read_sdc(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]


def sdc_ports(command):
    return [name for group in re.findall(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]", command)
            for name in (group[0] or group[1]).split()]


def check_sdc(path, mode, limits_ports, period_ps, netlist_bits, time_ps, capacitance_ff):
    name = os.path.basename(path)
    say(f"reading {name}")
    commands = read_sdc(path)
    say(f"  {len(commands)} commands, read in the units of the timing models ({time_ps:g} ps, {capacitance_ff:g} fF)")

    # Check the clock
    clocks = [command for command in commands if command.startswith("create_clock")]
    clock = [command for command in clocks if re.search(rf"-name\s+\{{?{CLOCK}\}}?\s", command + " ")
             and CLOCK in sdc_ports(command)]
    if not clock:
        miss(f"{name} has no create_clock for {CLOCK}")
    else:
        found = re.search(r"-period\s+([\d.]+)", clock[0])
        period = float(found.group(1)) * time_ps if found else None
        say(f"  create_clock {CLOCK}, period {period:g} ps" if period else f"  create_clock {CLOCK} without a period")
        if period is None or abs(period - period_ps) > 0.01:
            miss(f"{name}: {CLOCK} period is {period} ps, the limits give {period_ps:g} ps")
    if len(clocks) != 1:
        miss(f"{name} creates {len(clocks)} clocks")

    # Check that no other file is read
    sourced = [command for command in commands if re.match(r"(source|read_sdc|include)\b", command)]
    if sourced:
        miss(f"{name} reads another file: {sourced[0]}")
    else:
        say("  sources no other file")

    # Check the scan enable, which is low in the functional mode and timed in the shift mode
    case = [command for command in commands if command.startswith("set_case_analysis") and "scan_en" in sdc_ports(command)]
    values = sorted({command.split()[1] for command in case})
    say(f"  scan_en held at {' '.join(values) or 'nothing'}")
    if mode == "shift" and values:
        miss(f"{name} holds scan_en, so the shift mode does not time it")
    if mode == "func" and (len(values) != 1 or values[0] not in ("0", "zero")):
        miss(f"{name} does not hold scan_en low")

    # Collect port delays, drivers, loads and asynchronous bounds
    delays = {}
    references = {}
    drivers = {}
    loads = {}
    bounded = {}
    unchecked_hold = set()
    for command in commands:
        words = command.split()
        value = next((float(word) for word in words[1:] if re.fullmatch(r"-?\d+(\.\d*)?", word)), None)
        if words[0] in ("set_input_delay", "set_output_delay"):
            sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
            reference = re.search(r"-reference_pin\s+\[get_pins\s+(?:\{([^}]*)\}|(\S+?))\]", command)
            pin = (reference.group(1) or reference.group(2)).strip() if reference else None
            for port in sdc_ports(command):
                references.setdefault(port, set()).add(pin)
                for side in sides:
                    delays.setdefault((port, side), set()).add(value * time_ps if value is not None else None)
        elif words[0] == "set_driving_cell":
            cell = re.search(r"-lib_cell\s+\{?([^\s}]+)\}?", command)
            for port in sdc_ports(command):
                drivers[port] = cell.group(1) if cell else None
        elif words[0] == "set_load":
            for port in sdc_ports(command):
                loads[port] = value
        elif words[0] == "set_max_delay" and "-ignore_clock_latency" in words:
            for port in sdc_ports(command.split("-to")[0]):
                bounded[port] = value * time_ps if value is not None else None
        elif words[0] == "set_false_path" and "-hold" in words:
            unchecked_hold.update(sdc_ports(command.split("-to")[0]))

    # Leave asynchronous inputs to their own bound
    asynchronous = sorted(port for port in bounded if port in unchecked_hold)
    for port in asynchronous:
        say(f"  {port} is asynchronous, bounded to {bounded[port]:g} ps by set_max_delay without a hold check, "
            "so no port budget applies")

    # Check every port's delay against the limits
    wrong = []
    unset = []
    unreferenced = []
    used_references = set()
    for port, direction in netlist_bits.items():
        if port == CLOCK or port in asynchronous:
            continue
        budget, _ = port_budget(limits_ports, mode, port, direction, period_ps)
        if budget is None:
            continue
        for side, value in zip(("min", "max"), budget):
            found = delays.get((port, side))
            if not found:
                unset.append(port)
            elif len(found) != 1 or next(iter(found)) is None or abs(next(iter(found)) - value) > 0.01:
                wrong.append(port)
        pins = references.get(port, set())
        if len(pins) != 1 or None in pins:
            unreferenced.append(port)
        used_references.update(pin for pin in pins if pin)
    say(f"  port delays on {len({port for port, _ in delays})} ports, reference pin "
        f"{' '.join(sorted(used_references)) or 'none'}")
    if unset:
        miss(f"{name}: no port delay on {bus_summary(sorted(set(unset)))}")
    if wrong:
        miss(f"{name}: port delay differs from the budget on {bus_summary(sorted(set(wrong)))}")
    if unreferenced:
        miss(f"{name}: port delays count from the clock pin, not one reference register, on {bus_summary(unreferenced)}")
    if len(used_references) > 1:
        miss(f"{name}: port delays name {len(used_references)} reference pins")

    # Check drivers and loads against the limits
    driver_entry = {port: port_entry(limits_ports, mode, port, ["driver"])[0] for port in netlist_bits}
    load_entry = {port: port_entry(limits_ports, mode, port, ["load_ff"])[0] for port in netlist_bits}
    wrong_driver = [port for port, direction in netlist_bits.items() if direction == "input"
                    and driver_entry[port] and drivers.get(port) != driver_entry[port]["driver"]]
    wrong_load = [port for port, direction in netlist_bits.items() if direction == "output"
                  and load_entry[port] and (loads.get(port) is None
                                            or abs(loads[port] * capacitance_ff - load_entry[port]["load_ff"]) > 0.001)]
    say(f"  drivers on {len(drivers)} inputs, loads on {len(loads)} outputs")
    if wrong_driver:
        miss(f"{name}: driving cell differs from the limits on {bus_summary(sorted(wrong_driver))}")
    if wrong_load:
        miss(f"{name}: load differs from the limits on {bus_summary(sorted(wrong_load))}")


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views as the decoder top does.")
    parser.add_argument("views", help="folder with the views")
    parser.add_argument("limits", help="the sign-off limits file")
    arguments = parser.parse_args()
    views = arguments.views
    say(f"reading the clock arrival view of {views}")
    given = mean_arrivals(views)

    # Read the limits
    say(f"reading {arguments.limits}")
    limits, clocks, ports = read_limits(arguments.limits)
    period_ps = {mode: clock_value(clocks, mode, "period_ns") * 1000.0 for mode in MODES}
    uncertainty = [value * 1000.0 for value in clock_value(clocks, "func", "uncertainty_ns")]
    shift_timing = (period_ps["shift"], [value * 1000.0 for value in clock_value(clocks, "shift", "uncertainty_ns")])
    say(f"  func period {period_ps['func']:g} ps, uncertainty {uncertainty[0]:g} ps hold and {uncertainty[1]:g} ps setup")

    # Look up each output's load in the limits
    unloaded = set()

    def output_load(port):
        entry, _ = port_entry(ports, "func", port, ["load_ff"])
        if entry is None:
            if not unloaded:
                miss(f"the limits give no load_ff for {port}, so its clock to output is read at 0 fF")
            unloaded.add(port)
            return 0.0
        return entry["load_ff"]

    # Read the netlist ports
    netlist = os.path.join(views, f"{TOP}.v")
    say(f"reading the module header of {os.path.basename(netlist)}")
    try:
        netlist_bits = read_netlist_ports(netlist)
    except (OSError, ViewError, ValueError) as error:
        miss(problem(netlist, error))
        netlist_bits = {}
    directions = {}
    for direction in netlist_bits.values():
        directions[direction] = directions.get(direction, 0) + 1
    say(f"  {len(netlist_bits)} port bits: " + ", ".join(f"{count} {kind}" for kind, count in sorted(directions.items())))

    # Read the abstract
    lef = os.path.join(views, f"{TOP}.lef")
    try:
        check_lef(lef, limits, netlist_bits)
    except (OSError, ViewError, ValueError, IndexError) as error:
        miss(problem(lef, error))

    # Read the timing models
    say(f"port budgets count from the mean clock arrival at the registers, and the arcs from the {CLOCK} pin. "
        "A budget is met when it holds at the worst mean arrival in the range used. The arcs carry no OCV derate, "
        "and the clock uncertainty of the limits is taken off here.")
    corner_views = {}
    time_ps = None
    capacitance_ff = None
    for corner in CORNERS:
        path = os.path.join(views, f"{TOP}_{corner.lower()}.lib")
        try:
            view = read_corner(path, corner, output_load)
        except (OSError, ViewError, ValueError, IndexError) as error:
            miss(problem(path, error))
            continue
        corner_views[corner] = view
        time_ps = time_ps or view["time_ps"]
        capacitance_ff = capacitance_ff or view["capacitance_ff"]
        check_corner(view, corner, path, netlist_bits, ports, period_ps["func"], uncertainty, shift_timing, given)
    check_corner_order(corner_views)

    # Read the constraints
    if time_ps is None:
        miss("no timing model was read, so the SDC is read in ns and pF")
        time_ps, capacitance_ff = 1000.0, 1000.0
    for mode in MODES:
        path = os.path.join(views, f"{TOP}_{mode}.sdc")
        try:
            check_sdc(path, mode, ports, period_ps[mode], netlist_bits, time_ps, capacitance_ff)
        except (OSError, ViewError, ValueError, IndexError) as error:
            miss(problem(path, error))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ViewError, tomllib.TOMLDecodeError, KeyError, IndexError, ValueError) as error:
        misses.append(str(error))
        say(f"stopped: {error}")
    except SystemExit as stop:
        if not stop.code:
            raise
        misses.append("the command line is not VIEWS_FOLDER LIMITS_FILE")
    except Exception as error:
        traceback.print_exc()
        misses.append(f"crash: {type(error).__name__}: {error}")
    if misses:
        print(f"VIEWS READ FAIL: {'; '.join(misses)}", flush=True)
        sys.exit(1)
    print("VIEWS READ PASS", flush=True)
    sys.exit(0)
