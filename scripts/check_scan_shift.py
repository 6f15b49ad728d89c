#!/usr/bin/env python3
# Scan shift check

import glob
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.environ.get("FLOW_RESULTS", "build/flow/results/asap7/aloe_lic/base")
CHAINS = 16
BUFFERS = re.compile(r"^(BUF|HB|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOPS = re.compile(r"^SDF[HL]")
OTHER_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[^\s\w]")


def fail(reason):
    print(f"CHECK scan_shift FAIL: {reason}", flush=True)
    sys.exit(1)


def say(text):
    print(f"scan_shift: {text}", flush=True)


def run(command, log, seconds):
    try:
        with open(log, "w") as out:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=seconds, cwd=ROOT).returncode
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {seconds} s, see {log}")
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")


# Read a flat netlist
# Returns the instances as (cell, {pin: net}), the ports as {name: direction} and the assigns as {target: source}.
def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]

    # Join bit selects to their names
    joined = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if joined and token == "[" and index + 2 < len(tokens) and tokens[index + 2] == "]" and tokens[index + 1].isdigit() \
                and re.match(r"[A-Za-z_]", joined[-1]) and joined[-1] not in ("input", "output", "wire", "inout"):
            joined[-1] += f"[{tokens[index + 1]}]"
            index += 3
            continue
        joined.append(token)
        index += 1

    statements = []
    current = []
    for token in joined:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)

    instances = {}
    ports = {}
    assigns = {}
    top = None
    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head == "endmodule":
            statement = statement[1:]
            if not statement:
                continue
            head = statement[0]
        if head == "module":
            if top is not None:
                raise ValueError(f"more than one module ({top}, {statement[1]})")
            top = statement[1]
        elif head in ("input", "output", "inout"):
            names = statement[1:]
            width = None
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    for bit in range(min(width), max(width) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
        elif head == "wire":
            continue
        elif head == "assign":
            if len(statement) != 4 or statement[2] != "=":
                raise ValueError(f"unparsed assign: {' '.join(statement)}")
            assigns[statement[1]] = statement[3]
        else:
            if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
                raise ValueError(f"unparsed statement: {' '.join(statement[:8])}")
            pins = {}
            body = statement[3:-1]
            position = 0
            while position < len(body):
                if body[position] == ",":
                    position += 1
                    continue
                if body[position] != "." or body[position + 2] != "(":
                    raise ValueError(f"unparsed connection in {statement[1]}: {' '.join(body[position:position + 6])}")
                pin = body[position + 1]
                if body[position + 3] == ")":
                    position += 4
                    continue
                if body[position + 3] == "{":
                    close = body.index("}", position)
                    bits = [net for net in body[position + 4:close] if net != ","]
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                    if body[close + 1] != ")":
                        raise ValueError(f"unparsed connection {statement[1]}/{pin}")
                    position = close + 2
                    continue
                if body[position + 4] != ")":
                    raise ValueError(f"unparsed connection {statement[1]}/{pin}")
                pins[pin] = body[position + 3]
                position += 5
            instances[statement[1]] = (head, pins)
    if top is None:
        raise ValueError("no module")
    return top, instances, ports, assigns


# Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches
def next_stops(net, loads, assigns_from, instances):
    stops = []
    pending = [(net, 0, 0)]
    visited = set()
    while pending:
        net, inversions, cells = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net.startswith("scan_out["):
            stops.append(("port", net, inversions, cells))
        for target in assigns_from.get(net, []):
            pending.append((target, inversions, cells))
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if pin == "A" and (BUFFERS.match(cell) or INVERTERS.match(cell)) and "Y" in pins:
                pending.append((pins["Y"], inversions + (1 if INVERTERS.match(cell) else 0), cells + 1))
            elif pin == "SI" and SCAN_FLOPS.match(cell):
                stops.append(("flop", name, inversions, cells))
    return stops


def trace_chains(instances, ports, assigns):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    assigns_from = {}
    for target, source in assigns.items():
        assigns_from.setdefault(source, []).append(target)

    chains = []
    problems = []
    seen = set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if port not in ports:
            problems.append(f"no port {port}")
            chains.append(None)
            continue
        flops = []
        inversions = 0
        cells = 0
        end = None
        stops = next_stops(port, loads, assigns_from, instances)
        while True:
            if len(stops) != 1:
                where = flops[-1] if flops else port
                found = ", ".join(stop[1] for stop in stops) or "nothing"
                problems.append(f"chain {chain} reaches {found} after {len(flops)} flops (from {where})")
                break
            kind, name, stop_inversions, stop_cells = stops[0]
            inversions += stop_inversions
            cells += stop_cells
            if kind == "port":
                end = name
                break
            if name in seen:
                problems.append(f"chain {chain} runs into {name}, which is already on a chain")
                break
            seen.add(name)
            flops.append(name)
            inversions += 1
            qn = instances[name][1].get("QN")
            if qn is None:
                problems.append(f"chain {chain}: {name} has no QN net")
                break
            stops = next_stops(qn, loads, assigns_from, instances)
        chains.append({"in": chain, "out": end, "flops": flops, "parity": inversions % 2, "cells": cells})
    return chains, problems, seen


# Make run-time copies of the kit's cell models, one for each flavour in the netlist
# The kit ships RVT models only. Each flop output gets 10 ps, so that a flop behind more clock buffers than its
# neighbour cannot take the neighbour's new value in the same time step of a zero-delay simulation.
def make_models(work, flavours):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(f"{kit}/asap7sc7p5t_*_RVT_*.v")) + [f"{kit}/empty.v"]
    if len(sources) < 6 or not all(os.path.exists(source) for source in sources):
        fail(f"cell models missing in {kit}")
    files = []
    modules = set()
    for flavour in sorted(flavours):
        path = f"{work}/cells_{flavour}.v"
        with open(path, "w") as out:
            for source in sources:
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", open(source).read())
                if "_SEQ_" in source:
                    text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
                    if count < 20:
                        fail(f"found only {count} flop outputs in {source}")
                out.write(text)
                modules.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
        files.append(path)
    return files, modules


