#!/usr/bin/env python3
"""Flow stage runner keyed to input content"""

import argparse
import glob
import hashlib
import os
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# Stages in order: own input files, config.mk sections, ORFS targets, result prefixes
STAGES = [
    ("synth", ["rtl/*.sv", "constraints/*.sdc"], ["Synthesis"], ["synth"], ["1_"]),
    ("floorplan", ["flow/outline.tcl", "flow/scan_swap.tcl", "flow/pins.tcl", "flow/macros.tcl", "flow/pdn.tcl"],
     ["Floorplan"], ["do-floorplan"], ["2_"]),
    ("place", ["flow/scan_stitch.tcl", "flow/connect.tcl", "flow/place_repair.tcl"], ["Placement"],
     ["do-place"], ["3_"]),
    ("cts", ["flow/cts_pre.tcl", "flow/cts_post.tcl"], ["Clock tree"], ["do-cts"], ["4_"]),
    ("route", ["flow/route_pre.tcl"], ["Routing"], ["do-route"], ["5_", "route.guide", "updated_clks.sdc"]),
    ("final", ["flow/final_pre.tcl"], ["Final report"], ["do-finish", "do-gds"], ["6_"]),
]
COMMON_SECTIONS = ["", "Libraries and corners", "Constraints"]
SECTIONS = COMMON_SECTIONS[1:] + [name for stage in STAGES for name in stage[2]]


def log(message):
    print(f"stage: {message}", flush=True)


def fail(message):
    print(f"stage: FAIL: {message}", flush=True)
    sys.exit(1)


def config_sections():
    path = os.path.join(PROJECT, "flow/config.mk")
    sections = {"": []}
    current = ""
    with open(path) as handle:
        for line in handle:
            header = line.rstrip("\n")
            if header.startswith("# ") and header[2:] in SECTIONS:
                current = header[2:]
                sections[current] = []
            sections[current].append(line)
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        fail(f"flow/config.mk has no section {', '.join(missing)}")
    return {name: "".join(lines) for name, lines in sections.items()}


def file_digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def tool_versions():
    versions = []
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{command[0]} does not run")
        versions.append(result.stdout.strip())
    return versions


def stage_inputs(index, sections, orfs, stamps):
    name, patterns, own_sections, _, _ = STAGES[index]
    items = []
    if index == 0:
        items += [("tool", version) for version in tool_versions()]
        items += [("orfs", " ".join(orfs))]
        items += [(f"config {section or 'header'}", sections[section]) for section in COMMON_SECTIONS]
    else:
        previous = read_stamp(stamps, STAGES[index - 1][0])
        if previous is None:
            fail(f"stage {STAGES[index - 1][0]} has no stamp, so {name} can't start")
        items.append(("previous", previous))
    items += [(f"config {section}", sections[section]) for section in own_sections]
    for pattern in patterns:
        paths = sorted(glob.glob(os.path.join(PROJECT, pattern)))
        if not paths:
            fail(f"no file matches {pattern}")
        items += [(os.path.relpath(path, PROJECT), file_digest(path)) for path in paths]
    return items


def digest(items):
    hasher = hashlib.sha256()
    for key, value in items:
        hasher.update(f"{key}\0{value}\0".encode())
    return hasher.hexdigest()


def read_stamp(stamps, name):
    path = os.path.join(stamps, f"{name}.stamp")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return handle.readline().strip()


def write_stamp(stamps, name, value, items):
    os.makedirs(stamps, exist_ok=True)
    with open(os.path.join(stamps, f"{name}.stamp"), "w") as handle:
        handle.write(value + "\n")
        for key, item in items:
            shown = item if len(item) <= 64 and "\n" not in item else hashlib.sha256(item.encode()).hexdigest()
            handle.write(f"{key}  {shown}\n")


def set_aside_from(index, folders, stamps):
    """Move the results of this stage and every later one into a sibling folder ending in _previous"""
    moved = 0
    for name, _, _, _, prefixes in STAGES[index:]:
        stamp = os.path.join(stamps, f"{name}.stamp")
        if os.path.exists(stamp):
            os.remove(stamp)
        for folder in folders:
            if not os.path.isdir(folder):
                continue
            aside = folder.rstrip("/") + "_previous"
            for entry in os.listdir(folder):
                if any(entry.startswith(prefix) for prefix in prefixes):
                    path = os.path.join(folder, entry)
                    if os.path.isfile(path) or os.path.islink(path):
                        os.makedirs(aside, exist_ok=True)
                        os.replace(path, os.path.join(aside, entry))
                        moved += 1
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=[stage[0] for stage in STAGES])
    parser.add_argument("--work", required=True, help="ORFS WORK_HOME")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--adopt", action="store_true",
                        help="stamp results that were built from the present inputs by ORFS directly")
    parser.add_argument("orfs", nargs=argparse.REMAINDER, help="ORFS make command, after --")
    args = parser.parse_args()
    orfs = [word for word in args.orfs if word != "--"]
    if not orfs:
        fail("no ORFS command given")

    index = [stage[0] for stage in STAGES].index(args.stage)
    name, _, _, targets, prefixes = STAGES[index]
    tail = os.path.join("asap7", "aloe_lic", args.variant)
    results = os.path.join(args.work, "results", tail)
    folders = [results] + [os.path.join(args.work, kind, tail) for kind in ("logs", "reports")]
    stamps = os.path.join(args.work, "stamps", args.variant)

    items = stage_inputs(index, config_sections(), orfs, stamps)
    value = digest(items)
    built = os.path.isdir(results) and any(
        entry.startswith(prefixes[0]) for entry in os.listdir(results))

    if args.adopt:
        if not built:
            fail(f"{name} has no results to stamp")
        write_stamp(stamps, name, value, items)
        log(f"{name} results stamped as built from the present inputs")
        return

    if built and read_stamp(stamps, name) == value:
        log(f"{name} inputs unchanged, results kept")
        return

    log(f"{name} inputs changed or results missing, running {' '.join(targets)}")
    # Keep the old results beside the new ones, since a later stage may have taken hours
    moved = set_aside_from(index, folders, stamps)
    if moved:
        log(f"{moved} files of {name} and later stages moved to folders ending in _previous")
    for target in targets:
        result = subprocess.run(orfs + [f"FLOW_VARIANT={args.variant}", target])
        if result.returncode != 0:
            fail(f"{name} stopped in {target}")
    if name == "synth":
        link = os.path.join(results, "1_synth.v")
        if os.path.lexists(link):
            os.remove(link)
        os.symlink("1_2_yosys.v", link)
    write_stamp(stamps, name, value, items)
    log(f"{name} done")


if __name__ == "__main__":
    main()
