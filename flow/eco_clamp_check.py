# Aloe-LIC offset clamp check on the netlists

import glob
import gzip
import random
import re
import sys

release_netlist, eco_netlist, offset_file, lib_dir = sys.argv[1:5]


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


def python_expression(function):
    text = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return compile(re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) in ("not", "and", "or")
                          else f"v['{m.group(1)}']", text).strip(), "<function>", "eval")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in functions.get(master, {}):
                driver[net] = (name, pin)
    return cells, driver


def cone(netlist, net, stops, depth):
    cells, driver = netlist
    inside = set()
    leaves = set()
    frontier = [(net, 0)]
    while frontier:
        net, level = frontier.pop()
        if net in stops or net not in driver or level == depth:
            leaves.add(net)
            continue
        name, pin = driver[net]
        master, pins = cells[name]
        if master.startswith(("SDF", "DFF")):
            leaves.add(net)
            continue
        inside.add(net)
        for input_pin, input_net in pins.items():
            if input_pin not in functions[master]:
                frontier.append((input_net, level + 1))
    return inside, leaves


def evaluate(netlist, net, values):
    if net in values:
        return values[net]
    cells, driver = netlist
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
offset = {}
for line in open(offset_file):
    bit, net, true = line.split()
    offset[int(bit)] = ("\\" + net + " ") if not re.match(r"^[A-Za-z_]\w*$", net) else net, true == "1"
offset_nets = {net for net, _ in offset.values()}
print(f"ECO check: {len(functions)} cells read from Liberty, offset_full on {len(offset_nets)} nets")
if len(offset_nets) != 16:
    fail("expected 16 offset_full nets")

# Compare every offset register's D with the release netlist fed the clamped value
samples = [0x0000, 0x01FF, 0x0200, 0x7FFF, 0x8000, 0xFE00, 0xFDFF, 0xFFFF, 0x01FE, 0xFE01, 0x4000, 0xBFFF]
generator = random.Random(1)
samples += [generator.randrange(0x10000) for _ in range(40)]
checked = 0
for index in range(48):
    flop = f"\\u_fit.u_solve.offset[{index}]$_DFFE_PP_"
    if flop not in release[0] or flop not in eco[0]:
        fail(f"no register {flop}")
    d_release = release[0][flop][1]["D"]
    d_eco = eco[0][flop][1]["D"]
    _, leaves = cone(release, d_release, offset_nets, 4)
    others = sorted(leaves - offset_nets)
    _, eco_leaves = cone(eco, d_eco, offset_nets | set(others), 8)
    if not eco_leaves <= offset_nets | set(others):
        fail(f"{flop} D reaches {sorted(eco_leaves - offset_nets - set(others))[:5]} in the ECO netlist")
    if len(others) > 10:
        fail(f"{flop} D cone has {len(others)} side inputs")
    for pattern in range(1 << len(others)):
        side = {net: bool((pattern >> shift) & 1) for shift, net in enumerate(others)}
        for value in samples:
            clamped = clamp(value)
            release_values = dict(side)
            eco_values = dict(side)
            for bit, (net, true) in offset.items():
                release_values[net] = bool((clamped >> bit) & 1) == true
                eco_values[net] = bool((value >> bit) & 1) == true
            if evaluate(release, d_release, release_values) != evaluate(eco, d_eco, eco_values):
                fail(f"{flop} D differs for offset_full 0x{value:04x} with {side}")
            checked += 1
print(f"ECO check: 48 registers, {checked} cases, every D equals the release netlist fed the clamped offset")
print("ECO check PASS")
