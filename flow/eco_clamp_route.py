# Aloe-LIC ECO route: crop the block, then copy the routed nets back

import os
import re
import sys
import time

import odb

start = time.time()


def say(text):
    print(f"ECO route: {text}, {time.time() - start:.0f} s", flush=True)


def fail(text, status=1):
    print(f"ECO route FAIL: {text}", flush=True)
    sys.exit(status)


def path_shapes(wire):
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                yield via, path_shape.point.getX(), path_shape.point.getY(), shape
            else:
                yield shape.getTechLayer(), None, None, shape


def shape_key(item):
    owner, x, y, shape = item
    return (owner.getName(), x, y, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def read_names(nets_file):
    return sorted(set(open(nets_file).read().split()))


# The detailed router takes up every routed net in its first pass, which costs as much as a full route.
# It runs on a cropped copy of the block instead: the cells in a window around each changed net stay, every
# other net becomes a special net whose shapes in the windows are fixed wiring, and the new wires are then
# copied into the full block. The copy is routed from DEF in a session of its own, since the router crashes
# when it writes back into a database that was cropped in the same session.
def crop(placed, nets_file, cropped):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(placed)
    block = design.getBlock()
    names = read_names(nets_file)
    for name in names:
        if block.findNet(name) is None:
            fail(f"no net {name}")
    say(f"{len(names)} nets to route")

    # Give the router every net whose wiring on M1 to M2 crosses a new or changed cell
    # Over a new cell's pins such wiring was not seen as a blockage: the router put the cell's access vias onto
    # it without reporting a short. Routed again, those nets keep clear of the new pins.
    cells_file = os.path.join(os.path.dirname(nets_file), "6_eco_cells.txt")
    cell_boxes = []
    for name in read_names(cells_file):
        inst = block.findInst(name)
        if inst is None:
            fail(f"no cell {name}")
        box = inst.getBBox()
        cell_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    crossing = set()
    for net in block.getNets():
        if net.getName() in names or net.isSpecial() or net.getWire() is None:
            continue
        for owner, x, y, shape in path_shapes(net.getWire()):
            layer = owner if x is None else None
            if x is None and layer.getName() not in ("M1", "M2"):
                continue
            if x is not None and not owner.getName().startswith(("VIA12", "VIA23")):
                continue
            if any(shape.xMin() < x2 and x1 < shape.xMax() and shape.yMin() < y2 and y1 < shape.yMax()
                   for x1, y1, x2, y2 in cell_boxes):
                crossing.add(net.getName())
                break
    if crossing:
        with open(nets_file, "a") as nets:
            nets.write("\n" + "\n".join(sorted(crossing)) + "\n")
        names = read_names(nets_file)
    say(f"{len(crossing)} nets crossing the {len(cell_boxes)} new or changed cells on M1 and M2 are routed again too")

    # Set a window around each changed net's pins
    margin = round(float(os.environ.get("ECO_WINDOW_MARGIN", "5")) * block.getDbUnitsPerMicron())
    size = 10000
    windows = {}

    def add_window(x1, y1, x2, y2):
        x1, y1, x2, y2 = x1 - margin, y1 - margin, x2 + margin, y2 + margin
        for gx in range(x1 // size, x2 // size + 1):
            for gy in range(y1 // size, y2 // size + 1):
                windows.setdefault((gx, gy), []).append((x1, y1, x2, y2))

    def in_window(x1, y1, x2, y2):
        for gx in range(x1 // size, x2 // size + 1):
            for gy in range(y1 // size, y2 // size + 1):
                for a1, b1, a2, b2 in windows.get((gx, gy), ()):
                    if x1 <= a2 and a1 <= x2 and y1 <= b2 and b1 <= y2:
                        return True
        return False

    for name in names:
        net = block.findNet(name)
        boxes = [iterm.getInst().getBBox() for iterm in net.getITerms()]
        boxes += [bterm.getBBox() for bterm in net.getBTerms()]
        add_window(min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                   max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))
    say(f"windows in {len(windows)} bins of 10 um")

    # Keep only the cells in the windows, without the placement blockages, which the DEF reader refuses
    for blockage in list(block.getBlockages()):
        odb.dbBlockage.destroy(blockage)
    kept = 0
    for inst in list(block.getInsts()):
        box = inst.getBBox()
        if in_window(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            kept += 1
        else:
            odb.dbInst.destroy(inst)
    say(f"{kept} cells kept")

    # Hold every other net's shapes in the windows as routing blockages, and take the net out
    # Held as special nets, their shapes did not stop the router: it put vias of the changed nets onto them
    # without reporting a short. A blockage is a fixed shape that the router keeps its spacing from. The held
    # nets' pins on the kept cells are then unconnected, and the router treats them as obstacles too.
    changed = set(names)
    for name in names:
        if block.findNet(name).getWire() is not None:
            odb.dbWire.destroy(block.findNet(name).getWire())
    held = 0
    shapes = 0
    for net in list(block.getNets()):
        if net.getName() in changed or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is not None:
            for owner, x, y, shape in path_shapes(wire):
                if not in_window(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    continue
                if x is None:
                    odb.dbObstruction_create(block, owner, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                    shapes += 1
                else:
                    for box in owner.getBoxes():
                        layer = box.getTechLayer()
                        if layer is None:
                            continue
                        odb.dbObstruction_create(block, layer, x + box.xMin(), y + box.yMin(), x + box.xMax(),
                                                 y + box.yMax())
                        shapes += 1
        odb.dbNet.destroy(net)
        held += 1
    say(f"{held} nets taken out, their wiring in the windows held as {shapes} blockages")
    design.evalTclString(f"write_def {cropped}")
    say(f"wrote {cropped}")


# Copy a routed wire into the full block
# The copy was read from the full block's DEF with the same LEFs, so layers, technology vias and the block's
# own vias keep their numbers in both, and the wire's codes can be appended as they are. Every copied wire is
# compared with its source shape by shape.
def copy_wire(source, net):
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    odb.dbWire.create(net).append(source)


def splice(placed, nets_file, routed_copy, drc_report, routed):
    names = read_names(nets_file)

    # Give the nets whose held wiring lies at a violation back to the router, with their wires taken up
    # The held wiring is a blockage in the copy, so the report names no held net: the nets are found in the
    # full block, as every net outside the list with a wire shape within 0.5 um of a violation's box.
    boxes = []
    if os.path.exists(drc_report):
        for line in open(drc_report):
            match = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if match:
                boxes.append([float(value) for value in match.groups()])
    say(f"{len(boxes)} violations left by the router")
    full = odb.dbDatabase.create()
    odb.read_db(full, placed)
    block = full.getChip().getBlock()
    if boxes:
        unit = block.getDbUnitsPerMicron()
        reach = round(0.5 * unit)
        near = [(round(x1 * unit) - reach, round(y1 * unit) - reach, round(x2 * unit) + reach, round(y2 * unit) + reach)
                for x1, y1, x2, y2 in boxes]
        given = set()
        changed = set(names)
        for net in block.getNets():
            if net.getName() in changed or net.isSpecial() or net.getWire() is None:
                continue
            for owner, x, y, shape in path_shapes(net.getWire()):
                if any(shape.xMin() <= a2 and a1 <= shape.xMax() and shape.yMin() <= b2 and b1 <= shape.yMax()
                       for a1, b1, a2, b2 in near):
                    given.add(net.getName())
                    break
        if given:
            with open(nets_file, "a") as nets:
                nets.write("\n" + "\n".join(sorted(given)) + "\n")
            fail(f"held nets {', '.join(sorted(given))} lie at the violations, route them again", 3)
        fail(f"{len(boxes)} violations between the routed nets, with no held net beside them")

    copy = odb.dbDatabase.create()
    odb.read_db(copy, routed_copy)
    copy_block = copy.getChip().getBlock()
    if len(copy_block.getVias()) != len(block.getVias()):
        fail(f"the router added {len(copy_block.getVias()) - len(block.getVias())} vias of its own to the copy")
    unrouted = [name for name in names if copy_block.findNet(name) is None or copy_block.findNet(name).getWire() is None]
    if unrouted:
        fail(f"no wiring on {', '.join(unrouted)}")
    mismatched = []
    for name in names:
        net = block.findNet(name)
        copy_wire(copy_block.findNet(name).getWire(), net)
        if sorted(map(shape_key, path_shapes(copy_block.findNet(name).getWire()))) != \
                sorted(map(shape_key, path_shapes(net.getWire()))):
            mismatched.append(name)
    if mismatched:
        fail(f"copied wiring differs on {', '.join(mismatched)}")
    odb.write_db(full, routed)
    say(f"{len(names)} nets copied into the full block, wrote {routed}")


if sys.argv[1] == "crop":
    crop(*sys.argv[2:5])
elif sys.argv[1] == "splice":
    splice(*sys.argv[2:7])
else:
    fail(f"unknown step {sys.argv[1]}")
