#!/usr/bin/env python3
# Closure report

import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.environ.get("FLOW_RESULTS", "build/flow/results/asap7/aloe_lic/base")
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
CORNERS = {"SS": "0.63 V, 100 C", "FF": "0.77 V, 0 C"}
LIMITS = "signoff/aloe_lic.limits.toml"
COMMAND = "make check-closure-report"

INTERFACES = [
    ("Commands", "cmd_*"),
    ("Reference window", "win_*"),
    ("Neighbor samples", "nbr_*"),
    ("Prediction in", "pred_in_*"),
    ("Compensated prediction", "pred_out_*"),
    ("Refined vector", "mv_*"),
]
EDGES = [
    ("top", ["Commands", "Reference window"]),
    ("right", ["Neighbor samples", "Prediction in", "Compensated prediction", "Refined vector"]),
    ("left", ["Clock and reset"]),
    ("bottom", ["Scan"]),
]
SRAM_PIN = re.compile(r"\.u_macro/")

# Registers without keep that synthesis may merge into an equal kept copy
# The fetch phase equals each bank's copy of it, so a netlist can hold the copies alone.
MERGED = {"Fetch phase (window_phase)": "Fetch phase copies (bank_phase)"}

misses = []

# CLOSURE_SCOPE=nets judges the watched nets alone, with the flow's own extraction. The faults check runs it
# so, in copies made while sign-off is still running and has written no report.
NETS_ONLY = os.environ.get("CLOSURE_SCOPE") == "nets"


def say(text):
    print(f"closure_report: {text}", flush=True)


def miss(text):
    misses.append(text)
    say(f"miss: {text}")


def shown(path):
    # Show paths under the checkout or its build folder from the checkout
    path = os.path.abspath(path)
    build = os.path.realpath(os.path.join(ROOT, "build"))
    if path.startswith(ROOT + os.sep):
        return os.path.relpath(path, ROOT)
    if os.path.realpath(path).startswith(build + os.sep):
        return os.path.join("build", os.path.relpath(os.path.realpath(path), build))
    return path


def lower_first(text):
    return text if text[1:2].isupper() else text[:1].lower() + text[1:]


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Time one corner in its own session and read its table
def run_corner(corner, odb, work, spef):
    table = f"{work}/closure_{corner}.tsv"
    log = f"{work}/closure_{corner}.log"
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_ODB=odb, CLOSURE_TABLE=table)
    environment.pop("CHECK_SPEF", None)
    if spef:
        environment["CHECK_SPEF"] = spef
    command = ["timeout", "1800", "openroad", "-exit", "-no_init", "-no_splash", "-threads", "3", "scripts/closure_corner.tcl"]
    verdict = None
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=environment)
        for line in process.stdout:
            out.write(line)
            if line.startswith("closure_report:") or line.startswith("CORNER"):
                print(line.rstrip(), flush=True)
            if line.startswith(f"CORNER {corner} "):
                verdict = line.split(" ", 2)[2].strip()
        status = process.wait()
    if status == 124:
        miss(f"the {corner} session timed out")
        return None
    if verdict is None:
        miss(f"the {corner} session stopped with status {status} before a verdict, see {shown(log)}")
        return None
    if verdict != "PASS" or status != 0:
        miss(f"the {corner} session failed, {verdict.removeprefix('FAIL: ')}")
        return None
    if not os.path.exists(table):
        miss(f"the {corner} session wrote no {shown(table)}")
        return None
    return read_table(table)


def read_table(table):
    figures = {"groups": [], "ports": {}, "edges": {}}
    with open(table) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind in ("parasitics", "clocks") and len(fields) == 2:
                    figures[kind] = fields[1]
                elif kind == "group" and len(fields) == 18:
                    figures["groups"].append({
                        "family": fields[1], "copy": fields[2], "expected": fields[3], "found": int(fields[4]),
                        "fanout": int(fields[6]), "buffers": int(fields[7]), "setup": float(fields[8]),
                        "hold": float(fields[9]), "slew": float(fields[10]), "over": int(fields[11]),
                        "setup_path": fields[12:15], "hold_path": fields[15:18]})
                elif kind == "port" and len(fields) == 11:
                    figures["ports"][fields[1]] = {"count": int(fields[2]), "setup": float(fields[3]), "hold": float(fields[4]),
                                                   "setup_path": fields[5:8], "hold_path": fields[8:11]}
                elif kind == "design" and len(fields) == 3:
                    figures["design"] = (float(fields[1]), float(fields[2]))
                elif kind == "die" and len(fields) == 3:
                    figures["die"] = (float(fields[1]), float(fields[2]))
                elif kind == "edge" and len(fields) == 4:
                    sides = dict((side.split()[0], int(side.split()[1])) for side in fields[3].split(", ") if side)
                    figures["edges"][fields[1]] = (int(fields[2]), sides)
                elif kind == "clock_pin" and len(fields) == 5:
                    figures["clock_pin"] = (fields[1], float(fields[2]), float(fields[3]), int(fields[4]))
                elif kind == "hold_buffers" and len(fields) == 2:
                    figures["hold_buffers"] = int(fields[1])
                else:
                    raise ValueError
            except (ValueError, IndexError):
                miss(f"unparsed line in {shown(table)}: {line.strip()}")
                return None
    for key in ("parasitics", "clocks", "design", "die", "clock_pin", "hold_buffers"):
        if key not in figures:
            miss(f"{shown(table)} has no {key} line")
            return None
    if not figures["groups"] or len(figures["ports"]) != len(INTERFACES):
        miss(f"{shown(table)} is incomplete")
        return None
    return figures


