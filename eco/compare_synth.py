#!/usr/bin/env python3
"""Synthesis comparison of release and ECO netlists"""

import collections
import os
import re
import sys

INSTANCE = re.compile(r"^  ([A-Za-z][A-Za-z0-9_]*) +(\\\S+|[A-Za-z_][A-Za-z0-9_$]*) +\($")
KEYWORDS = {"wire", "input", "output", "inout", "assign", "reg", "module", "endmodule"}


def say(message):
    print(f"compare: {message}", flush=True)


def fail(message):
    print(f"compare: FAIL: {message}", flush=True)
    sys.exit(1)


def kind(cell):
    if cell.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")):
        return "register"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith("fake"):
        return "macro"
    return "logic"


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line.rstrip("\n"))
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        fail(f"no cell instance read from {path}")
    return cells


def chip_area(netlist):
    report = os.path.join(os.path.dirname(netlist).replace("/results/", "/reports/"), "synth_stat.txt")
    if not os.path.isfile(report):
        return None
    with open(report) as handle:
        for line in handle:
            match = re.search(r"Chip area for (?:top )?module.*: ([0-9.]+)", line)
            if match:
                return float(match.group(1))
    return None


def named(cells, what):
    return {name for name, cell in cells.items() if kind(cell) == what and not re.fullmatch(r"_\d+_", name)}


def anonymous(cells, what):
    return sum(1 for name, cell in cells.items() if kind(cell) == what and re.fullmatch(r"_\d+_", name))


def main():
    if len(sys.argv) != 3:
        print("usage: compare_synth.py RELEASE_NETLIST ECO_NETLIST")
        return 2
    release_path, eco_path = sys.argv[1:]
    release = read_netlist(release_path)
    eco = read_netlist(eco_path)
    say(f"release {release_path}")
    say(f"ECO     {eco_path}")

    # Count cells by kind
    print(f"{'':12s} {'release':>9s} {'ECO':>9s} {'change':>8s}")
    for what in ("register", "clock gate", "macro", "logic"):
        before = sum(1 for cell in release.values() if kind(cell) == what)
        after = sum(1 for cell in eco.values() if kind(cell) == what)
        print(f"{what:12s} {before:9d} {after:9d} {after - before:+8d}")
    print(f"{'all cells':12s} {len(release):9d} {len(eco):9d} {len(eco) - len(release):+8d}")
    area_before = chip_area(release_path)
    area_after = chip_area(eco_path)
    if area_before is not None and area_after is not None:
        print(f"{'area um2':12s} {area_before:9.1f} {area_after:9.1f} {area_after - area_before:+8.1f}")

    # List the cell types whose count changed most
    before_types = collections.Counter(release.values())
    after_types = collections.Counter(eco.values())
    changes = sorted(((after_types[cell] - before_types[cell], cell) for cell in set(before_types) | set(after_types)),
                     key=lambda item: (-abs(item[0]), item[1]))
    changes = [item for item in changes if item[0] != 0]
    say(f"{len(changes)} cell types changed count; the largest changes:")
    for change, cell in changes[:12]:
        print(f"  {cell:28s} {before_types[cell]:6d} -> {after_types[cell]:6d} ({change:+d})")

    # Compare registers, clock gates and macros by name
    problems = 0
    for what in ("register", "clock gate", "macro"):
        before = named(release, what)
        after = named(eco, what)
        missing = sorted(before - after)
        added = sorted(after - before)
        say(f"{what}s by name: {len(before)} in release, {len(after)} in ECO, "
            f"{len(missing)} missing, {len(added)} added")
        for name in missing[:20]:
            print(f"  missing {name}")
        for name in added[:20]:
            print(f"  added   {name}")
        if missing or added:
            problems += 1
        changed = sorted(name for name in before & after if release[name] != eco[name])
        if changed:
            say(f"{len(changed)} {what}s changed cell type, for example {changed[0]}: "
                f"{release[changed[0]]} -> {eco[changed[0]]}")
        before_anonymous = anonymous(release, what)
        after_anonymous = anonymous(eco, what)
        if before_anonymous or after_anonymous:
            say(f"{what}s without a name: {before_anonymous} in release, {after_anonymous} in ECO")
            if before_anonymous != after_anonymous:
                problems += 1

    if problems:
        print("COMPARE FAIL: the ECO synthesis does not keep the release registers, clock gates and macros")
        return 1
    print("COMPARE PASS: every register, clock gate and macro of the release synthesis is kept, and none is added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
