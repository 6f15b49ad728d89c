# Aloe-LIC ECO detailed route

import os
import sys
import time
from collections import defaultdict

import odb
from openroad import Design, Tech

odb_in, nets_file, odb_out = sys.argv[1:4]
threads = os.environ.get("ECO_THREADS", "8")
iterations = os.environ.get("ECO_ROUTE_ITERATIONS", "20")
start = time.time()


def say(text):
    print(f"ECO route: {text}, {time.time() - start:.0f} s", flush=True)


def fail(text):
    print(f"ECO route FAIL: {text}", flush=True)
    sys.exit(1)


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
                x = path_shape.point.getX()
                y = path_shape.point.getY()
                for box in via.getBoxes():
                    yield box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y
            else:
                yield shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


tech = Tech()
design = Design(tech)
design.readDb(odb_in)
block = design.getBlock()
routed = set(open(nets_file).read().split())
if not routed:
    design.writeDb(odb_out)
    say(f"no net to route, wrote {odb_out}")
    sys.exit(0)

# Hold every other net's wiring as obstructions and set the net aside
# The router in this OpenROAD takes up every routed net in its first pass. Each held net gives up its wiring,
# guides and cell pins (it keeps its port) until the new nets are routed, so the router leaves it alone, while its shapes (but those on
# M1, which land on the net's own pins) stay in the way of the new wires as obstructions.
# Only shapes near the new nets' guides matter, and each obstruction costs the router memory.
margin = 5000
regions = []
for name in routed:
    net = block.findNet(name)
    if net is None:
        continue
    boxes = [guide.getBox() for guide in net.getGuides()]
    boxes += [pin.getBBox() for pin in net.getITerms()]
    for box in boxes:
        regions.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
near = defaultdict(list)
tile = 10000
for region in regions:
    for gx in range(region[0] // tile, region[2] // tile + 1):
        for gy in range(region[1] // tile, region[3] // tile + 1):
            near[(gx, gy)].append(region)


def is_near(x1, y1, x2, y2):
    for gx in range(x1 // tile, x2 // tile + 1):
        for gy in range(y1 // tile, y2 // tile + 1):
            for a1, b1, a2, b2 in near.get((gx, gy), ()):
                if a1 < x2 and x1 < a2 and b1 < y2 and y1 < b2:
                    return True
    return False


obstructions = []
held = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if net.getName() in routed:
        if wire is not None:
            odb.dbWire.destroy(wire)
        continue
    if wire is None:
        continue
    for layer, x1, y1, x2, y2 in path_shapes(wire):
        if layer.getName() != "M1" and is_near(x1, y1, x2, y2):
            obstructions.append(odb.dbObstruction_create(block, layer, x1, y1, x2, y2))
    copy = odb.dbWire_create(block)
    copy.append(wire)
    odb.dbWire.destroy(wire)
    pins = list(net.getITerms())
    for pin in pins:
        pin.disconnect()
    net.clearGuides()
    held.append((net, copy, pins))
say(f"{len(held)} nets held as {len(obstructions)} obstructions, {len(routed)} nets to route")

# Route the changed nets
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"detailed_route -droute_end_iter {iterations} -verbose 1")

# Give the held nets their wiring back
for obstruction in obstructions:
    odb.dbObstruction_destroy(obstruction)
for net, copy, pins in held:
    for pin in pins:
        pin.connect(net)
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    copy.attach(net)
unrouted = sorted(name for name in routed if block.findNet(name) is None or block.findNet(name).getWire() is None)
say(f"{len(routed) - len(unrouted)} of {len(routed)} nets routed")
if unrouted:
    fail(f"no wiring on {', '.join(unrouted[:10])}")

# Look for new wires on top of other nets' wiring
grid = defaultdict(list)
size = 2000
new_shapes = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    name = net.getName()
    for layer, x1, y1, x2, y2 in path_shapes(wire):
        box = (layer.getName(), x1, y1, x2, y2)
        if name in routed:
            new_shapes.append((name, box))
            continue
        for gx in range(x1 // size, x2 // size + 1):
            for gy in range(y1 // size, y2 // size + 1):
                grid[(box[0], gx, gy)].append((name, box))
overlaps = set()
for name, (layer, x1, y1, x2, y2) in new_shapes:
    for gx in range(x1 // size, x2 // size + 1):
        for gy in range(y1 // size, y2 // size + 1):
            for other, (_, a1, b1, a2, b2) in grid.get((layer, gx, gy), ()):
                if a1 < x2 and x1 < a2 and b1 < y2 and y1 < b2:
                    overlaps.add((name, other, layer))
say(f"{len(new_shapes)} new shapes, {len(overlaps)} net pairs overlapping")
if overlaps:
    fail("new wiring overlaps " + ", ".join(f"{a} and {b} on {l}" for a, b, l in sorted(overlaps)[:10]))

design.writeDb(odb_out)
say(f"wrote {odb_out}")