# Read one own-check log that was written for this database
# A log counts only when it names a file in the database's folder and is no older than the database.
def own_log(work, name, source_pattern, odb):
    path = f"{work}/{name}"
    if not os.path.exists(path):
        return None, f"no {name} in {shown(work)}"
    text = open(path, errors="replace").read()
    source = re.search(source_pattern, text, flags=re.M)
    if source is None:
        return None, f"{name} names no input"
    folder = os.path.dirname(os.path.realpath(os.path.join(ROOT, source.group(1))))
    if folder != os.path.dirname(os.path.realpath(odb)):
        return None, f"{name} was written for {shown(source.group(1))}"
    if os.path.getmtime(path) < os.path.getmtime(odb):
        return None, f"{name} is older than the database"
    return text, None


class Report:
    def __init__(self):
        self.targets = []
        self.others = []

    # Add one target with its figure, or missing
    # The status is met or missed by the figure, and missing when the figure is None.
    def target(self, name, required, measured, mode, corner, run, met):
        where = ", ".join(part for part in (mode, corner) if part not in ("-", "all", "both"))
        where = f" ({where})" if where else ""
        if NETS_ONLY:
            self.targets.append([name, required, measured or "not read", mode, corner, run, "not judged"])
            return
        if not measured:
            status = "missing"
            measured = "missing"
            miss(f"no figure for {lower_first(name)}{where}")
        elif met:
            status = "met"
        else:
            status = "missed"
            miss(f"{name}{where}, {measured}, required {required}")
        self.targets.append([name, required, measured, mode, corner, run, status])

    def other(self, name, value, run):
        if not value:
            value = "missing"
            if not NETS_ONLY:
                miss(f"no figure for {lower_first(name)}")
        self.others.append([name, value, run])


# Tell whether every copy of a family holds all the registers that the RTL has
def whole(groups, name):
    copies = [group for (family, _), group in groups.items() if family == name]
    return bool(copies) and all(group["expected"] != "-" and group["found"] >= int(group["expected"]) for group in copies)


def table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def slack_text(value):
    return "none" if value is None or abs(value) >= 1e29 else number(value)


