# Aloe-LIC offset clamp check on the netlists
#
# Reads the release and ECO netlists as written by the flow. In the release netlist each offset register's
# inverted output net is followed to the pins that read it. A pin stays on the raw value if it belongs to the
# scan chain (a scan input, or a buffer whose loads are all scan inputs) or to the register's enable
# feedback: the cells within four levels after the register's output and four levels before its D pin.
# Inverters and buffers of the feedback are followed to the readers behind them, with their polarity. In the
# ECO netlist every reader must read the clamped bit in its own polarity, computed from the component's 16
# register outputs only, and every feedback cell and scan load must keep its release nets. The cells'
# functions come from the kit's Liberty files.

import glob
import gzip
import random
import re
import sys

release_netlist, eco_netlist, lib_dir = sys.argv[1:4]


def fail(text):
    print(f"ECO check FAIL: {text}", flush=True)
    sys.exit(1)


# Read each cell's output function from the Liberty files
functions = {}
for path in glob.glob(f"{lib_dir}/asap7sc7p5t_*_[LS]*VT_TT_nldm_*.lib*"):
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    pin = None
    with opener(path, "rt") as lib:
        for line in lib:
            match = re.match(r"\s*cell\s*\(\s*(\w+)\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*(\w+)\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
if not functions:
    fail(f"no cell function read from {lib_dir}")


def python_expression(function):
    text = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return compile(re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) in ("not", "and", "or")
                          else f"v['{m.group(1)}']", text).strip(), "<function>", "eval")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    loads = {}
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in functions.get(master, {}):
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        fail(f"no cell read from {path}")
    return cells, driver, loads


def scan_only(netlist, load):
    cells, _, loads = netlist
    master, pins = cells[load[0]]
    if master.startswith(("SDF", "DFF")):
        return load[1] == "SI"
    if not master.startswith(("BUF", "HB")):
        return False
    outputs = [net for pin, net in pins.items() if pin in functions[master]]
    return all(scan_only(netlist, other) for net in outputs for other in loads.get(net, []))


def output_of(netlist, name):
    cells = netlist[0]
    master, pins = cells[name]
    outputs = [net for pin, net in pins.items() if pin in functions.get(master, {})]
    return outputs[0] if len(outputs) == 1 else None


def combinational(netlist, name):
    master = netlist[0][name][0]
    return not master.startswith(("SDF", "DFF", "ICG", "TAP", "FILL", "DECAP")) and name in netlist[0] and \
        master in functions


def cells_after(netlist, net, depth):
    found = set()
    frontier = [net]
    for _ in range(depth):
        following = []
        for net in frontier:
            for name, pin in netlist[2].get(net, []):
                if name in found or not combinational(netlist, name):
                    continue
                found.add(name)
                output = output_of(netlist, name)
                if output:
                    following.append(output)
        frontier = following
    return found


def cells_before(netlist, net, depth):
    found = set()
    frontier = [net]
    for _ in range(depth):
        following = []
        for net in frontier:
            if net not in netlist[1]:
                continue
            name, _ = netlist[1][net]
            if name in found or not combinational(netlist, name):
                continue
            found.add(name)
            master, pins = netlist[0][name]
            following += [n for p, n in pins.items() if p not in functions[master]]
        frontier = following
    return found


def readers(netlist, net, true, feedback):
    found = []
    for load in netlist[2].get(net, []):
        if scan_only(netlist, load):
            continue
        master = netlist[0][load[0]][0]
        if load[0] in feedback:
            if master.startswith(("INV", "BUF", "HB")) and output_of(netlist, load[0]):
                found += readers(netlist, output_of(netlist, load[0]), not true if master.startswith("INV") else true,
                                 feedback)
            continue
        found.append((load, true))
    return found


def cone_leaves(netlist, net, stops):
    cells, driver, _ = netlist
    leaves = set()
    frontier = [net]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in stops or net not in driver:
            leaves.add(net)
            continue
        name, pin = driver[net]
        master, pins = cells[name]
        if master.startswith(("SDF", "DFF")):
            leaves.add(net)
            continue
        frontier += [input_net for input_pin, input_net in pins.items() if input_pin not in functions[master]]
    return leaves