def main():
    os.chdir(ROOT)
    work = os.path.join(os.environ.get("CHECKS_BUILD", "build/checks"), "scan_shift")
    os.makedirs(work, exist_ok=True)

    # Find the netlist
    netlist = os.environ.get("SCAN_NETLIST", "")
    if not netlist:
        netlist = f"{RESULTS}/6_final.v"
        if not os.path.exists(netlist):
            placed = os.environ.get("SCAN_ODB", f"{RESULTS}/3_place.odb")
            if not os.path.exists(placed):
                fail(f"neither {netlist} nor {placed} exists")
            say(f"no final netlist yet, writing one from {placed}")
            netlist = f"{work}/placed.v"
            script = f"{work}/write_netlist.tcl"
            with open(script, "w") as out:
                out.write(f"read_db {placed}\nwrite_verilog {netlist}\n")
            status = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "3", script], f"{work}/write_netlist.log", 600)
            if status != 0 or not os.path.exists(netlist):
                fail(f"openroad could not write {netlist}")
    if not os.path.exists(netlist):
        fail(f"no netlist at {netlist}")

    # Parse and trace
    say(f"reading {netlist}")
    try:
        top, instances, ports, assigns = read_netlist(netlist)
    except (ValueError, IndexError) as error:
        fail(f"cannot parse {netlist}: {error}")
    if top != "aloe_lic":
        fail(f"top module is {top}, not aloe_lic")
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOPS.match(cell)}
    plain_flops = sorted(name for name, (cell, _) in instances.items() if OTHER_SEQUENTIAL.match(cell))
    say(f"{len(instances)} instances, {len(scan_flops)} scan flops, {len(plain_flops)} other flops and latches")

    chains, problems, seen = trace_chains(instances, ports, assigns)
    for chain in chains:
        if chain:
            say(f"chain {chain['in']:2d}: {len(chain['flops'])} flops to {chain['out'] or 'no scan_out'}, "
                f"{chain['cells']} buffers and inverters, {'inverting' if chain['parity'] else 'not inverting'}")
    if len(seen) != len(scan_flops):
        problems.append(f"{len(scan_flops) - len(seen)} of {len(scan_flops)} scan flops are on no chain")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops or latches without scan, such as {plain_flops[0]}")
    for chain in chains:
        if chain and chain["out"] and chain["out"] != f"scan_out[{chain['in']}]":
            problems.append(f"scan_in[{chain['in']}] comes out at {chain['out']}")
    for problem in problems:
        say(f"trace: {problem}")

    # Make the shift pattern
    # Each chain gets its own random sequence, long enough to fill the longest chain and then check 400 bits more.
    lengths = [len(chain["flops"]) for chain in chains if chain]
    longest = max(lengths + [len(scan_flops) // CHAINS])
    cycles = longest + 400
    generator = random.Random(7)
    bits = [[generator.randrange(2) for _ in range(cycles)] for _ in range(CHAINS)]
    pattern_file = f"{work}/pattern.hex"
    with open(pattern_file, "w") as out:
        for cycle in range(cycles):
            out.write(f"{sum(bits[chain][cycle] << chain for chain in range(CHAINS)):04x}\n")

    # Build the models
    cells = {cell for cell, _ in instances.values()}
    flavours = {match.group(1) for cell in cells for match in [re.search(r"_ASAP7_75t_(\w+)$", cell)] if match}
    model_files, modules = make_models(work, flavours)
    macro_models = sorted(glob.glob("rtl/macro_models/*.sv"))
    for path in macro_models:
        modules.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), flags=re.M))
    missing = sorted(cells - modules)
    if missing:
        fail(f"no model for {', '.join(missing[:5])}")
    say(f"models for {', '.join(sorted(flavours))} cells, {len(macro_models)} macro models")

    # Compile and shift
    say("compiling with iverilog")
    simulation = f"{work}/scan_shift.vvp"
    status = run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", "scripts/scan_shift_tb.sv", netlist]
                 + macro_models + model_files, f"{work}/compile.log", 1800)
    if status != 0:
        errors = [line.strip() for line in open(f"{work}/compile.log") if "error" in line.lower()]
        fail(f"iverilog: {errors[0] if errors else 'exit status ' + str(status)}")
    say(f"shifting {cycles} cycles at scan_en = 1")
    status = run(["vvp", "-n", simulation, f"+pattern={pattern_file}", f"+cycles={cycles}"], f"{work}/sim.log", 3600)
    if status != 0:
        fail(f"vvp exited with {status}, see {work}/sim.log")

    # Read the shift record
    outputs = {}
    for line in open(f"{work}/sim.log"):
        if line.startswith("scan_shift:"):
            print(line.rstrip(), flush=True)
        elif line.startswith("SHIFT "):
            fields = line.split()
            if len(fields) != 4 or len(fields[2]) != CHAINS or len(fields[3]) != CHAINS:
                fail(f"unparsed line in {work}/sim.log: {line.strip()}")
            cycle = int(fields[1])
            applied = fields[2][::-1]
            if cycle > 0 and any(applied[chain] != str(bits[chain][cycle - 1]) for chain in range(CHAINS)):
                fail(f"the bench applied {fields[2]} in cycle {cycle}, not the pattern")
            outputs[cycle] = fields[3][::-1]
    if sorted(outputs) != list(range(cycles + 1)):
        fail(f"the shift record in {work}/sim.log is incomplete")

    # Measure each chain's length and polarity at its scan_out
    # Output cycle c holds the pattern bit of cycle c - length, inverted when the chain inverts.
    measured = []
    for chain in range(CHAINS):
        stream = "".join(outputs[cycle][chain] for cycle in range(cycles + 1))
        source = "".join(str(bit) for bit in bits[chain])
        inverse = source.translate(str.maketrans("01", "10"))
        found = None
        for length in range(1, cycles - 199):
            tail = stream[length:]
            if tail == source[: len(tail)]:
                found = (length, 0)
                break
            if tail == inverse[: len(tail)]:
                found = (length, 1)
                break
        traced = chains[chain]
        if found is None:
            unknown = stream.count("x") + stream.count("z")
            problems.append(f"scan_out[{chain}] never carries the pattern of scan_in[{chain}] ({unknown} unknown cycles)")
            measured.append(None)
            continue
        length, polarity = found
        measured.append(length)
        say(f"scan_out[{chain:2d}]: pattern out after {length} cycles, {'inverted' if polarity else 'not inverted'}")
        if traced and traced["out"] and (length != len(traced["flops"]) or polarity != traced["parity"]):
            problems.append(f"chain {chain} shifts through {length} flops {'inverted' if polarity else 'true'}, "
                            f"but traces as {len(traced['flops'])} {'inverted' if traced['parity'] else 'true'}")

    # Judge the balance
    known = [length for length in measured if length is not None]
    if known:
        say(f"chain lengths from {min(known)} to {max(known)}, {sum(known)} flops in all")
        if max(known) - min(known) > 1:
            problems.append(f"chains range from {min(known)} to {max(known)} flops")
    if problems:
        fail(f"{len(problems)} problems, first: {problems[0]}")
    print("CHECK scan_shift PASS", flush=True)


if __name__ == "__main__":
    main()