def main():
    started = time.time()
    os.chdir(ROOT)
    work = os.environ.get("CHECKS_BUILD", "build/checks")
    os.makedirs(work, exist_ok=True)

    # Take the latest database
    final_odb = f"{RESULTS}/6_final.odb"
    odb = os.environ.get("CLOSURE_ODB", "")
    if not odb:
        found = [f"{RESULTS}/{stage}" for stage in STAGES if os.path.exists(f"{RESULTS}/{stage}")]
        if not found:
            print(f"CHECK closure_report FAIL: no database in {RESULTS}", flush=True)
            sys.exit(1)
        odb = found[0]
    if not os.path.exists(odb):
        print(f"CHECK closure_report FAIL: no database at {odb}", flush=True)
        sys.exit(1)
    say(f"reading {odb}")

    # Write a report on any other database beside the logs, so that a fault run never overwrites the hand-off copy
    handoff = os.path.realpath(odb) == os.path.realpath(final_odb) and not NETS_ONLY
    default_report = "doc/closure_report.rst" if handoff else f"{work}/closure_report.rst"
    report_file = os.environ.get("CLOSURE_REPORT", default_report)

    # Read the limits
    try:
        with open(LIMITS, "rb") as data:
            limits = tomllib.load(data)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"CHECK closure_report FAIL: cannot read {LIMITS}: {error}", flush=True)
        sys.exit(1)

    # Read the sign-off report and match it to the database
    signoff_file = os.environ.get("CLOSURE_SIGNOFF_REPORT", "build/signoff/aloe_lic/report.json")
    signoff = None
    matched = False
    if NETS_ONLY:
        say("judging the watched nets alone, on the flow's own extraction")
        signoff_file = os.path.join(work, "no-signoff-report.json")
    try:
        signoff = json.load(open(signoff_file))
        say(f"reading {signoff_file}, verdict {signoff.get('verdict')}")
        database_digest = digest(odb)
        matched = any(name.endswith(".odb") and value == database_digest for name, value in signoff.get("inputs", {}).items())
        if not matched:
            miss(f"the sign-off report {shown(signoff_file)} was made from another database")
    except (OSError, ValueError) as error:
        if not NETS_ONLY:
            miss(f"cannot read the sign-off report {shown(signoff_file)}: {error}")

    # Time both corners, with sign-off's own parasitics when it judged this database
    corners = {}
    spefs = {}
    for corner in CORNERS:
        spef = os.path.join(os.path.dirname(signoff_file), "parasitics", f"{corner}.spef")
        spefs[corner] = spef if matched and os.path.exists(spef) else None
        corners[corner] = run_corner(corner, odb, work, spefs[corner])
    timed = [corner for corner in CORNERS if corners[corner]]
    first = corners[timed[0]] if timed else None

    report = Report()

    def figure(key):
        value = signoff.get("figures", {}).get(key) if signoff else None
        return value if isinstance(value, (int, float)) else None

    def item(check, name):
        if not signoff:
            return None
        for entry in signoff.get("checks", {}).get(check, {}).get("items", []):
            if entry.get("name") == name:
                return entry
        return None

    def items(check):
        return signoff.get("checks", {}).get(check, {}).get("items", []) if signoff else []

    # Judge sign-off as a whole
    if signoff:
        failing = sorted(name for name, check in signoff.get("checks", {}).items() if check.get("status") not in ("pass", "n/a"))
        verdict = signoff.get("verdict", "missing")
        measured = f"SIGNOFF {verdict}" + (f", {' and '.join(failing)} open" if failing else "")
        measured += "" if matched else ", from another database"
        report.target("Sign-off", "SIGNOFF PASS", measured, "all", "all", "sign-off", verdict == "PASS" and matched)
    else:
        report.target("Sign-off", "SIGNOFF PASS", None, "all", "all", "sign-off", False)

    # Judge slack from sign-off
    clocks = {entry["modes"][0]: entry for entry in limits.get("timing", {}).get("clock", []) if entry.get("modes")}
    hold_uncertainty, setup_uncertainty = clocks["func"]["uncertainty_ns"]
    main_items = []
    for mode, check, corner in [("func", "setup", "SS"), ("func", "hold", "FF"), ("func", "hold", "SS"),
                                ("shift", "setup", "SS"), ("shift", "hold", "FF"), ("shift", "hold", "SS")]:
        name = f"{check.capitalize()} slack"
        value = figure(f"{check}_slack_{mode}_{corner}_ns")
        entry = item("slack", f"{check}/{mode}/{corner}")
        main_items.append(f"{check}/{mode}/{corner}")
        measured = None
        if value is not None and entry:
            measured = f"{number(value * 1000)} ps" + (", estimate" if SRAM_PIN.search(entry.get("text", "")) else "")
        report.target(name, "at least 0", measured, mode, corner, "sign-off timing", value is not None and value >= 0)
    rest = [entry for entry in items("slack") if entry.get("name") not in main_items]
    failed = [entry["name"] for entry in rest if entry.get("status") != "pass"]
    report.target("Other timing checks (outputs, pulse width, minimum period, TT)", "all pass",
                  f"{len(rest) - len(failed)} of {len(rest)} pass" + (f", not {', '.join(failed)}" if failed else "") if rest else None,
                  "both", "all", "sign-off timing", not failed)

    # Judge the constraints that sign-off holds the SDC to
    def sdc_row(name, required, keys, what):
        entries = [item("sdc", key) for key in keys]
        measured = None
        if all(entries):
            bad = [key for key, entry in zip(keys, entries) if entry.get("status") != "pass"]
            measured = f"{what}, every corner" if not bad else f"not held: {', '.join(bad)}"
        report.target(name, required, measured, "both", "all", "sign-off sdc", measured is not None and measured.endswith("every corner"))

    sdc_row("Clock periods", " and ".join(f"{clocks[mode]['period_ns']:.1f} ns {mode}" for mode in ("func", "shift")),
            ["period/func", "period/shift"], "set in the SDC")
    sdc_row("Clock uncertainty", f"{setup_uncertainty * 1000:g} ps setup, {hold_uncertainty * 1000:g} ps hold",
            ["uncertainty/func", "uncertainty/shift"], "set in the SDC")
    sdc_row("On-chip variation", "5% derate", ["derate/func", "derate/shift"], "set in the SDC")
    ports = limits.get("timing", {}).get("port", [])
    drive = next((entry for entry in ports if "driver" in entry), {})
    sdc_row("Port drive and load", f"{drive.get('driver', 'missing')}, {drive.get('load_ff', 'missing')} fF",
            ["driver/func", "load/func", "driver/shift", "load/shift"], "set in the SDC")

    scan = next((entry for entry in ports if entry.get("modes") == ["shift"] and "input_pct" in entry), {})
    sdc_row("Scan port budgets", f"{scan.get('input_pct', [0, 'missing'])[1]}% of the shift period",
            ["input_delay/shift", "output_delay/shift"], "set in the SDC")

    # Judge each interface by its port paths
    budgets = {entry["name"][0]: entry for entry in ports if entry.get("modes") == ["func"] and "input_ns" in entry}
    sdc_budgets = [item("sdc", key) for key in ("input_delay/func", "output_delay/func")]
    budgets_set = all(sdc_budgets) and all(entry.get("status") == "pass" for entry in sdc_budgets)
    for label, glob in INTERFACES:
        budget = budgets.get(glob)
        required = f"{budget['input_ns'][1] * 1000:g} ps in, {budget['output_ns'][1] * 1000:g} ps out" if budget else "missing"
        measured = None
        met = False
        if len(timed) == 2 and budget:
            setup = corners["SS"]["ports"][label]
            holds = [(corners[corner]["ports"][label]["hold"], corner, corners[corner]["ports"][label]) for corner in CORNERS]
            hold, hold_corner, hold_port = min(holds, key=lambda entry: entry[0])
            estimate = setup["setup_path"][2] == "1" or hold_port["hold_path"][2] == "1"
            measured = (f"setup {slack_text(setup['setup'])} (SS), hold {slack_text(hold)} ({hold_corner}) ps"
                        + ("" if budgets_set else ", budgets not held in the SDC") + (", estimate" if estimate else ""))
            met = budgets_set and 0 <= setup["setup"] < 1e29 and 0 <= hold < 1e29
        report.target(f"{label} budget", required, measured, "func", "SS, FF", "closure timing", met)

    # Judge the clock tree from the clock tree check
    clock_logs = {}
    for corner in ("SS", "TT", "FF"):
        text, problem = own_log(work, f"clock_tree_{corner}.log", rf"^clock_tree: {corner}, reading (\S+)", odb)
        if problem:
            say(f"clock tree {corner}: {problem}")
        summary = text and re.search(rf"^CORNER {corner} min=([\d.]+) max=([\d.]+) mean=([\d.]+) skew=([\d.]+)", text, flags=re.M)
        ranges = text and re.search(r"registers from ([\d.]+) to ([\d.]+) ps, SRAM clock pins from ([\d.]+) to ([\d.]+) ps", text)
        if summary and ranges:
            earliest, latest, _, skew = (float(value) for value in summary.groups())
            register_low, register_high, sram_low, sram_high = (float(value) for value in ranges.groups())
            clock_logs[corner] = (latest, skew, sram_high > register_high, sram_high > register_high or sram_low < register_low)
    for corner in ("SS", "TT", "FF"):
        figures = clock_logs.get(corner)
        measured = figures and f"{number(figures[0])} ps" + (", estimate" if figures[2] else "")
        report.target("Clock insertion delay", "at most 350 ps", measured, "both", corner, "clock tree check", figures and figures[0] <= 350)
    for corner in ("SS", "TT", "FF"):
        figures = clock_logs.get(corner)
        measured = figures and f"{number(figures[1])} ps" + (", estimate" if figures[3] else "")
        report.target("Clock skew", "at most 80 ps", measured, "both", corner, "clock tree check", figures and figures[1] <= 80)

    # Judge the clock entry from the pins
    measured = None
    met = False
    if first:
        edge, x, y, rank = first["clock_pin"]
        measured = f"{edge} edge at {number(y, 2)} um from the bottom, pin {rank} from the bottom"
        met = edge == "left" and 1 <= rank <= 2
    report.target("Clock root", "lower-left corner, lowest pins of the left edge", measured, "-", "-", "database", met)

    # Judge the scan chains from the scan shift check
    text, problem = own_log(work, "scan_shift.log", r"^scan_shift: (?:reading|no final netlist yet, writing one from) (\S+)", odb)
    if problem:
        say(f"scan chains: {problem}")
    lengths = text and re.search(r"chain lengths from (\d+) to (\d+), (\d+) flops in all", text)
    chains = len(set(re.findall(r"^scan_shift: scan_out\[\s*(\d+)\]: pattern out after", text, flags=re.M))) if text else 0
    measured = None
    met = False
    if lengths:
        shortest, longest, flops = (int(value) for value in lengths.groups())
        verdict = "CHECK scan_shift PASS" in text
        measured = f"{chains} chains of {shortest} to {longest} flops" + ("" if verdict else ", the check fails")
        met = verdict and chains == 16 and longest - shortest <= 1
    report.target("Scan chains", "16, balanced within one flop", measured, "shift", "-", "scan shift check", met)

    # Judge the outline
    goals = {entry["figure"]: entry for entry in limits.get("goal", [])}
    measured = None
    met = False
    if first:
        width, height = first["die"]
        measured = f"{number(width, 2)} x {number(height, 2)} um, height {height / width:.3f} of width"
        met = abs(height / width - 1.5) < 0.01
    report.target("Outline", "rectangle, 3:2, taller than wide", measured, "-", "-", "database", met)
    area_goal = goals.get("die_area_um2")
    measured = first and f"{number(first['die'][0] * first['die'][1])} um2"
    required = f"{number(area_goal['min'], 0)} to {number(area_goal['max'], 0)} um2" if area_goal else "missing"
    report.target("Die area, fixed at RTL freeze", required, measured, "-", "-", "database",
                  first and area_goal and area_goal["min"] <= first["die"][0] * first["die"][1] <= area_goal["max"])
    text, problem = own_log(work, "utilization.log", r"^utilization: reading (\S+)", odb)
    if problem:
        say(f"utilization: {problem}")
    start = text and re.search(r"starting utilization ([\d.]+)%", text)
    report.target("Starting utilization", "52%, within 1 point", start and f"{start.group(1)}%", "-", "-", "utilization check",
                  start and abs(float(start.group(1)) - 52) <= 1)

    # Judge the pin edges
    for side, labels in EDGES:
        measured = None
        met = False
        if first:
            counts = [first["edges"].get(label, (0, {})) for label in labels]
            placed = sum(sides.get(side, 0) for _, sides in counts)
            total = sum(count for count, _ in counts)
            measured = f"{placed} of {total} pins"
            met = all(count > 0 for count, _ in counts) and placed == total
        names = [label.lower() for label in labels]
        required = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
        report.target(f"Pins on the {side} edge", required, measured, "-", "-", "database", met)

    # Judge the layers
    layer = item("routing", "top_layer")
    upper = [figure("wire_length_M8_um"), figure("wire_length_M9_um")]
    measured = None
    if layer and None not in upper:
        measured = f"{layer.get('text', '')}, {number(sum(upper), 0)} um of signal wire on M8 and M9"
    report.target("Layers", f"signals on M1 to {limits.get('routing', {}).get('top_layer', 'M7')}, M8 and M9 for power", measured,
                  "-", "-", "sign-off routing", layer and layer.get("status") == "pass" and None not in upper and sum(upper) == 0)

    # Judge the Vt mix from its check
    text, problem = own_log(work, "vt_mix.log", r"^vt_mix: reading (\S+)", odb)
    if problem:
        say(f"Vt mix: {problem}")
    share = text and re.search(r"SLVT is ([\d.]+)% of (\d+) cells", text)
    report.target("SLVT share of cells", "at most 32%", share and f"{share.group(1)}% of {int(share.group(2)):,}", "-", "-",
                  "Vt mix check", share and float(share.group(1)) <= 32)

    # Judge static IR drop per rail
    limit = limits.get("limits", {}).get("ir_drop_pct")
    load = limits.get("power", {}).get("macro_mw", {})
    assumed = " and ".join(f"{power:g} mW per {name.split('_')[-1]}" for name, power in load.items())
    for rail in ("VDD", "VSS"):
        entry = item("ir", f"drop/{rail}")
        value = entry and re.match(r"([\d.]+) %", entry.get("text", ""))
        report.target(f"Static IR drop, {rail}", f"at most {limit}% with {assumed} SRAM", value and f"{float(value.group(1)):.2f}%, estimate",
                      "func", "TT", "sign-off power grid", value and limit is not None and float(value.group(1)) <= limit)

    # Judge the power grid
    grid = signoff.get("checks", {}).get("grid", {}) if signoff else {}
    grid_items = grid.get("items", [])
    bad = [entry["name"] for entry in grid_items if entry.get("status") != "pass"]
    report.target("Power grid", "every supply pin connected and fed",
                  grid_items and f"{len(grid_items) - len(bad)} of {len(grid_items)} items pass" + (f", not {', '.join(bad)}" if bad else ""),
                  "-", "-", "sign-off grid", grid.get("status") == "pass")

    # Judge slew and capacitance
    for check in ("slew", "capacitance"):
        for corner in ("SS", "TT", "FF"):
            entry = item("electrical", f"{check}/func/{corner}")
            measured = None
            if entry:
                over = re.match(r"(\d+) pins over", entry.get("text", ""))
                worst = re.search(r"worst \S+ ([\d.]+) (ns|fF)", entry.get("text", ""))
                if over and worst:
                    scale = 1000 if worst.group(2) == "ns" else 1
                    unit = "ps" if worst.group(2) == "ns" else "fF"
                    measured = f"{over.group(1)}, worst {number(float(worst.group(1)) * scale)} {unit}"
            report.target(f"Pins over the Liberty {check} limit", "none", measured, "both", corner,
                          "sign-off electrical", entry and entry.get("status") == "pass")

    # Judge the layout checks
    drc = signoff.get("checks", {}).get("drc", {}) if signoff else {}
    count = figure("drc_violations")
    stock = figure("drc_stock_markers")
    measured = None
    if count is not None and stock is not None:
        measured = f"{count:,} violations beside {stock:,} markers that stock blocks have, SRAMs as abstracts"
    report.target("DRC", "no error class beyond a stock block's", measured, "-", "-", "sign-off drc", drc.get("status") == "pass")
    lvs = signoff.get("checks", {}).get("lvs", {}) if signoff else {}
    lvs_items = lvs.get("items", [])
    measured = None
    if lvs_items:
        bad = [entry["name"] for entry in lvs_items if entry.get("status") != "pass"]
        measured = (f"{len(lvs_items) - len(bad)} of {len(lvs_items)} items pass" + (f", not {', '.join(bad)}" if bad else "")
                    + ", metal traced to the cells' pins, SRAMs as abstracts")
    report.target("LVS", "clean", measured, "-", "-", "sign-off lvs", lvs.get("status") == "pass")

    # Judge the function and throughput from the testbench
    cycles_goal = goals.get("bench_cycles_per_block", {}).get("max")
    value = figure("bench_cycles_per_block")
    report.target("Cycles per 16x16 block with chroma", f"at most {cycles_goal}", value is not None and f"{value:g}",
                  "func", "-", "testbench, workload", value is not None and cycles_goal is not None and value <= cycles_goal)
    bench = [entry for entry in items("bench") if entry.get("name", "").startswith("run/")]
    failed = [entry["name"] for entry in bench if entry.get("status") != "pass"]
    report.target("Search round turnaround", "at most 9 cycles",
                  bench and f"asserted in every run, {len(bench) - len(failed)} of {len(bench)} runs pass", "func", "-",
                  "testbench, all runs", bench and not failed)
    stalls = item("bench", "run/test=stalls")
    report.target("Output identical under random output stalls", "same as the unstalled run",
                  stalls and ("passes" if stalls.get("status") == "pass" else "fails"), "func", "-", "testbench, stalls",
                  stalls and stalls.get("status") == "pass")

    # Judge the stall latency by the setup slack of its nets
    measured = None
    met = False
    if "SS" in timed:
        stall = [group for group in corners["SS"]["groups"] if group["family"].startswith("Stall") and group["found"]]
        if stall:
            worst = min(group["setup"] for group in stall)
            measured = f"setup {slack_text(worst)} ps through the stall registers and gates"
            met = 0 <= worst < 1e29
    report.target("Stall one cycle after its sources", "at least 0", measured, "func", "SS", "closure timing", met)

    # Judge the cell count
    cells = limits.get("cells")
    value = figure("synth_cells")
    report.target("Synthesized cells", f"at most {cells:,}" if cells else "missing", value is not None and f"{value:,}",
                  "-", "-", "sign-off size", value is not None and cells is not None and value <= cells)

    # Gather the figures without a target
    power = figure("power_mw")
    macro = figure("macro_power_mw")
    report.other("Power, workload at TT", power is not None and macro is not None
                 and f"{number(power, 2)} mW, {number(macro, 2)} mW of it in the SRAMs, estimate", "sign-off power")
    for key, name in [("bench_dependent_cycles_per_block", "Cycles per block, dependent neighbors"),
                      ("bench_deadline_cycles_per_block", "Cycles per block, neighbors at the deadline")]:
        value = figure(key)
        report.other(name, value is not None and f"{value:g}", "testbench")
    value = figure("placed_cells")
    report.other("Placed standard cells", value is not None and f"{value:,}", "sign-off placement")
    value = figure("utilisation_pct")
    report.other("Final utilization", value is not None and f"{value:.2f}%", "sign-off placement")
    report.other("Hold buffers", first and f"{first['hold_buffers']:,}", "database")

    # Compare the sessions with sign-off
    # The same database and parasitics must give sign-off's own worst slack, or the figures of the nets are suspect.
    for corner in CORNERS:
        name = f"Worst setup and hold slack at {corner}, whole design"
        if corner not in timed:
            report.other(name, None, "closure timing")
            continue
        setup, hold = corners[corner]["design"]
        value = f"{number(setup)} and {number(hold)} ps"
        reference = [figure(f"{check}_slack_func_{corner}_ns") for check in ("setup", "hold")]
        if matched and None not in reference:
            value += f", sign-off {number(reference[0] * 1000)} and {number(reference[1] * 1000)} ps"
            if abs(setup - reference[0] * 1000) > 1 or abs(hold - reference[1] * 1000) > 1:
                miss(f"the {corner} session differs from sign-off by more than 1 ps")
        report.other(name, value, "closure timing")
    for corner in ("TT",):
        setup = figure(f"setup_slack_func_{corner}_ns")
        hold = figure(f"hold_slack_func_{corner}_ns")
        report.other(f"Setup and hold slack at {corner}", setup is not None and hold is not None
                     and f"{number(setup * 1000)} and {number(hold * 1000)} ps", "sign-off timing")

    # Judge the watched nets
    watched = []
    paths = []
    if timed:
        keys = [(group["family"], group["copy"]) for group in corners[timed[0]]["groups"]]
        for corner in timed:
            if [(group["family"], group["copy"]) for group in corners[corner]["groups"]] != keys:
                miss("the corners list different groups")
        by_corner = {corner: {(group["family"], group["copy"]): group for group in corners[corner]["groups"]} for corner in timed}
        absent = {}
        for key in keys:
            family, copy = key
            base = by_corner[timed[0]][key]
            label = family if copy == "-" else f"{family}, {copy}"
            registers = (f"{base['found']} gate{'' if base['found'] == 1 else 's'}" if base["expected"] == "-"
                         else f"{base['found']} of {base['expected']}")
            merged = base["found"] == 0 and family in MERGED and whole(by_corner[timed[0]], MERGED[family])
            if merged:
                registers = f"0 of {base['expected']}, merged"
            elif base["found"] == 0:
                absent.setdefault(family, []).append(copy)
            elif base["expected"] != "-" and base["found"] < int(base["expected"]):
                miss(f"{label} has {base['found']} of {base['expected']} registers")
            empty = "merged" if merged else "missing"
            row = [family, copy, registers]
            row += [str(base["fanout"]), str(base["buffers"])] if base["found"] else [empty, empty]
            for corner in CORNERS:
                group = by_corner.get(corner, {}).get(key)
                if not group or not group["found"]:
                    row += [empty] * 3
                    continue
                for kind in ("setup", "hold"):
                    value = group[kind]
                    estimate = group[f"{kind}_path"][2] == "1"
                    row.append(slack_text(value) + ("\\*" if estimate else ""))
                    if abs(value) >= 1e29:
                        miss(f"{label} has no timed {kind} path at {corner}")
                    elif value < 0:
                        miss(f"{label} misses {kind} by {number(-value)} ps at {corner}")
                row.append(number(group["slew"]))
                if group["over"]:
                    miss(f"{label} has {group['over']} pins over the slew limit at {corner}, worst {number(group['slew'])} ps")
            watched.append(row)

        # Name the groups without registers first, as one miss per RTL name
        for family, copies in reversed(list(absent.items())):
            if copies == ["-"]:
                text = f"no net for {family}"
            else:
                noun = copies[0].split()[0]
                numbers = [copy.split()[1] for copy in copies]
                listed = numbers[0] if len(numbers) == 1 else ", ".join(numbers[:-1]) + " and " + numbers[-1]
                text = f"no net for {family}, {noun}{'s' if len(numbers) > 1 else ''} {listed}"
            misses.insert(0, text)
            say(f"miss: {text}")

        # Pick the worst path of each family at each check
        families = list(dict.fromkeys(group["family"] for group in corners[timed[0]]["groups"]))
        for family in families:
            for kind, corner in (("setup", "SS"), ("hold", "FF")):
                if corner not in timed:
                    continue
                candidates = [group for group in corners[corner]["groups"] if group["family"] == family and group["found"]
                              and abs(group[kind]) < 1e29]
                if not candidates:
                    continue
                worst = min(candidates, key=lambda group: group[kind])
                start, end, estimate = worst[f"{kind}_path"]
                copy = "" if worst["copy"] == "-" else f", {worst['copy']}"
                paths.append([family + copy, f"{kind}, {corner}", slack_text(worst[kind]) + ("\\*" if estimate == "1" else ""),
                              f"``{start}``", f"``{end}``"])
    else:
        miss("no corner was timed, so every watched net is missing")

    # Write the report
    os.makedirs(os.path.dirname(os.path.abspath(report_file)), exist_ok=True)
    database = shown(odb)
    variant = os.path.basename(os.path.dirname(os.path.abspath(odb)))
    parasitics = ", ".join(f"{corner} {corners[corner]['parasitics']}" for corner in timed) or "missing"
    status = "not met" if misses else "met"
    with open(report_file, "w") as out:
        out.write(f".. Generated by {COMMAND} (scripts/check_closure_report.py). Edits are overwritten.\n\n")
        out.write("=======================\nAloe-LIC closure report\n=======================\n\n")
        out.write("Aloe-LIC is built as one flat ASAP7 macro, ``aloe_lic``, with one clock, ``core_clk``, at 1.0 GHz. "
                  "This report sets each target of the specification and of the locked sign-off limits beside its measured "
                  "figure, and gives the closure of the stall and broadcast nets. Every figure comes from the database below, "
                  "from the sign-off run on it, or from the project's own checks on it. You regenerate it with "
                  f"``{COMMAND}`` after each sign-off run.\n\n")
        summary = [
            ["Database", f"``{database}``"],
            ["Flow variant", variant],
            ["Parasitics", parasitics],
            ["Clocks", ", ".join(f"{corner} {corners[corner]['clocks']}" for corner in timed) or "missing"],
            ["Sign-off report", f"``{shown(signoff_file)}``, " + (f"SIGNOFF {signoff.get('verdict')}" if signoff else "missing")
             + (", made from this database" if matched else ", made from another database")],
            ["Own-check logs", f"``{shown(work)}``"],
            ["Result", f"{status}, {len(misses)} misses" if misses else "every target met"],
        ]
        out.write(table(["Item", "Value"], summary) + "\n")

        out.write("Targets\n=======\n\n")
        out.write("A figure marked as an estimate rests on the SRAM views, which are typical only and are "
                  "derated by 10%. For timing this means that the worst path starts or ends at an SRAM pin, and for power "
                  "and IR drop that the SRAM power is taken from the typical view and the assumed load. The outline, pins "
                  "and port paths are measured on the database, and the port budgets give setup at SS and the lower hold "
                  "slack of SS and FF.\n\n")
        out.write(table(["Target", "Required", "Measured", "Mode", "Corner", "Run", "Status"], report.targets) + "\n")

        out.write("Watched nets\n============\n\n")
        out.write(f"Each corner is timed in its own session with the functional constraints, at SS ({CORNERS['SS']}) and FF "
                  f"({CORNERS['FF']}). A row gives one copy of a register that the RTL replicates, and the registers column "
                  "compares the registers found with those that the RTL has. A copy with fewer registers was merged by "
                  "synthesis or is missing from the RTL that was built. Fanout is the largest number of logic loads behind "
                  "one register, counted through repair buffers and inverters, and buffers counts those repair cells. Setup "
                  "and hold give the worst slack of any path through the copy's registers, and slew is the worst "
                  "transition on its nets, in ps. Synthesis merges the stall OR into the gates that use the stall, so the "
                  "OR gates of a group are the cells fed by both of its stall copies, and their paths can start elsewhere. "
                  "Stall and core reset copy k serve group k of the units, as listed under Stall in the Aloe-LIC specification. "
                  "The fetch phase register has no keep, so synthesis can merge it into an equal bank copy, and its row "
                  "then reads merged. "
                  "An asterisk marks a slack whose worst path starts or ends at an SRAM, which is an estimate.\n\n")
        if watched:
            out.write(table(["Group", "Copy", "Registers", "Fanout", "Buffers", "SS setup", "SS hold", "SS slew",
                             "FF setup", "FF hold", "FF slew"], watched) + "\n")
            out.write("The worst path of each group is listed below, for setup at SS and hold at FF.\n\n")
            out.write(table(["Group", "Check", "Slack", "Startpoint", "Endpoint"], paths) + "\n")
        else:
            out.write("No corner was timed, so every figure of the watched nets is missing.\n\n")

        out.write("Other figures\n=============\n\n")
        out.write(table(["Figure", "Value", "Run"], report.others) + "\n")

        out.write("Misses\n======\n\n")
        if misses:
            out.write("The design is not ready for hand-off until every item below is closed.\n\n")
            for text in misses:
                out.write(f"- {text[0].upper()}{text[1:]}.\n")
        else:
            out.write("Every target is met and every figure was measured.\n")
    say(f"wrote {report_file} in {time.time() - started:.0f} s")

    if misses:
        listed = "; ".join(misses[:3]) + ("; and more in the report" if len(misses) > 3 else "")
        print(f"CHECK closure_report FAIL: {len(misses)} misses, {listed}", flush=True)
        sys.exit(1)
    print("CHECK closure_report PASS", flush=True)


if __name__ == "__main__":
    main()