def evaluate(netlist, net, values):
    if net in values:
        return values[net]
    cells, driver, _ = netlist
    name, pin = driver[net]
    master, pins = cells[name]
    code = compiled.setdefault((master, pin), python_expression(functions[master][pin]))
    inputs = {p: evaluate(netlist, n, values) for p, n in pins.items() if p not in functions[master]}
    values[net] = bool(eval(code, {}, {"v": inputs}))
    return values[net]


def clamp(value):
    signed = value - 0x10000 if value & 0x8000 else value
    return min(max(signed, -512), 511) & 0xFFFF


compiled = {}
release = read_netlist(release_netlist)
eco = read_netlist(eco_netlist)

# Offset values: every combination of bits 8 to 15 with eight patterns of the low bits
generator = random.Random(1)
low_patterns = [0x00, 0xFF, 0x55, 0xAA, 0x01, 0x80] + [generator.randrange(0x100) for _ in range(2)]
samples = [(high << 8) | low for high in range(256) for low in low_patterns]

functional = 0
kept = 0
checked = 0
for component in range(3):
    outputs = {}
    plan = {}
    for bit in range(16):
        flop = f"\\u_fit.u_solve.offset[{16 * component + bit}]$_DFFE_PP_"
        for netlist, label in ((release, "release"), (eco, "ECO")):
            if flop not in netlist[0] or "QN" not in netlist[0][flop][1] or "D" not in netlist[0][flop][1]:
                fail(f"no register {flop} with an inverted output and a D pin in the {label} netlist")
        if release[0][flop][1]["QN"] != eco[0][flop][1]["QN"]:
            fail(f"{flop} drives another net in the ECO netlist")
        raw = release[0][flop][1]["QN"]
        outputs[bit] = raw
        feedback = cells_after(release, raw, 4) & cells_before(release, release[0][flop][1]["D"], 4)
        for name in feedback:
            if name not in eco[0] or eco[0][name] != release[0][name]:
                fail(f"feedback cell {name} of {flop} changed in the ECO netlist")
            kept += 1
        for load in release[2].get(raw, []):
            if scan_only(release, load):
                if load[0] not in eco[0] or eco[0][load[0]][1].get(load[1]) != raw:
                    fail(f"scan load {load[0]}/{load[1]} of {raw} was moved")
                kept += 1
        plan[bit] = readers(release, raw, False, feedback)
        if not plan[bit]:
            fail(f"{flop} has no reader in the release netlist")
    stops = set(outputs.values())
    for bit in range(16):
        for load, true in plan[bit]:
            if load[0] not in eco[0] or load[1] not in eco[0][load[0]][1]:
                fail(f"reader {load[0]}/{load[1]} is missing from the ECO netlist")
            net = eco[0][load[0]][1][load[1]]
            functional += 1
            leaves = cone_leaves(eco, net, stops)
            if not leaves <= stops:
                fail(f"{load[0]}/{load[1]} reads {sorted(leaves - stops)[:5]} besides the offset registers")
            for value in samples:
                values = {outputs[b]: not ((value >> b) & 1) for b in range(16)}
                expected = bool((clamp(value) >> bit) & 1) == true
                if evaluate(eco, net, values) != expected:
                    fail(f"{load[0]}/{load[1]} reads {int(not expected)} for offset 0x{value:04x}, bit {bit},"
                         f" component {component}")
                checked += 1
if functional == 0:
    fail("no functional load found")
print(f"ECO check: {len(functions)} cells read from Liberty; {functional} readers of the 48 offset registers,"
      f" {kept} feedback cells and scan loads")
print(f"ECO check: {checked} cases, every reader reads the clamped offset bit in its polarity, every feedback cell"
      f" and scan load is unchanged")
print("ECO check PASS")
