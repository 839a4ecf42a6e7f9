import argparse

import odb

from own_check import Report, open_block, overlaps, stop

parser = argparse.ArgumentParser()
parser.add_argument("--database", default="build/visor_eq")
parser.add_argument("--master", default="eq_lane")
parser.add_argument("--size", type=float, nargs=2, default=(45.0, 35.0))
args = parser.parse_args()

report = Report("keepout")
block = open_block(report.name, args.database)
micron = block.getDbUnitsPerMicron()

# the area as specified: on the south edge, one lane width from the west corner
lanes = [inst.getMaster() for inst in block.getInsts() if inst.getMaster().getName() == args.master]
if not lanes:
    stop(report.name, f"no {args.master} instance in the database")
die = block.getDieArea()
x1 = die.xMin() + lanes[0].getWidth()
y1 = die.yMin()
area = (x1, y1, x1 + round(args.size[0] * micron), y1 + round(args.size[1] * micron))
print("keep-out " + " ".join(f"{value / micron:.3f}" for value in area) + " um")


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def layer_of(box):
    if not box.isVia():
        return box.getTechLayer().getName()
    via = box.getTechVia() or box.getBlockVia()
    return via.getName()


def judge(label, found, total):
    owners = sorted({owner for owner, _ in found})
    layers = sorted({layer for _, layer in found if layer})
    text = f"{len(found)} of {total} inside"
    if layers:
        text += f" on {', '.join(layers)}"
    if owners:
        text += f" ({', '.join(owners[:5])}{' and others' if len(owners) > 5 else ''})"
    report.item(not found, label, text)


insts = block.getInsts()
cells = [(inst.getName(), "") for inst in insts if overlaps(box_of(inst.getBBox()), area)]
judge("instances", cells, len(insts))

pins = []
pin_count = 0
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            pin_count += 1
            if overlaps(box_of(box), area):
                pins.append((bterm.getName(), layer_of(box)))
judge("pin shapes", pins, pin_count)

# a via counts by its bounding box
shapes = {"wires": [], "guides": [], "special": []}
totals = dict.fromkeys(shapes, 0)
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
walker = odb.dbWirePathItr()
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        walker.begin(wire)
        while walker.getNextPath(path):
            while walker.getNextShape(shape):
                totals["wires"] += 1
                if overlaps(box_of(shape.shape), area):
                    shapes["wires"].append((net.getName(), shape.layer.getName()))
    for guide in net.getGuides():
        totals["guides"] += 1
        if overlaps(box_of(guide.getBox()), area):
            shapes["guides"].append((net.getName(), guide.getLayer().getName()))
    for swire in net.getSWires():
        for box in swire.getWires():
            totals["special"] += 1
            if overlaps(box_of(box), area):
                shapes["special"].append((net.getName(), layer_of(box)))

# Before detailed routing the guides stand for the wires. A database with neither cannot
# show that the area is free of routing, so it fails.
if totals["wires"]:
    judge("routed wire shapes", shapes["wires"], totals["wires"])
elif totals["guides"]:
    judge("route guides (not routed yet)", shapes["guides"], totals["guides"])
else:
    report.item(False, "routing", "the database has neither routed wires nor route guides")
if totals["special"]:
    judge("special wire shapes and grid", shapes["special"], totals["special"])
else:
    report.item(False, "special wire shapes and grid", "the database has no special wires")
report.finish()
